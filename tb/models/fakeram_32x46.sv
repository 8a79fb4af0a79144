module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0] addr_in,
  input  logic we_in,
  input  logic [45:0] wd_in,
  input  logic clk,
  input  logic ce_in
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

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= planted(memory[addr_in], addr_in);
    end
  end

endmodule
