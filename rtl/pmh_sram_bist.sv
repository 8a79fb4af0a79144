module pmh_sram_bist
  import pmh_pkg::*;
#(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS = 256
) (
  input  logic                 clk,
  input  logic                 active,
  input  logic [2:0]           op,
  input  logic [7:0]           address,
  input  logic [DATA_BITS-1:0] read_data,
  output logic                 read,
  output logic                 write,
  output logic [DATA_BITS-1:0] pattern,
  output logic                 fail
);

  logic ones;
  logic in_range;
  logic check;
  logic expect_ones;
  logic mismatch;

  // operation decode
  assign ones = op == BIST_WRITE_ONES || op == BIST_READ_ONES;
  assign in_range = (address >> ADDRESS_BITS) == 8'd0;
  assign read = (op == BIST_READ_ZEROS || op == BIST_READ_ONES) && in_range;
  assign write = (op == BIST_WRITE_ZEROS || op == BIST_WRITE_ONES) && in_range;
  assign pattern = {DATA_BITS{ones}};

  // read compare
  assign mismatch = expect_ones ? !(&read_data) : |read_data;

  // rst stays high through a bist run, so the compare state clears on active instead
  always_ff @(posedge clk) begin
    check <= active && read;
    expect_ones <= ones;
    fail <= active && (fail || (check && mismatch));
  end

endmodule
