module pmh_stride
  import pmh_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ld_valid,
  input  logic [15:0] ld_pc,
  input  logic [35:0] ld_vpn,
  input  logic        stride_enable,
  input  logic        prefetch_flush,
  output logic        prefetch_valid,
  input  logic        prefetch_ready,
  output logic [35:0] prefetch_vpn,
  output logic        event_train_drop,
  input  logic        bist_active,
  input  logic [2:0]  bist_op,
  input  logic [7:0]  bist_address,
  output logic        bist_fail,
  output logic [1:0]  bist_macro_fail
);

  localparam int QUEUE_DEPTH = 4;

  logic          port_clock;
  logic          port_valid;
  logic [15:0]   port_pc;
  logic [35:0]   port_vpn;

  logic          bank_busy;
  logic          accept;
  logic          read_clock;
  logic          read_valid;
  logic [15:0]   read_pc;
  logic [35:0]   read_vpn;

  logic [63:0]   bank_rdata [2];
  logic          bank_fail [2];
  logic          bank_ce [2];
  logic          bank_we [2];
  logic [7:0]    bank_address [2];
  logic [63:0]   bank_wdata;

  stride_entry_t stored;
  stride_entry_t updated;
  logic          hit;
  logic [15:0]   difference;
  logic [35:0]   addend;
  logic [35:0]   carry;
  logic          match;

  logic          issue_clock;
  logic          issue_valid;
  logic [35:0]   issue_vpn;
  logic [15:0]   issue_stride;

  logic          queue_open;
  logic          push;
  logic          pop;
  logic [1:0]    write_pointer;
  logic [1:0]    read_pointer;
  logic [2:0]    count;
  logic [2:0]    count_next;
  logic          not_empty;
  logic [QUEUE_DEPTH-1:0] entry_clock;
  logic [35:0]   entry_vpn [QUEUE_DEPTH];
  logic [35:0]   target_vpn;

  // load port registers
  pmh_clock_gate port_gate (
    .clk(clk),
    .enable(ld_valid),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ld_valid;
    end
  end

  always_ff @(posedge port_clock) begin
    port_pc <= ld_pc;
    port_vpn <= ld_vpn;
  end

  // event read
  assign bank_busy = read_valid && read_pc[8] == port_pc[8];
  assign accept = port_valid && stride_enable && !bank_busy;

  pmh_clock_gate read_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      event_train_drop <= 1'b0;
    end else begin
      read_valid <= accept;
      event_train_drop <= port_valid && stride_enable && bank_busy;
    end
  end

  always_ff @(posedge read_clock) begin
    read_pc <= port_pc;
    read_vpn <= port_vpn;
  end

  // training update
  assign stored = read_pc[8] ? bank_rdata[1] : bank_rdata[0];
  assign hit = stored.valid && stored.tag == read_pc[15:9];
  assign difference = read_vpn[15:0] - stored.last_vpn[15:0];

  // last_vpn + stride == read_vpn is tested without a carry chain, because the carry into each bit
  // of a matching sum follows from the bits below it; this keeps the read and the write-back in one cycle
  assign addend = {{20{stored.stride[15]}}, stored.stride};
  assign carry = {(stored.last_vpn[34:0] & addend[34:0]) | ((stored.last_vpn[34:0] | addend[34:0]) & ~read_vpn[34:0]), 1'b0};
  assign match = (stored.last_vpn ^ addend ^ read_vpn) == carry && stored.stride != '0;

  always_comb begin
    updated = '0;
    updated.valid = 1'b1;
    updated.tag = read_pc[15:9];
    updated.last_vpn = read_vpn;
    if (hit) begin
      updated.stride = difference;
    end
    if (hit && match) begin
      updated.confidence = stored.confidence == 2'd3 ? 2'd3 : stored.confidence + 2'd1;
    end
  end

  // bank access
  // rows are not cleared after reset, since a row that was never written can start only a harmless prefetch walk
  assign bank_wdata = updated;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    assign bank_ce[bank] = (read_valid && read_pc[8] == 1'(bank)) || (accept && port_pc[8] == 1'(bank));
    assign bank_we[bank] = read_valid && read_pc[8] == 1'(bank);
    assign bank_address[bank] = (read_valid && read_pc[8] == 1'(bank)) ? read_pc[7:0] : port_pc[7:0];

    pmh_sram_256x64 table_bank (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .ce(bank_ce[bank]),
      .we(bank_we[bank]),
      .address(bank_address[bank]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[bank]),
      .bist_active(bist_active),
      .bist_op(bist_op),
      .bist_address(bist_address),
      .bist_fail(bank_fail[bank])
    );
  end

  assign bist_fail = bank_fail[0] || bank_fail[1];
  assign bist_macro_fail = {bank_fail[1], bank_fail[0]};

  // prefetch candidate
  pmh_clock_gate issue_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= read_valid && hit && match && stored.confidence != 2'd0;
    end
  end

  always_ff @(posedge issue_clock) begin
    issue_vpn <= read_vpn;
    issue_stride <= stored.stride;
  end

  // prefetch queue
  assign queue_open = stride_enable && !prefetch_flush;
  assign push = issue_valid && queue_open && count != 3'(QUEUE_DEPTH);
  assign pop = prefetch_valid && prefetch_ready;
  assign count_next = count + 3'(push) - 3'(pop);
  assign target_vpn = issue_vpn + {{20{issue_stride[15]}}, issue_stride};

  always_ff @(posedge clk) begin
    if (rst || !queue_open) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count_next;
      not_empty <= count_next != '0;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : entries
    pmh_clock_gate entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    logic [35:0] held_vpn;

    always_ff @(posedge entry_clock[entry]) begin
      held_vpn <= target_vpn;
    end

    assign entry_vpn[entry] = held_vpn;
  end

  assign prefetch_valid = not_empty && queue_open;
  assign prefetch_vpn = entry_vpn[read_pointer];

endmodule
