module asap7_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  // latch transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open <= ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
