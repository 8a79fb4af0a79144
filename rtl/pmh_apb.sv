module pmh_apb (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pclk,
  input  logic        prst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        stride_enable,
  output logic        free_prefetch_enable,
  output logic [4:0]  fdt_threshold,

  input  logic        event_walk_end,
  input  logic        event_pb_hit,
  input  logic        event_sq_hit,
  input  logic        event_prefetch_walk,
  input  logic        event_train_drop,

  input  logic [3:0]  busy_walkers,
  input  logic [5:0]  replay_occupancy,
  input  logic        drain_active,

  input  logic        bist_engine_done,
  input  logic        bist_engine_failed,
  input  logic [8:0]  bist_engine_map,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h504D_4802;
  localparam logic [2:0] BLOCKED_CYCLES = 3'd3;
  localparam int COUNTERS = 5;

  // clk-domain register index, address bits [5:2] above 0x100
  localparam logic [3:0] INDEX_CTRL = 4'h0;
  localparam logic [3:0] INDEX_FDT_THRESHOLD = 4'h1;
  localparam logic [3:0] INDEX_STATUS = 4'h2;

  logic        reset_notice;
  logic        notice_returned;
  logic        clk_reset_seen;
  logic        pclk_reset_seen;

  // pclk side
  logic        start;
  logic        pclk_address;
  logic        clk_address;
  logic        blocked;
  logic [2:0]  blocked_count;
  logic        pending;
  logic        request;
  logic        acknowledge_seen;
  logic        respond_now;
  logic        finish_request;
  logic        fail_request;
  logic [31:0] pclk_read_data;
  logic [1:0]  status_age;
  logic        status_valid;
  logic [8:0]  status_map;

  logic        hold_clock;
  logic [3:0]  held_index;
  logic        held_write;
  logic [4:0]  held_wdata;

  logic        read_data_clock;
  logic        scratch_clock;
  logic        scratch_write;
  logic [31:0] scratch;

  // clk side
  logic        request_seen;
  logic        crossing_reset;
  logic        acknowledge;
  logic        armed;
  logic        serve;
  logic        response_clock;
  logic [31:0] response_data;
  logic [31:0] clk_read_data;

  logic        ctrl_clock;
  logic        threshold_clock;
  logic [1:0]  ctrl;

  logic [COUNTERS-1:0] event_pulse;
  logic [31:0] counter [COUNTERS];

  // reset of each domain as seen by the other
  // a clk reset can be shorter than a pclk cycle, so it is held as a notice until the pclk side returns it
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_notice <= 1'b1;
    end else if (notice_returned) begin
      reset_notice <= 1'b0;
    end
  end

  pmh_sync clk_reset_sync (
    .clk(pclk),
    .rst(1'b0),
    .d(reset_notice),
    .q(clk_reset_seen)
  );

  pmh_sync notice_return_sync (
    .clk(clk),
    .rst(1'b0),
    .d(clk_reset_seen),
    .q(notice_returned)
  );

  pmh_sync pclk_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(prst),
    .q(pclk_reset_seen)
  );

  // handshake synchronizers
  pmh_sync request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  pmh_sync acknowledge_sync (
    .clk(pclk),
    .rst(1'b0),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // bist result registers
  pmh_sync #(.WIDTH(2)) bist_sync (
    .clk(pclk),
    .rst(prst),
    .d({bist_engine_failed, bist_engine_done}),
    .q({bist_fail, bist_done})
  );

  // the map is taken on the first edge with the synchronized done high, and shown three edges later if done is
  // still high then, since that proves the engine held done, and so the map, past the edge that took it
  always_ff @(posedge pclk) begin
    if (prst || !bist_done) begin
      status_age <= '0;
      status_valid <= 1'b0;
      status_map <= '0;
    end else begin
      if (status_age != 2'd3) begin
        status_age <= status_age + 2'd1;
      end
      if (status_age == 2'd0) begin
        status_map <= bist_engine_map;
      end
      status_valid <= status_age == 2'd3;
    end
  end

  // address decode
  // an access phase already under way when this side left reset starts here, as if from its setup phase
  assign start = apb_psel && (!apb_penable || (!pending && !apb_pready));
  assign pclk_address = apb_paddr == 12'h000 || apb_paddr == 12'h004 || apb_paddr == 12'h008;
  assign clk_address = apb_paddr[11:6] == 6'b000100 && apb_paddr[1:0] == 2'b00 && apb_paddr[5:2] != 4'h3
                       && apb_paddr[5:2] <= 4'h8;

  always_comb begin
    pclk_read_data = '0;
    case (apb_paddr[3:2])
      2'd0: pclk_read_data = ID_VALUE;
      2'd1: pclk_read_data = scratch;
      2'd2: pclk_read_data = status_valid ? {21'd0, status_map, |status_map, 1'b1} : '0;
      default: pclk_read_data = '0;
    endcase
  end

  // clk-domain accesses fail while the notice is seen and a few cycles after
  assign blocked = clk_reset_seen || blocked_count != '0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      blocked_count <= '0;
    end else if (clk_reset_seen) begin
      blocked_count <= BLOCKED_CYCLES;
    end else if (blocked_count != '0) begin
      blocked_count <= blocked_count - 3'd1;
    end
  end

  // transfer control
  assign respond_now = start && (!clk_address || blocked);
  assign finish_request = pending && !blocked && request && acknowledge_seen;
  assign fail_request = pending && blocked;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      pending <= 1'b0;
    end else begin
      apb_pready <= respond_now || finish_request || fail_request;
      if (respond_now) begin
        apb_pslverr <= !pclk_address;
      end else if (fail_request) begin
        apb_pslverr <= 1'b1;
      end else if (finish_request) begin
        apb_pslverr <= 1'b0;
      end
      if (start && clk_address && !blocked) begin
        pending <= 1'b1;
      end else if (finish_request || fail_request) begin
        pending <= 1'b0;
      end
    end
  end

  // a new request waits for the previous acknowledge to fall
  always_ff @(posedge pclk) begin
    if (prst || clk_reset_seen) begin
      request <= 1'b0;
    end else if (finish_request || fail_request) begin
      request <= 1'b0;
    end else if (pending && !request && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // held request data
  pmh_clock_gate hold_gate (
    .clk(pclk),
    .enable(prst || clk_reset_seen || (start && clk_address)),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (prst || clk_reset_seen) begin
      held_index <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else begin
      held_index <= apb_paddr[5:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata[4:0];
    end
  end

  // read data
  pmh_clock_gate read_data_gate (
    .clk(pclk),
    .enable(prst || respond_now || fail_request || finish_request),
    .test_enable(scan_en),
    .gated_clk(read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (prst) begin
      apb_prdata <= '0;
    end else if (respond_now) begin
      apb_prdata <= pclk_address ? pclk_read_data : '0;
    end else if (finish_request) begin
      apb_prdata <= response_data;
    end else begin
      apb_prdata <= '0;
    end
  end

  // scratch register
  assign scratch_write = apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == 12'h004;

  pmh_clock_gate scratch_gate (
    .clk(pclk),
    .enable(prst || scratch_write),
    .test_enable(scan_en),
    .gated_clk(scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (prst) begin
      scratch <= '0;
    end else begin
      scratch <= apb_pwdata;
    end
  end

  // clk side of the handshake
  // after a reset of either side, no request is served until the pclk side has returned the reset notice and its
  // request is seen low, because a request raised before the reset is failed on the pclk side
  assign crossing_reset = rst || pclk_reset_seen;
  assign serve = request_seen && !acknowledge && armed;

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
      armed <= !reset_notice && !notice_returned;
    end
  end

  always_comb begin
    clk_read_data = '0;
    case (held_index)
      INDEX_CTRL: clk_read_data = {30'd0, ctrl};
      INDEX_FDT_THRESHOLD: clk_read_data = {27'd0, fdt_threshold};
      INDEX_STATUS: clk_read_data = {21'd0, drain_active, replay_occupancy, busy_walkers};
      4'h4: clk_read_data = counter[0];
      4'h5: clk_read_data = counter[1];
      4'h6: clk_read_data = counter[2];
      4'h7: clk_read_data = counter[3];
      4'h8: clk_read_data = counter[4];
      default: clk_read_data = '0;
    endcase
  end

  // the response is held unchanged through a reset, since the pclk side may be taking it
  pmh_clock_gate response_gate (
    .clk(clk),
    .enable(serve),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= clk_read_data;
  end

  // configuration registers
  pmh_clock_gate ctrl_gate (
    .clk(clk),
    .enable(rst || (serve && held_write && held_index == INDEX_CTRL)),
    .test_enable(scan_en),
    .gated_clk(ctrl_clock)
  );

  always_ff @(posedge ctrl_clock) begin
    if (rst) begin
      ctrl <= 2'b11;
    end else begin
      ctrl <= held_wdata[1:0];
    end
  end

  assign stride_enable = ctrl[0];
  assign free_prefetch_enable = ctrl[1];

  pmh_clock_gate threshold_gate (
    .clk(clk),
    .enable(rst || (serve && held_write && held_index == INDEX_FDT_THRESHOLD)),
    .test_enable(scan_en),
    .gated_clk(threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    if (rst) begin
      fdt_threshold <= 5'd4;
    end else begin
      fdt_threshold <= held_wdata[4:0];
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {event_train_drop, event_prefetch_walk, event_sq_hit, event_pb_hit, event_walk_end};
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : counters
    logic        count_clock;
    logic [31:0] count;

    pmh_clock_gate count_gate (
      .clk(clk),
      .enable(rst || event_pulse[index]),
      .test_enable(scan_en),
      .gated_clk(count_clock)
    );

    always_ff @(posedge count_clock) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

endmodule
