`timescale 1ns / 1ps

// icarus takes neither the bench package's unpacked structs nor its classes, and the macro models read only
// the planted fault from it, so the four-state and scan runs compile this stand-in, which plants none
package pmh_bench_pkg;

  int stuck_macro = -1;
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic int macro_number(string path);
    return 0;
  endfunction

endpackage
