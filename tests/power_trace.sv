`timescale 1ns / 1ps

module power_trace;

  pmh_tb tb ();

  string test_name;
  string trace_file;
  int settle_cycles = 500;
  int window_cycles = 1000;
  int requests = 0;
  int offered = 0;
  bit tracing = 1'b0;

  always @(posedge tb.clk) begin
    if (tracing && tb.l2t_req_valid === 1'b1) begin
      offered <= offered + 1;
      if (tb.l2t_req_ready === 1'b1) begin
        requests <= requests + 1;
      end
    end
  end

  // the bench prints no window marks for its power runs, so the window opens a fixed number of cycles after the
  // first accepted request, or after reset in the idle run, and ends well inside the run's traffic loop
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $fatal(1, "power_trace: no +test=NAME");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "power_trace: no +trace=FILE");
    end
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    wait (tb.rst_n === 1'b0);
    wait (tb.rst_n === 1'b1);
    if (test_name != "idle") begin
      do begin
        @(posedge tb.clk);
      end while (!(tb.l2t_req_valid === 1'b1 && tb.l2t_req_ready === 1'b1));
    end
    repeat (settle_cycles) @(posedge tb.clk);

    // the trace is cut at the printed end time, since $dumpoff has no effect in this simulator
    $display("POWER window_start_ns %0.3f", $realtime);
    $dumpfile(trace_file);
    $dumpvars(0, tb.dut);
    tracing = 1'b1;
    repeat (window_cycles) @(posedge tb.clk);
    tracing = 1'b0;
    $dumpflush;
    $display("POWER window_end_ns %0.3f", $realtime);
    $display("POWER window_cycles %0d", window_cycles);
    $display("POWER window_requests %0d", requests);
    $display("POWER window_offered %0d", offered);
  end

endmodule
