module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [63:0] memory [256];
  int number;

  initial begin
    number = pmh_bench_pkg::macro_number($sformatf("%m"));
  end

  function automatic logic [63:0] planted(logic [63:0] word, logic [7:0] address);
    logic [63:0] result;
    result = word;
    if (number == pmh_bench_pkg::stuck_macro && pmh_bench_pkg::stuck_address == int'(address)) begin
      result[pmh_bench_pkg::stuck_bit] = pmh_bench_pkg::stuck_value;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= planted(memory[addr_in], addr_in);
    end
  end

endmodule
