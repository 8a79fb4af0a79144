module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0] raddr_in,
  input  logic ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0] waddr_in,
  input  logic wen_in,
  input  logic [45:0] wmask_in,
  input  logic rclk,
  input  logic wclk
);

  logic [45:0] memory [32];
  int number;

  initial begin
    number = pmh_bench_pkg::macro_number($sformatf("%m"));
  end

  function automatic logic [45:0] planted(logic [45:0] word, logic [4:0] address);
    logic [45:0] result;
    result = word;
    if (number == pmh_bench_pkg::stuck_macro && pmh_bench_pkg::stuck_address == int'(address)) begin
      result[pmh_bench_pkg::stuck_bit] = pmh_bench_pkg::stuck_value;
    end
    return result;
  endfunction

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // a read in the same edge as a write to its row returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= planted(memory[raddr_in], raddr_in);
    end
  end

endmodule
