module pmh_sram_32x46 (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  address,
  input  logic [45:0] wdata,
  output logic [45:0] rdata,
  input  logic        bist_active,
  input  logic [2:0]  bist_op,
  input  logic [7:0]  bist_address,
  output logic        bist_fail
);

  logic        bist_read;
  logic        bist_write;
  logic [45:0] bist_pattern;
  logic        macro_ce;
  logic        macro_we;
  logic [4:0]  macro_address;
  logic [45:0] macro_wdata;

  pmh_sram_bist #(
    .ADDRESS_BITS(5),
    .DATA_BITS(46)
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
  assign macro_address = bist_active ? bist_address[4:0] : address;
  assign macro_wdata = bist_active ? bist_pattern : wdata;

  fakeram_32x46 macro (
    .rd_out(rdata),
    .addr_in(macro_address),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

endmodule
