module pmh_rf_32x46 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        bist_active,
  input  logic [2:0]  bist_op,
  input  logic [7:0]  bist_address,
  output logic        bist_fail
);

  logic        bist_read;
  logic        bist_write;
  logic [45:0] bist_pattern;
  logic        macro_write_enable;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic        macro_read_enable;
  logic [4:0]  macro_read_address;
  logic        macro_clock;

  pmh_sram_bist #(
    .ADDRESS_BITS(5),
    .DATA_BITS(46)
  ) bist (
    .clk(clk),
    .active(bist_active),
    .op(bist_op),
    .address(bist_address),
    .read_data(read_data),
    .read(bist_read),
    .write(bist_write),
    .pattern(bist_pattern),
    .fail(bist_fail)
  );

  // macro input select
  assign macro_write_enable = bist_active ? bist_write : write_enable;
  assign macro_write_address = bist_active ? bist_address[4:0] : write_address;
  assign macro_write_data = bist_active ? bist_pattern : write_data;
  assign macro_read_enable = bist_active ? bist_read : read_enable;
  assign macro_read_address = bist_active ? bist_address[4:0] : read_address;

  // the macro clock pin is a large load, so it is clocked only on an access
  pmh_clock_gate macro_gate (
    .clk(clk),
    .enable(macro_read_enable || macro_write_enable),
    .test_enable(scan_en),
    .gated_clk(macro_clock)
  );

  fakeregfile_32x46 macro (
    .rdata_out(read_data),
    .raddr_in(macro_read_address),
    .ren_in(macro_read_enable),
    .wdata_in(macro_write_data),
    .waddr_in(macro_write_address),
    .wen_in(macro_write_enable),
    .wmask_in({46{1'b1}}),
    .rclk(macro_clock),
    .wclk(macro_clock)
  );

endmodule
