`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_probes.svh"

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [15:0] vectors [CYCLES];
  string vector_file;

  // functional inputs stay unknown, so that only the chains can carry known bits
  pmh_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .l2t_req_valid(1'bx),
    .l2t_req_ready(),
    .l2t_req_data(56'bx),
    .l2t_fill_valid(),
    .l2t_fill_ready(1'bx),
    .l2t_fill_data(),
    .cache_req_valid(),
    .cache_req_ready(1'bx),
    .cache_req_addr(),
    .cache_req_op(),
    .cache_req_word(),
    .cache_req_tag(),
    .cache_req_wdata(),
    .cache_rsp_valid(1'bx),
    .cache_rsp_tag(3'bx),
    .cache_rsp_data(512'bx),
    .snoop_valid(1'bx),
    .snoop_addr(46'bx),
    .snoop_rsp_valid(),
    .snoop_rsp_retry(),
    .ld_valid(1'bx),
    .ld_pc(16'bx),
    .ld_vpn(36'bx),
    .st_wait_valid(1'bx),
    .st_wait_ready(),
    .st_wait_id(10'bx),
    .st_wait_vpn(36'bx),
    .st_rel_valid(),
    .st_rel_ready(1'bx),
    .st_rel_id(),
    .st_rel_fault(),
    .apb_psel(1'bx),
    .apb_penable(1'bx),
    .apb_pwrite(1'bx),
    .apb_paddr(12'bx),
    .apb_pwdata(32'bx),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(),
    .bist_fail()
  );

  // shift clocks, both 10 ns from their own pins and rising together at 5 ns
  initial begin
    #5;
    forever begin
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
      #5;
    end
  end

  // scan_out sampled and scan_in changed at each falling edge
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh(vector_file, vectors);
    scan_in = vectors[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle >= FIRST_PEEK && cycle <= LAST_PEEK) begin
        show_probes(cycle);
      end
      if (cycle + 1 < CYCLES) begin
        scan_in = vectors[cycle + 1];
      end
    end
    $finish;
  end

endmodule
