module pmh_sram_64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   address,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic [2:0]   bist_op,
  input  logic [7:0]   bist_address,
  output logic         bist_fail
);

  logic         bist_read;
  logic         bist_write;
  logic [255:0] bist_pattern;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_address;
  logic [255:0] macro_wdata;
  logic         macro_clock;

  pmh_sram_bist #(
    .ADDRESS_BITS(6),
    .DATA_BITS(256)
  ) bist (
    .clk(clk),
    .active(bist_active),
    .op(bist_op),
    .address(bist_address),
    .read_data(rdata),
    .read(bist_read),
    .write(bist_write),
    .pattern(bist_pattern),
    .fail(bist_fail)
  );

  // macro input select
  assign macro_ce = bist_active ? bist_read || bist_write : ce;
  assign macro_we = bist_active ? bist_write : we;
  assign macro_address = bist_active ? bist_address[5:0] : address;
  assign macro_wdata = bist_active ? bist_pattern : wdata;

  // the macro clock pin is a large load, so it is clocked only on an access
  pmh_clock_gate macro_gate (
    .clk(clk),
    .enable(macro_ce),
    .test_enable(scan_en),
    .gated_clk(macro_clock)
  );

  fakeram7_64x256 macro (
    .rd_out(rdata),
    .addr_in(macro_address),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(macro_clock),
    .ce_in(macro_ce)
  );

endmodule
