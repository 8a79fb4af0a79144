`timescale 1ns / 1ps

module pmh_tb;

  import pmh_pkg::*;
  import pmh_bench_pkg::*;
  import pmh_model::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_BIST_STATUS = 12'h008;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_FDT_THRESHOLD = 12'h104;
  localparam logic [11:0] REG_STATUS = 12'h108;
  localparam logic [11:0] REG_WALK_COUNT = 12'h110;
  localparam logic [11:0] REG_PB_HIT_COUNT = 12'h114;
  localparam logic [11:0] REG_SQ_HIT_COUNT = 12'h118;
  localparam logic [11:0] REG_PREFETCH_WALK_COUNT = 12'h11C;
  localparam logic [11:0] REG_TRAIN_DROP_COUNT = 12'h120;
  localparam logic [31:0] ID_VALUE = 32'h504D_4802;

  localparam logic [39:0] TABLE_BASE = 40'h0_0010_0000;
  localparam logic [39:0] HIGH_ROOT = 40'hA_0000_0F00;
  localparam logic [63:0] UPPER = FLAG_P | FLAG_RW | FLAG_US | FLAG_A;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic l2t_req_valid;
  logic l2t_req_ready;
  logic [55:0] l2t_req_data;
  logic l2t_fill_valid;
  logic l2t_fill_ready;
  logic [95:0] l2t_fill_data;
  logic cache_req_valid;
  logic cache_req_ready;
  logic [45:0] cache_req_addr;
  logic [1:0] cache_req_op;
  logic [2:0] cache_req_word;
  logic [2:0] cache_req_tag;
  logic [63:0] cache_req_wdata;
  logic cache_rsp_valid;
  logic [2:0] cache_rsp_tag;
  logic [511:0] cache_rsp_data;
  logic snoop_valid;
  logic [45:0] snoop_addr;
  logic snoop_rsp_valid;
  logic snoop_rsp_retry;
  logic ld_valid = 1'b0;
  logic [15:0] ld_pc = '0;
  logic [35:0] ld_vpn = '0;
  logic st_wait_valid;
  logic st_wait_ready;
  logic [9:0] st_wait_id;
  logic [35:0] st_wait_vpn;
  logic st_rel_valid;
  logic st_rel_ready;
  logic [9:0] st_rel_id;
  logic st_rel_fault;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic bist_mode = 1'b0;
  logic bist_done;
  logic bist_fail;

  string test_name;
  real period_ns;
  longint watchdog_cycles = 20000;

  // clocks
  initial begin
    int high_ps;
    int low_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk starts 3.3 ns late so that its edges drift across the clk cycle
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  pmh_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .l2t_req_valid(l2t_req_valid),
    .l2t_req_ready(l2t_req_ready),
    .l2t_req_data(l2t_req_data),
    .l2t_fill_valid(l2t_fill_valid),
    .l2t_fill_ready(l2t_fill_ready),
    .l2t_fill_data(l2t_fill_data),
    .cache_req_valid(cache_req_valid),
    .cache_req_ready(cache_req_ready),
    .cache_req_addr(cache_req_addr),
    .cache_req_op(cache_req_op),
    .cache_req_word(cache_req_word),
    .cache_req_tag(cache_req_tag),
    .cache_req_wdata(cache_req_wdata),
    .cache_rsp_valid(cache_rsp_valid),
    .cache_rsp_tag(cache_rsp_tag),
    .cache_rsp_data(cache_rsp_data),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_retry(snoop_rsp_retry),
    .ld_valid(ld_valid),
    .ld_pc(ld_pc),
    .ld_vpn(ld_vpn),
    .st_wait_valid(st_wait_valid),
    .st_wait_ready(st_wait_ready),
    .st_wait_id(st_wait_id),
    .st_wait_vpn(st_wait_vpn),
    .st_rel_valid(st_rel_valid),
    .st_rel_ready(st_rel_ready),
    .st_rel_id(st_rel_id),
    .st_rel_fault(st_rel_fault),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  pmh_l2t_agent l2t (
    .clk(clk),
    .rst_n(rst_n),
    .l2t_req_valid(l2t_req_valid),
    .l2t_req_ready(l2t_req_ready),
    .l2t_req_data(l2t_req_data),
    .l2t_fill_valid(l2t_fill_valid),
    .l2t_fill_ready(l2t_fill_ready),
    .l2t_fill_data(l2t_fill_data)
  );

  pmh_cache_agent cache (
    .clk(clk),
    .rst_n(rst_n),
    .cache_req_valid(cache_req_valid),
    .cache_req_ready(cache_req_ready),
    .cache_req_addr(cache_req_addr),
    .cache_req_op(cache_req_op),
    .cache_req_word(cache_req_word),
    .cache_req_tag(cache_req_tag),
    .cache_req_wdata(cache_req_wdata),
    .cache_rsp_valid(cache_rsp_valid),
    .cache_rsp_tag(cache_rsp_tag),
    .cache_rsp_data(cache_rsp_data),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_retry(snoop_rsp_retry)
  );

  pmh_store_agent store (
    .clk(clk),
    .rst_n(rst_n),
    .st_wait_valid(st_wait_valid),
    .st_wait_ready(st_wait_ready),
    .st_wait_id(st_wait_id),
    .st_wait_vpn(st_wait_vpn),
    .st_rel_valid(st_rel_valid),
    .st_rel_ready(st_rel_ready),
    .st_rel_id(st_rel_id),
    .st_rel_fault(st_rel_fault)
  );

  // training stream, one event a cycle at most
  // ld_valid has no ready, so events wait out the first three edges after rst_n rises or bist_mode falls
  int quiet_edges = 0;

  always @(posedge clk) begin
    if (!rst_n || bist_mode) begin
      quiet_edges = 0;
    end else if (quiet_edges < 3) begin
      quiet_edges++;
    end
    if (quiet_edges == 3 && load_queue.size() > 0) begin
      load_event_t event_now;
      event_now = load_queue.pop_front();
      ld_valid <= 1'b1;
      ld_pc <= event_now.pc;
      ld_vpn <= event_now.vpn;
      load_events++;
    end else begin
      ld_valid <= 1'b0;
      ld_pc <= 16'(next_random(STREAM_TRAINING));
      ld_vpn <= 36'(next_random(STREAM_TRAINING));
    end
  end

  // plain reads at the cache port by entry, while a test counts them
  bit counting_reads = 1'b0;
  int reads_of_entry [word_address_t];

  always @(posedge clk) begin
    if (counting_reads && rst_n && cache_req_valid === 1'b1 && cache_req_ready && cache_req_op == CACHE_READ) begin
      word_address_t entry;
      entry = {cache_req_addr, cache_req_word};
      if (!reads_of_entry.exists(entry)) begin
        reads_of_entry[entry] = 0;
      end
      reads_of_entry[entry]++;
    end
  end

  // plain reads at the cache port by walker, while a test counts them
  bit counting_walkers = 1'b0;
  longint reads_of_walker [8];

  always @(posedge clk) begin
    if (counting_walkers && rst_n && cache_req_valid === 1'b1 && cache_req_ready && cache_req_op == CACHE_READ) begin
      reads_of_walker[cache_req_tag]++;
    end
  end

  // cache and fill ready at one edge in a period, while a test sets one
  int cache_ready_period = 0;
  int fill_ready_period = 0;

  always @(negedge clk) begin
    if (cache_ready_period > 0) begin
      cache_ready_percent = cycle % cache_ready_period == 0 ? 100 : 0;
    end
    if (fill_ready_period > 0) begin
      fill_ready_percent = cycle % fill_ready_period == 0 ? 100 : 0;
    end
  end

  // port rules that hold in every run
  int reset_edges = 0;
  longint bist_since = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
    end

    if (judging) begin
      if ($isunknown({l2t_req_ready, l2t_fill_valid, cache_req_valid, snoop_rsp_valid, st_wait_ready, st_rel_valid})) begin
        fail("unknown value on a valid or ready output");
      end
      if ((l2t_fill_valid && $isunknown(l2t_fill_data)) || (st_rel_valid && $isunknown({st_rel_id, st_rel_fault})) ||
          (snoop_rsp_valid && $isunknown(snoop_rsp_retry)) ||
          (cache_req_valid && $isunknown({cache_req_addr, cache_req_op, cache_req_word, cache_req_tag, cache_req_wdata}))) begin
        fail("unknown value on the data of a valid output");
      end
      if (!rst_n && reset_edges >= 2) begin
        if (l2t_req_ready || l2t_fill_valid || cache_req_valid || snoop_rsp_valid || st_wait_ready || st_rel_valid) begin
          fail("a port offers or accepts a transfer while rst_n is low");
        end
      end
      if (expect_silence && rst_n) begin
        if (l2t_fill_valid || cache_req_valid || snoop_rsp_valid || st_rel_valid) begin
          fail("an output is valid in a run with no requests");
        end
      end
      if (bist_mode && bist_since > 12) begin
        if (l2t_req_ready || st_wait_ready || cache_req_valid) begin
          fail("functional port active while bist_mode is set");
        end
      end
    end
    bist_since <= bist_mode ? bist_since + 1 : 0;
  end

  // bist outputs stay low in functional runs
  int pclk_since_reset = 0;
  int pclk_quiet_bist = 0;

  always @(posedge pclk) begin
    pclk_since_reset <= presetn ? pclk_since_reset + 1 : 0;
    pclk_quiet_bist <= bist_mode ? 0 : pclk_quiet_bist + 1;
    if (judging && !bist_mode && bist_since == 0 && pclk_since_reset > 8 && pclk_quiet_bist > 8) begin
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        fail($sformatf("bist_done %b bist_fail %b while bist_mode is low", bist_done, bist_fail));
      end
    end
  end

  // apb master

  // inputs change 1 ns after the pclk edge and outputs are sampled at the falling edge, clear of every edge
  int apb_wait_states = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'(next_random(STREAM_TRAINING));
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("apb access to %h never completes", address));
        break;
      end
    end
    apb_wait_states = waits;
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
      fail($sformatf("unknown apb response from %h", address));
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'(next_random(STREAM_TRAINING));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("apb write of %h to %h ends with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("apb read of %h ends with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if (((data ^ expected) & mask) != 32'd0) begin
      fail($sformatf("apb register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) begin
      fail($sformatf("apb %s of %h ends without pslverr", write ? "write" : "read", address));
    end
  endtask

  // traffic tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic request_t make_request(logic [2:0] op, logic [35:0] vpn);
    request_t request;
    request.op = op;
    request.pcid = '0;
    request.vpn = vpn;
    request.in_stream = 1'b0;
    request.expect_prefetched = 2;
    request.fences_change = 1'b0;
    return request;
  endfunction

  function automatic void lookup(logic [2:0] op, logic [35:0] vpn);
    request_queue.push_back(make_request(op, vpn));
  endfunction

  function automatic void lookup_expecting(logic [2:0] op, logic [35:0] vpn, int prefetched);
    request_t request;
    request = make_request(op, vpn);
    request.expect_prefetched = prefetched;
    request_queue.push_back(request);
  endfunction

  function automatic void store_wait(logic [35:0] vpn);
    store_wait_t entry;
    entry.id = '0;
    entry.vpn = vpn;
    store_queue.push_back(entry);
  endfunction

  function automatic void train(logic [15:0] pc, logic [35:0] vpn);
    load_event_t entry;
    entry.pc = pc;
    entry.vpn = vpn;
    load_queue.push_back(entry);
  endfunction

  function automatic int outstanding_requests();
    int count;
    count = 0;
    foreach (outstanding[i]) begin
      if (outstanding[i].valid) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit traffic_done();
    return request_queue.size() == 0 && !l2t_req_valid && outstanding_requests() == 0 && store_queue.size() == 0 &&
           !st_wait_valid && store_expected.size() == 0 && cache_outstanding == 0 && load_queue.size() == 0;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (!traffic_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic does not drain: %0d requests outstanding, %0d queued, %0d dirty-waits, %0d cache reads",
                       outstanding_requests(), request_queue.size(), store_expected.size(), cache_outstanding));
        foreach (outstanding[i]) begin
          if (outstanding[i].valid) begin
            note($sformatf("id %0d op %0d vpn %h accepted in cycle %0d waits for its fill", i, outstanding[i].op,
                           outstanding[i].vpn, outstanding[i].accepted));
          end
        end
        if (store_expected.size() > 0) begin
          note($sformatf("oldest dirty-wait id %0d vpn %h accepted in cycle %0d", store_expected[0].id,
                         store_expected[0].vpn, store_expected[0].accepted));
        end
        dump_state = 1'b1;
        @(posedge clk);
        dump_state = 1'b0;
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_acknowledges(input longint count, input int limit);
    int waited;
    waited = 0;
    while (fills_acknowledge < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("acknowledge fill does not come");
        return;
      end
    end
  endtask

  task automatic invalidate_all();
    longint count_before;
    count_before = fills_acknowledge;
    lookup(OP_INVALIDATE_ALL, '0);
    wait_acknowledges(count_before + 1, 4000);
  endtask

  // one page-table change or root change at a time, each closed by its acknowledge, so that every walk sees
  // the tables of one version
  task automatic set_root(input logic [39:0] frame, input logic [11:0] pcid);
    request_t request;
    change_waiting = 1'b1;
    lookup(OP_ROOT_LOW, frame[35:0]);
    request = make_request(OP_ROOT_HIGH, {32'd0, frame[39:36]});
    request.pcid = pcid;
    request.fences_change = 1'b1;
    request_queue.push_back(request);
  endtask

  function automatic void change_and_invalidate(logic [35:0] vpn, int level, logic [63:0] value, logic [2:0] op);
    request_t request;
    change_entry(vpn, level, value);
    change_waiting = 1'b1;
    request = make_request(op, vpn);
    request.fences_change = 1'b1;
    request_queue.push_back(request);
  endfunction

  // page tables

  function automatic logic [39:0] data_frame(logic [35:0] vpn);
    return {vpn[7:4] ^ 4'h9, vpn ^ 36'h5_A5A5_0123};
  endfunction

  function automatic logic [63:0] leaf_flags(int accessed_percent, int dirty_percent, int writable_percent);
    logic [63:0] flags;
    flags = FLAG_P;
    if (chance(STREAM_TABLE, writable_percent)) flags = flags | FLAG_RW;
    if (chance(STREAM_TABLE, 75)) flags = flags | FLAG_US;
    if (chance(STREAM_TABLE, 20)) flags = flags | FLAG_PWT;
    if (chance(STREAM_TABLE, 20)) flags = flags | FLAG_PCD;
    if (chance(STREAM_TABLE, 30)) flags = flags | FLAG_G;
    if (chance(STREAM_TABLE, 20)) flags = flags | FLAG_PS;
    if (chance(STREAM_TABLE, 20)) flags = flags | FLAG_NX;
    if (chance(STREAM_TABLE, accessed_percent)) flags = flags | FLAG_A;
    if (chance(STREAM_TABLE, dirty_percent)) flags = flags | FLAG_D;
    return flags;
  endfunction

  function automatic void map_range(logic [35:0] first, int count, int accessed_percent, int dirty_percent,
                                    int writable_percent, logic [63:0] upper);
    for (int i = 0; i < count; i++) begin
      map_page(40'd0, first + 36'(i), 0, data_frame(first + 36'(i)), leaf_flags(accessed_percent, dirty_percent,
               writable_percent), upper);
    end
  endfunction

  function automatic void set_entry(logic [35:0] vpn, int level, logic [63:0] value);
    memory[path_address(vpn, level)] = value;
  endfunction

  function automatic void change_entry(logic [35:0] vpn, int level, logic [63:0] value);
    table_write(path_address(vpn, level), value);
  endfunction

  function automatic logic [63:0] entry_of(logic [35:0] vpn, int level);
    return current_word(path_address(vpn, level));
  endfunction

  function automatic logic [35:0] region(int pml4, int pdpt, int pd);
    return {9'(pml4), 9'(pdpt), 9'(pd), 9'd0};
  endfunction

  // prefetch buffer warm-up: one sampling-table hit per distance makes every counter exceed a zero threshold
  task automatic warm_counters();
    logic [35:0] warm;
    logic [31:0] sq_hits_before;
    logic [31:0] sq_hits_after;
    int latency_min;
    int latency_max;

    warm = region(300, 1, 1);
    map_range(warm, 16, 100, 0, 100, UPPER);
    apb_write(REG_FDT_THRESHOLD, 32'd0);
    apb_read(REG_SQ_HIT_COUNT, sq_hits_before);
    lookup(OP_LOAD, warm);
    lookup(OP_LOAD, warm + 36'd15);
    wait_quiet(3000);
    wait_cycles(60);

    latency_min = cache_latency_min;
    latency_max = cache_latency_max;
    cache_latency_min = 30;
    cache_latency_max = 40;
    for (int j = 1; j < 15; j++) begin
      lookup(OP_LOAD, warm + 36'(j));
    end
    wait_quiet(3000);
    cache_latency_min = latency_min;
    cache_latency_max = latency_max;
    apb_read(REG_SQ_HIT_COUNT, sq_hits_after);
    if (sq_hits_after - sq_hits_before != 32'd14) begin
      fail($sformatf("warm-up: %0d sampling-table hits, expected one for each of the 14 distances",
                     sq_hits_after - sq_hits_before));
    end
    invalidate_all();
  endtask

  // lines eight pages apart, walked 20 cycles apart so that the selector takes every leaf line
  task automatic walk_lines(input logic [35:0] base, input int lines);
    for (int k = 0; k < lines; k++) begin
      lookup(OP_LOAD, base + 36'(8 * k));
      wait_cycles(20);
    end
    wait_quiet(4000);
    wait_cycles(100);
  endtask

  task automatic warm_prefetch_buffer(input logic [35:0] base, input int lines);
    warm_counters();
    walk_lines(base, lines);
  endtask

  function automatic void expect_hits(logic [35:0] base, int lines, int prefetched);
    for (int k = 0; k < lines; k++) begin
      for (int j = 1; j < 8; j++) begin
        lookup_expecting(OP_LOAD, base + 36'(8 * k + j), prefetched);
      end
    end
  endfunction

  // runs

  // six lines at a time are walked at their first page, which has A or D to set, and the seven neighbours of a
  // line follow once its fill is back, so that they find the prefetch buffer filled
  task automatic run_walk_storm();
    logic [35:0] base;
    logic [35:0] line_vpn;
    logic [35:0] in_flight [$];
    int lines;
    logic [31:0] walks;
    logic [31:0] prefetch_walks;
    logic [31:0] pb_hits;
    int busy_max;
    bit storm_done;

    watchdog_cycles = 12000;
    base = region(1, 8, 0);
    map_range(base, 4096, 100, 40, 95, UPPER);
    map_range(region(2, 9, 0), 512, 60, 20, 90, UPPER & ~FLAG_A);
    for (int k = 0; k < 512; k++) begin
      line_vpn = base + 36'(8 * k);
      set_entry(line_vpn, 0, entry_of(line_vpn, 0) & ~FLAG_A & ~FLAG_D);
    end
    storm_done = 1'b0;
    apb_write(REG_FDT_THRESHOLD, 32'd0);
    cache_latency_min = 2;
    cache_latency_max = 5;
    snoop_percent = 3;

    lines = 0;
    busy_max = 0;
    fork
      begin
        while (!storm_done) begin
          logic [31:0] status;
          apb_read(REG_STATUS, status);
          if (status[3:0] > busy_max) begin
            busy_max = int'(status[3:0]);
          end
        end
      end
      begin
        for (int t = 0; t < 2500; t++) begin
          if (in_flight.size() < 6 && request_queue.size() < 2) begin
            line_vpn = base + 36'(8 * lines);
            lines++;
            lookup(chance(STREAM_TEST, 30) ? OP_STORE : OP_LOAD, line_vpn);
            in_flight.push_back(line_vpn);
          end
          for (int i = in_flight.size() - 1; i >= 0; i--) begin
            if (fill_cycle_of.exists(in_flight[i]) && fill_cycle_of[in_flight[i]] + 20 <= cycle) begin
              for (int j = 7; j >= 1; j--) begin
                request_queue.push_front(make_request(chance(STREAM_TEST, 15) ? OP_STORE : OP_LOAD,
                                                      in_flight[i] + 36'(j)));
              end
              in_flight.delete(i);
            end
          end
          if (t % 40 == 0) begin
            lookup(chance(STREAM_TEST, 40) ? OP_STORE : OP_LOAD, region(2, 9, 0) + 36'(pick(STREAM_TEST, 0, 511)));
          end
          if (t % 40 == 20) begin
            store_wait(region(2, 9, 0) + 36'(pick(STREAM_TEST, 0, 511)));
          end
          if (t % 6 == 0) begin
            int p;
            p = t % 4;
            train(16'(16'h0140 + 16'(p * 16'h0123)), region(2, 9, 0) + 36'((t / 4) * (p + 1) % 512));
          end
          @(posedge clk);
        end
        storm_done = 1'b1;
      end
    join
    wait_quiet(4000);
    wait_cycles(100);
    apb_read(REG_WALK_COUNT, walks);
    apb_read(REG_PREFETCH_WALK_COUNT, prefetch_walks);
    apb_read(REG_PB_HIT_COUNT, pb_hits);
    note($sformatf("walk_storm: %0d requests, %0d walked fills, %0d prefetched fills, %0d PB hits, %0d locked updates, %0d dirty-waits, at most %0d of %0d walkers busy, walk count %0d, prefetch walks %0d",
                   requests_accepted, fills_walked, fills_prefetched, pb_hits, locked_updates, store_waits_accepted,
                   busy_max, tags_seen, walks, prefetch_walks));
    if (walks < 32'(fills_walked) || walks > 32'(fills_walked + fills_prefetched + store_waits_accepted)) begin
      fail($sformatf("WALK_COUNT %0d outside %0d..%0d (walked fills; all fills and dirty-waits)", walks, fills_walked,
                     fills_walked + fills_prefetched + store_waits_accepted));
    end
    if (busy_max < tags_seen || tags_seen < 4) begin
      fail($sformatf("STATUS shows at most %0d of %0d walkers busy in the storm", busy_max, tags_seen));
    end
  endtask

  // eight rounds of one line in each block of eight sets, walked at one word
  task automatic plru_pass(input logic [35:0] first, input int word);
    map_range(first, 512, 100, 0, 100, UPPER);
    for (int k = 0; k < 8; k++) begin
      for (int block = 0; block < 8; block++) begin
        lookup(OP_LOAD, first + 36'(64 * k + 8 * block + word));
        wait_cycles(20);
      end
    end
    wait_quiet(4000);
    wait_cycles(100);
  endtask

  task automatic run_hit_stream();
    logic [35:0] base;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int cycles;

    watchdog_cycles = 20000;
    base = region(5, 20, 40);
    map_range(base, 256, 100, 0, 100, UPPER);
    cache_latency_min = 2;
    cache_latency_max = 4;
    warm_counters();

    // eight lines insert into each set, in way order while a way is free and then in place of the tree
    // pseudo-least-recently used way, so the fifth to eighth lines take ways 0, 2, 1 and 3 and remain
    plru_pass(region(5, 22, 40), 0);
    for (int block = 0; block < 8; block++) begin
      for (int j = 1; j < 8; j++) begin
        lookup_expecting(OP_LOAD, region(5, 22, 40) + 36'(64 * 5 + 8 * block + j), 1);
      end
    end
    for (int k = 4; k < 8; k++) begin
      if (k != 5) begin
        expect_hits(region(5, 22, 40) + 36'(64 * k), 1, 1);
      end
    end
    wait_quiet(2000);
    cache_latency_min = 40;
    cache_latency_max = 40;
    for (int k = 0; k < 4; k++) begin
      expect_hits(region(5, 22, 40) + 36'(64 * k), 1, 0);
      wait_quiet(2000);
    end
    cache_latency_min = 2;
    cache_latency_max = 4;
    invalidate_all();

    // lines walked at word 7 reach the eighth set of each block
    plru_pass(region(5, 23, 40), 7);
    for (int block = 0; block < 8; block++) begin
      lookup_expecting(OP_LOAD, region(5, 23, 40) + 36'(64 * 5 + 8 * block), 1);
    end
    wait_quiet(2000);
    invalidate_all();

    walk_lines(base, 32);
    apb_read(REG_PB_HIT_COUNT, hits_before);

    hold_requests = 1'b1;
    for (int k = 0; k < 32; k++) begin
      for (int j = 1; j < 8; j++) begin
        request_t request;
        request = make_request(OP_LOAD, base + 36'(8 * k + j));
        request.in_stream = 1'b1;
        request.expect_prefetched = 1;
        request_queue.push_back(request);
      end
    end
    wait_cycles(2);
    hold_requests = 1'b0;
    wait_quiet(2000);

    cycles = int'(stream_last - stream_first + 1);
    $display("FIGURE hit_stream_lookups %0d", stream_accepted);
    $display("FIGURE hit_stream_cycles %0d", cycles);
    $display("FIGURE pb_hit_latency_max %0d", stream_latency_max);
    apb_read(REG_PB_HIT_COUNT, hits_after);
    if (hits_after - hits_before != 32'(stream_accepted)) begin
      fail($sformatf("PB_HIT_COUNT rose by %0d over %0d hits", hits_after - hits_before, stream_accepted));
    end
    if (stream_accepted < 200 || stream_misses != 0) begin
      fail($sformatf("hit stream: %0d lookups, %0d not served from the prefetch buffer", stream_accepted,
                     stream_misses));
    end
    if (cycles > stream_accepted) begin
      fail($sformatf("hit stream takes %0d cycles for %0d lookups", cycles, stream_accepted));
    end
    if (stream_latency_max > 4) begin
      fail($sformatf("prefetch-buffer hit latency %0d cycles", stream_latency_max));
    end

    // the stream saturated and halved the counters, which must still send neighbours to the prefetch buffer
    map_range(region(5, 21, 40), 16, 100, 0, 100, UPPER);
    walk_lines(region(5, 21, 40), 2);
    expect_hits(region(5, 21, 40), 2, 1);
    wait_quiet(2000);
  endtask

  task automatic run_partial_load();
    logic [35:0] base;
    int next;
    logic [31:0] prefetch_walks;
    logic [31:0] pb_hits;
    logic [31:0] drops;

    watchdog_cycles = 8000;
    base = region(9, 3, 17);
    map_range(base, 512, 50, 20, 90, UPPER);
    map_range(base + 36'd512, 512, 50, 20, 90, UPPER);
    apb_write(REG_CTRL, 32'd0);
    cache_latency_min = 4;
    cache_latency_max = 12;
    next = 0;
    for (int t = 0; t < 2000; t++) begin
      if (outstanding_requests() + request_queue.size() + (l2t_req_valid ? 1 : 0) < 2) begin
        lookup(OP_LOAD, base + 36'(next));
        next = (next + 9) % 1024;
      end
      if (t % 8 == 0) begin
        train(16'h0200, base + 36'(t / 8));
      end
      @(posedge clk);
    end
    wait_quiet(3000);
    apb_read(REG_PREFETCH_WALK_COUNT, prefetch_walks);
    apb_read(REG_PB_HIT_COUNT, pb_hits);
    apb_read(REG_TRAIN_DROP_COUNT, drops);
    if (prefetch_walks != 0 || pb_hits != 0 || drops != 0 || fills_prefetched != 0) begin
      fail($sformatf("prefetch off, yet %0d prefetch walks, %0d PB hits, %0d training drops, %0d prefetched fills",
                     prefetch_walks, pb_hits, drops, fills_prefetched));
    end
  endtask

  task automatic run_idle();
    watchdog_cycles = 4000;
    expect_silence = 1'b1;
    wait_cycles(2000);
    if (l2t_req_ready !== 1'b1 || st_wait_ready !== 1'b1) begin
      fail("l2t_req_ready or st_wait_ready low in an idle unit");
    end
    expect_silence = 1'b0;
  endtask

  localparam int HOOK_NONE = 0;
  localparam int HOOK_PRESETN_RUNNING = 1;
  localparam int HOOK_PRESETN_DONE = 2;
  localparam int HOOK_RST_N_DONE = 3;

  longint bist_run_cycles = 0;
  longint bist_clean_cycles = 0;

  function automatic logic [31:0] bist_status_of(logic [8:0] map);
    return {21'd0, map, |map, 1'b1};
  endfunction

  // every read shows either nothing or the whole result, changes at most once, and ends on last
  task automatic bist_status_reads(input int count, input logic [31:0] result, input logic [31:0] last,
                                   input string what);
    logic [31:0] status;
    bit settled;
    settled = 1'b0;
    for (int i = 0; i < count; i++) begin
      apb_read(REG_BIST_STATUS, status);
      if (status != 32'd0 && status != result) begin
        fail($sformatf("%s: read %0d of BIST_STATUS gives %h, neither 0 nor %h", what, i, status, result));
      end else if (settled && status != last) begin
        fail($sformatf("%s: read %0d of BIST_STATUS goes back from %h to %h", what, i, last, status));
      end
      settled = settled || status == last;
    end
    if (status != last && (status == 32'd0 || status == result)) begin
      fail($sformatf("%s: BIST_STATUS %h after %0d reads, expected %h", what, status, count, last));
    end
  endtask

  task automatic bist_start(output longint started);
    @(posedge pclk);
    #1.0;
    bist_mode = 1'b1;
    started = cycle;
  endtask

  task automatic bist_pins_after(input int edges, input bit done, input bit failed, input string what);
    repeat (edges) @(posedge pclk);
    @(negedge pclk);
    if (bist_done !== done || bist_fail !== failed) begin
      fail($sformatf("%s: bist_done %b bist_fail %b, expected %b %b", what, bist_done, bist_fail, done, failed));
    end
  endtask

  task automatic presetn_pulse();
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    bist_pins_after(2, 1'b0, 1'b0, "presetn low");
    @(posedge pclk);
    #2.1;
    presetn = 1'b1;
  endtask

  // presetn alone mid-run resets the pins and BIST_STATUS, and the engine runs on
  task automatic bist_presetn_running(input string what);
    presetn_pulse();
    note($sformatf("presetn pulsed in the %s run", what));
    bist_status_reads(1, 32'd0, 32'd0, {what, " run, first read after presetn"});
    bist_pins_after(4, 1'b0, 1'b1, {what, " run, pins after presetn"});
  endtask

  // march c- makes ten operations on each of 256 addresses, one a cycle at most
  task automatic bist_wait_done(input logic [8:0] map, input string what, input longint started, input int hook);
    int waited;
    logic [31:0] status;
    bit expect_fail;
    bit partial_read;
    expect_fail = |map;
    partial_read = 1'b0;
    waited = 0;
    while (bist_done !== 1'b1) begin
      @(posedge pclk);
      waited++;
      if (bist_fail === 1'b1 && !expect_fail) begin
        fail($sformatf("bist_fail rises in the %s run", what));
        break;
      end
      if (waited > 4000) begin
        fail($sformatf("bist_done does not rise in the %s run", what));
        break;
      end

      // the fail pin rises while the map is still filling
      if (bist_fail === 1'b1 && bist_done !== 1'b1 && !partial_read) begin
        partial_read = 1'b1;
        apb_read(REG_BIST_STATUS, status);
        if (status != 32'd0 && !(bist_done === 1'b1 && status == bist_status_of(map))) begin
          fail($sformatf("%s run: BIST_STATUS %h before bist_done", what, status));
        end
        if (hook == HOOK_PRESETN_RUNNING) begin
          bist_presetn_running(what);
        end
      end
    end
    if (hook == HOOK_PRESETN_RUNNING && !partial_read) begin
      fail($sformatf("%s run: bist_fail never rises before bist_done, so presetn is not applied mid-run", what));
    end
    if (bist_done === 1'b1 && bist_fail !== expect_fail) begin
      fail($sformatf("%s run: bist_fail %b, expected %b", what, bist_fail, expect_fail));
    end
    bist_run_cycles = cycle - started;
    if (bist_run_cycles < 2560) begin
      fail($sformatf("%s run: bist_done after %0d clk cycles, fewer than the 2560 operations of march c-", what,
                     bist_run_cycles));
    end
    if (hook == HOOK_PRESETN_RUNNING && bist_run_cycles > bist_clean_cycles + 64) begin
      fail($sformatf("%s run: bist_done after %0d clk cycles with presetn mid-run, a clean run takes %0d", what,
                     bist_run_cycles, bist_clean_cycles));
    end

    // BIST_STATUS shows the result four pclk cycles after bist_done rises
    repeat (3) @(posedge pclk);
    apb_read(REG_BIST_STATUS, status);
    if (status != bist_status_of(map)) begin
      fail($sformatf("%s run: BIST_STATUS %h, expected %h", what, status, bist_status_of(map)));
    end
    note($sformatf("bist %s run done after %0d pclk cycles, fail %b", what, waited, bist_fail));
  endtask

  task automatic bist_stop(input logic [8:0] map, input string what);
    @(posedge pclk);
    #1.0;
    bist_mode = 1'b0;
    fork
      repeat (8) @(posedge pclk);
      bist_status_reads(3, bist_status_of(map), 32'd0, {what, " run, bist_mode falling"});
    join
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail stays set after bist_mode falls");
    end
  endtask

  // presetn alone after done clears BIST_STATUS, which loads the held map again
  task automatic bist_presetn_done(input logic [8:0] map, input string what);
    apb_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_BIST_STATUS, bist_status_of(map), 32'hFFFF_FFFF);
    presetn_pulse();
    note($sformatf("presetn pulsed after the %s run", what));
    bist_status_reads(1, 32'd0, 32'd0, {what, " run, first read after presetn"});
    bist_status_reads(4, bist_status_of(map), bist_status_of(map), {what, " run, reads after presetn"});
    bist_pins_after(0, 1'b1, |map, {what, " run, pins after presetn"});
  endtask

  // rst_n alone after done clears the result, and the run starts again with the fault removed
  task automatic bist_rst_n_done(input logic [8:0] map, input string what, output longint released);
    @(posedge pclk);
    #1.0;
    rst_n = 1'b0;
    clear_stuck();
    note($sformatf("rst_n asserted after the %s run", what));
    fork
      bist_status_reads(3, bist_status_of(map), 32'd0, {what, " run, rst_n asserted"});
      bist_pins_after(3, 1'b0, 1'b0, {what, " run, pins after rst_n falls"});
    join
    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    released = cycle;
    note($sformatf("rst_n released after the %s run", what));
    bist_status_reads(1, 32'd0, 32'd0, {what, " run, first read after rst_n"});
  endtask

  task automatic bist_pass(input logic [8:0] map, input string what, input int hook = HOOK_NONE);
    longint started;
    bist_start(started);
    bist_wait_done(map, what, started, hook);
    if (hook == HOOK_PRESETN_DONE) begin
      bist_presetn_done(map, what);
    end
    if (hook == HOOK_RST_N_DONE) begin
      bist_rst_n_done(map, what, started);
      bist_wait_done(9'd0, {what, " then rst_n, clean"}, started, HOOK_NONE);
      map = 9'd0;
    end
    bist_stop(map, what);
  endtask

  task automatic bist_wait_fail(input longint started, input string what, output longint found);
    int waited;
    waited = 0;
    while (bist_fail !== 1'b1 && bist_done !== 1'b1 && waited < 4000) begin
      @(posedge pclk);
      waited++;
    end
    found = cycle - started;
    if (bist_fail !== 1'b1 || bist_done !== 1'b0) begin
      fail($sformatf("%s: bist_fail %b bist_done %b, expected the fault found mid-run", what, bist_fail, bist_done));
    end
    bist_status_reads(1, 32'd0, 32'd0, {what, ", read once the fault is found"});
  endtask

  // rst_n alone mid-run restarts the march from its first element, then bist_mode falls early
  task automatic bist_rst_n_running();
    longint started;
    longint released;
    longint first_found;
    longint again_found;
    plant_stuck("queue_ram", 4, 9, 1'b1);
    bist_start(started);
    bist_wait_fail(started, "queue_ram stuck-at-1 run", first_found);
    @(posedge pclk);
    #1.0;
    rst_n = 1'b0;
    note("rst_n asserted in the queue_ram stuck-at-1 run");
    fork
      bist_status_reads(2, 32'd0, 32'd0, "rst_n asserted mid-run");
      bist_pins_after(3, 1'b0, 1'b0, "pins after rst_n falls mid-run");
    join
    @(posedge pclk);
    #1.0;
    rst_n = 1'b1;
    released = cycle;
    bist_status_reads(1, 32'd0, 32'd0, "first read after rst_n mid-run");
    bist_wait_fail(released, "run after rst_n", again_found);
    if (again_found + 64 < first_found || again_found > first_found + 64) begin
      fail($sformatf("the run after rst_n finds the fault after %0d clk cycles, the first run after %0d",
                     again_found, first_found));
    end

    @(posedge pclk);
    #1.0;
    bist_mode = 1'b0;
    fork
      repeat (8) @(posedge pclk);
      bist_status_reads(3, 32'd0, 32'd0, "bist_mode lowered before bist_done");
    join
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail set after bist_mode falls early");
    end
    clear_stuck();
  endtask

  // bist_mode falls just after the engine sets done, while the pins and BIST_STATUS still lag behind
  task automatic bist_clear_at_done(input string macro, input logic [8:0] map);
    string what;
    longint started;
    what = $sformatf("%s stuck-at-1, bist_mode falling as done rises", macro);
    plant_stuck(macro, 6, 17, 1'b1);
    bist_start(started);

    // two pclk edges before the last run showed bist_done
    while (cycle + 20 < started + bist_run_cycles) begin
      @(posedge pclk);
    end
    #1.0;
    bist_mode = 1'b0;
    note(what);
    @(posedge pclk);
    fork
      repeat (8) @(posedge pclk);
      bist_status_reads(4, bist_status_of(map), 32'd0, what);
    join
    bist_pins_after(0, 1'b0, 1'b0, what);
    clear_stuck();
  endtask

  // each wrapper compares its own macro, so every instance gets a stuck-at-0 and a stuck-at-1 in turn
  task automatic run_mbist();
    string instances [9];
    int rows [9];
    int widths [9];
    int map_bits [9];
    int hook;
    logic [35:0] training;
    logic [31:0] walks_before;
    logic [31:0] drops_before;
    longint started;

    watchdog_cycles = 80000;
    instances = '{"pb.tag_macro", "pb.data_macro", "pdc.tag_ram", "pdc.data_ram", "banks[0]", "banks[1]",
                  "sq.ways[0]", "sq.ways[1]", "queue_ram"};
    rows = '{64, 64, 64, 64, 256, 256, 32, 32, 32};
    widths = '{256, 256, 256, 256, 64, 64, 46, 46, 46};
    map_bits = '{0, 1, 6, 7, 4, 5, 2, 3, 8};
    bist_pass(9'd0, "clean");
    bist_clean_cycles = bist_run_cycles;

    // stride training from the first edges allowed after a bist run, which keeps the counters
    training = region(2, 5, 0);
    map_range(training, 64, 100, 0, 100, UPPER);
    apb_read(REG_PREFETCH_WALK_COUNT, walks_before);
    apb_read(REG_TRAIN_DROP_COUNT, drops_before);
    bist_start(started);
    bist_wait_done(9'd0, "clean, then training", started, HOOK_NONE);
    reads_of_entry.delete();
    counting_reads = 1'b1;
    fork
      bist_stop(9'd0, "clean, then training");
      begin
        @(negedge bist_mode);
        train_after_release(16'h35C1, training);
      end
    join
    check_training(training, walks_before, drops_before, 1'b0, "training after a bist run");
    bist_rst_n_running();
    for (int m = 0; m < 9; m++) begin
      for (int value = 0; value < 2; value++) begin
        hook = HOOK_NONE;
        if (m == 2 && value == 1) begin
          hook = HOOK_PRESETN_RUNNING;
        end
        if (m == 4 && value == 0) begin
          hook = HOOK_PRESETN_DONE;
        end
        if (m == 6 && value == 1) begin
          hook = HOOK_RST_N_DONE;
        end
        plant_stuck(instances[m], (7 * m + 19 * value + 3) % rows[m], (37 * m + 11 * value + 5) % widths[m],
                    value[0]);
        bist_pass(9'(1) << map_bits[m], $sformatf("%s stuck-at-%0d", instances[m], value), hook);
      end
    end
    clear_stuck();
    bist_clear_at_done("pb.data_macro", 9'(1) << 1);

    // the macros work again in functional mode
    map_range(region(2, 2, 2), 16, 100, 0, 100, UPPER);
    lookup(OP_LOAD, region(2, 2, 2) + 36'd3);
    lookup(OP_STORE, region(2, 2, 2) + 36'd9);
    wait_quiet(2000);
  endtask

  // six events of pc at stride 3, one every third cycle from the fourth edge after a reset ends, then events of
  // two other pcs of one bank on consecutive edges, of which the second is dropped
  // the first of the two has another tag in the row of pc, so that it reads no row that the reset left undefined
  task automatic train_after_release(input logic [15:0] pc, input logic [35:0] first);
    @(posedge clk);
    for (int i = 0; i < 6; i++) begin
      repeat (i == 0 ? 1 : 3) @(posedge clk);
      @(negedge clk);
      train(pc, first + 36'(3 * i));
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    train(pc ^ 16'h0200, first + 36'd40);
    train(pc ^ 16'h0024, first + 36'd41);
  endtask

  // with the row of pc undefined, its first three events may start up to three more prefetch walks
  task automatic check_training(input logic [35:0] first, input logic [31:0] walks_before,
                                input logic [31:0] drops_before, input bit row_known, input string what);
    logic [31:0] walks;
    logic [31:0] drops;
    string reads_expected;
    string rise_expected;
    reads_expected = "at least 1";
    rise_expected = "3 to 6";
    if (row_known) begin
      reads_expected = "1";
      rise_expected = "3";
    end
    wait_cycles(300);
    wait_quiet(2000);
    counting_reads = 1'b0;

    for (int k = 12; k <= 18; k += 3) begin
      word_address_t leaf;
      int reads;
      leaf = path_address(first + 36'(k), 0);
      reads = reads_of_entry.exists(leaf) ? reads_of_entry[leaf] : 0;
      if (reads == 0 || (row_known && reads != 1)) begin
        fail($sformatf("%s: %0d prefetch-walk reads of the leaf of %h (first vpn + %0d), expected %s", what, reads,
                       first + 36'(k), k, reads_expected));
      end
    end

    apb_read(REG_PREFETCH_WALK_COUNT, walks);
    apb_read(REG_TRAIN_DROP_COUNT, drops);
    if (walks - walks_before < 32'd3 || walks - walks_before > (row_known ? 32'd3 : 32'd6)) begin
      fail($sformatf("%s: PREFETCH_WALK_COUNT rose from %0d to %0d, expected a rise of %s", what, walks_before, walks,
                     rise_expected));
    end
    if (drops - drops_before != 32'd1) begin
      fail($sformatf("%s: TRAIN_DROP_COUNT rose from %0d to %0d, expected a rise of 1", what, drops_before, drops));
    end
    note($sformatf("%s: %0d prefetch walks, %0d dropped events", what, walks - walks_before, drops - drops_before));
  endtask

  task automatic expect_ctrl_reset(input string what);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, REG_CTRL, 32'd0, data, error);
    if (error || data != 32'd3) begin
      fail($sformatf("%s: CTRL %s, expected 3", what, error ? "read ends with pslverr" : $sformatf("reads %h", data)));
    end
  endtask

  // rst_n low over length clk edges, released between two edges
  task automatic rst_n_pulse(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // a write of 0 to CTRL set up at pclk edge S, with rst_n falling delay ns after S
  task automatic apb_write_around_reset(input real delay, input int length);
    string what;
    what = $sformatf("write of 0 to CTRL, rst_n falling %.2f ns after its setup edge and low over %0d clk edges",
                     delay, length);
    apb_write(REG_CTRL, 32'd1);
    fork
      begin
        logic [31:0] unused;
        logic write_error;
        apb_access(1'b1, REG_CTRL, 32'd0, unused, write_error);
      end
      begin
        repeat (2) @(posedge pclk);
        #(delay);
        rst_n_pulse(length);
        repeat (9) @(posedge pclk);
      end
    join
    expect_ctrl_reset(what);
  endtask

  // rst_n falls phase ns after pclk edge a and stays low over two clk edges, and a write of 0 to CTRL is set up
  // at edge a + setup_edge, while the window is still open
  task automatic apb_write_in_window(input real phase, input int setup_edge);
    string what;
    logic [31:0] unused;
    logic error;
    what = $sformatf("rst_n falling %.2f ns after pclk edge a, write of 0 to CTRL set up at edge a+%0d", phase,
                     setup_edge);
    apb_write(REG_CTRL, 32'd1);
    @(posedge pclk);
    fork
      begin
        #(phase);
        rst_n_pulse(2);
      end
      begin
        repeat (setup_edge - 2) @(posedge pclk);
        apb_access(1'b1, REG_CTRL, 32'd0, unused, error);
      end
    join
    if (!error) begin
      fail($sformatf("%s: ends after %0d wait states without pslverr, expected pslverr in its first access phase",
                     what, apb_wait_states));
    end else if (apb_wait_states != 0) begin
      fail($sformatf("%s: ends with pslverr after %0d wait states, expected it in its first access phase", what,
                     apb_wait_states));
    end
    repeat (10) @(posedge pclk);
    expect_ctrl_reset(what);
  endtask

  // a read of CTRL holding 1, with rst_n falling while the answer crosses back to pclk
  task automatic apb_read_around_reset(input real delay, input int length);
    string what;
    logic [31:0] data;
    logic error;
    what = $sformatf("read of CTRL, rst_n falling %.2f ns after its setup edge and low over %0d clk edges", delay,
                     length);
    apb_write(REG_CTRL, 32'd1);
    fork
      apb_access(1'b0, REG_CTRL, 32'd0, data, error);
      begin
        repeat (2) @(posedge pclk);
        #(delay);
        rst_n_pulse(length);
      end
    join
    if (!error && data != 32'd1 && data != 32'd3) begin
      fail($sformatf("%s: ends without pslverr and reads %h, expected 1 or 3", what, data));
    end
    repeat (10) @(posedge pclk);
    expect_ctrl_reset(what);
  endtask

  task automatic run_reset_main();
    logic [35:0] base;
    logic [35:0] locked_vpn;
    logic [35:0] fdt;
    logic [35:0] stride;
    logic [15:0] stride_pc;
    int saved_snoop_percent;
    logic [31:0] data;
    logic [31:0] pb_hits_before;
    logic error;
    longint released;
    longint accepted_before;
    longint waits_before;
    logic [35:0] cut_vpn;
    logic [45:0] cut_line;
    logic [2:0] cut_tag;
    bit cut_seen;
    longint start;
    request_t root_high;

    watchdog_cycles = 80000;
    base = region(4, 4, 4);
    map_range(base, 256, 60, 30, 90, UPPER);
    locked_vpn = base + 36'd300;
    map_page(40'd0, locked_vpn, 0, data_frame(locked_vpn), FLAG_P | FLAG_RW, UPPER);
    apb_write(REG_SCRATCH, 32'h1234_5678);
    apb_write(REG_CTRL, 32'd2);
    apb_write(REG_FDT_THRESHOLD, 32'd6);
    snoop_percent = 10;
    cache_latency_min = 2;
    cache_latency_max = 10;

    // traffic, then a locked update held open at the cache port
    for (int i = 0; i < 40; i++) begin
      lookup(chance(STREAM_TEST, 30) ? OP_STORE : OP_LOAD, base + 36'(pick(STREAM_TEST, 0, 255)));
      if (i % 4 == 0) begin
        store_wait(base + 36'(pick(STREAM_TEST, 0, 255)));
      end
    end
    lookup(OP_LOAD, locked_vpn);
    fork
      begin
        int waited;
        waited = 0;
        while (last_locked_line != line_of(path_address(locked_vpn, 0)) && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        cache_ready_low_cycles = 400;
      end
    join
    wait_cycles(3);
    for (int i = 0; i < 8; i++) begin
      lookup(OP_LOAD, base + 36'(pick(STREAM_TEST, 0, 255)));
    end

    // rst_n alone while an apb write to a clk-domain register crosses to the clk side
    fork
      begin
        logic [31:0] unused;
        logic write_error;
        apb_access(1'b1, REG_FDT_THRESHOLD, 32'd9, unused, write_error);
      end
      begin
        repeat (3) @(posedge pclk);
        #2.0;
        if (locks_held == 0) begin
          fail("no locked update is open at the cache port when rst_n falls");
        end
        rst_n = 1'b0;
      end
    join
    note("rst_n asserted");
    repeat (4) @(posedge pclk);
    apb_access(1'b1, REG_FDT_THRESHOLD, 32'd11, data, error);
    if (!error) begin
      fail("apb write to FDT_THRESHOLD during rst_n ends without pslverr");
    end
    apb_access(1'b0, REG_CTRL, 32'd0, data, error);
    if (!error) begin
      fail("apb read of CTRL during rst_n ends without pslverr");
    end
    apb_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

    // a request and a dirty-wait are held on the pins for the release, and a training event follows at the fourth edge
    cache_ready_low_cycles = 0;
    lookup(OP_LOAD, locked_vpn);
    store_wait(locked_vpn);
    train(16'h0321, base + 36'd5);
    accepted_before = requests_accepted;
    waits_before = store_waits_accepted;
    @(negedge clk);
    rst_n = 1'b1;
    released = cycle;
    note("rst_n released");

    // an apb access at once after the release ends with pslverr or reads the reset value
    fork
      begin
        apb_access(1'b0, REG_CTRL, 32'd0, data, error);
        if (!error && data[1:0] != 2'b11) begin
          fail($sformatf("CTRL reads %h right after rst_n, expected the reset value 3", data));
        end
      end
      begin
        repeat (2) @(negedge clk);
        if (requests_accepted != accepted_before || store_waits_accepted != waits_before) begin
          fail("a request is taken at the first or second clk edge after rst_n rises, while the domain is in reset");
        end
        while (requests_accepted == accepted_before && cycle < released + 40) begin
          @(posedge clk);
        end
        if (requests_accepted == accepted_before) begin
          fail("the request waiting at the release of rst_n is not taken within 40 cycles");
        end
      end
    join
    repeat (12) @(posedge pclk);
    apb_expect(REG_FDT_THRESHOLD, 32'd4, 32'h1F);
    apb_expect(REG_CTRL, 32'd3, 32'h3);
    apb_expect(REG_SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF);

    for (int i = 0; i < 30; i++) begin
      lookup(chance(STREAM_TEST, 30) ? OP_STORE : OP_LOAD, base + 36'(pick(STREAM_TEST, 0, 255)));
      if (i % 3 == 0) begin
        store_wait(base + 36'(pick(STREAM_TEST, 0, 255)));
      end
    end
    wait_quiet(4000);
    if (!(current_word(path_address(locked_vpn, 0)) & FLAG_A)) begin
      fail("the walk after rst_n did not set A on the page whose locked update the reset cut off");
    end

    // short resets at other points of an apb write's crossing, which is never replayed
    for (int phase = 1; phase < 6; phase += 2) begin
      apb_write(REG_FDT_THRESHOLD, 32'd2);
      fork
        begin
          logic [31:0] unused;
          logic write_error;
          apb_access(1'b1, REG_FDT_THRESHOLD, 32'd12, unused, write_error);
        end
        begin
          repeat (phase) @(posedge pclk);
          #4.0;
          rst_n = 1'b0;
        end
      join
      repeat (3) @(posedge pclk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (14) @(posedge pclk);
      apb_expect(REG_FDT_THRESHOLD, 32'd4, 32'h1F);
      apb_write(REG_FDT_THRESHOLD, 32'd5);
      apb_expect(REG_FDT_THRESHOLD, 32'd5, 32'h1F);
    end

    // a two-cycle rst_n pulse during a clk-domain apb write undoes the write, and the clk side must not serve
    // the request again after the reset
    for (int delay = 1; delay < 9; delay += 2) begin
      fork
        begin
          logic [31:0] unused;
          logic write_error;
          apb_access(1'b1, REG_FDT_THRESHOLD, 32'd13, unused, write_error);
        end
        begin
          repeat (3) @(posedge pclk);
          #(delay * 1.0);
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      repeat (14) @(posedge pclk);
      apb_expect(REG_FDT_THRESHOLD, 32'd4, 32'h1F);
    end

    // short clk resets around apb accesses to CTRL, with no snoop that a falling rst_n could catch on the pins
    saved_snoop_percent = snoop_percent;
    snoop_percent = 0;
    for (int length = 2; length <= 4; length++) begin
      for (int i = 0; i <= 30; i++) begin
        apb_write_around_reset(0.3 + 1.49 * i, length);
      end
    end
    for (int k = 0; k < 24; k++) begin
      apb_write_in_window(0.2 + 0.41 * k, 4);
      apb_write_in_window(0.2 + 0.41 * k, 5);
    end
    for (int length = 2; length <= 4; length++) begin
      for (int i = 0; i <= 18; i++) begin
        apb_read_around_reset(36.0 + 0.5 * i, length);
      end
    end

    // stride training from the first edges allowed after rst_n, on a row last written by another tag
    stride = region(4, 12, 0);
    stride_pc = 16'h4A5C;
    map_range(stride, 64, 100, 0, 100, UPPER);
    train(stride_pc ^ 16'h0200, stride + 36'd50);
    wait_cycles(200);
    wait_quiet(2000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    reads_of_entry.delete();
    counting_reads = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    train_after_release(stride_pc, stride);
    check_training(stride, 32'd0, 32'd0, 1'b1, "training after rst_n");
    snoop_percent = saved_snoop_percent;

    // every counter is raised from reset to 2 and distance +1 then to 31, which halves the others to 1 and +1
    // to 15, so all fourteen distances reach the prefetch buffer at threshold 0, and after one more raise
    // each only +1 reaches it at threshold 2
    fdt = region(4, 9, 0);
    map_range(fdt, 512, 100, 0, 100, UPPER);
    warm_counters();
    apb_read(REG_PB_HIT_COUNT, pb_hits_before);
    walk_lines(fdt, 1);
    walk_lines(fdt + 36'd15, 1);
    for (int j = 1; j < 15; j++) begin
      lookup_expecting(OP_LOAD, fdt + 36'(j), 1);
    end
    wait_quiet(2000);
    for (int batch = 0; batch < 4; batch++) begin
      int lines;
      lines = batch < 3 ? 8 : 5;
      walk_lines(fdt + 36'(16 + 64 * batch), lines);
      for (int k = 0; k < lines; k++) begin
        lookup_expecting(OP_LOAD, fdt + 36'(16 + 64 * batch + 8 * k + 1), 1);
      end
      wait_quiet(2000);
    end
    check_counter(REG_PB_HIT_COUNT, pb_hits_before, 43, "PB_HIT_COUNT while the counters are raised");
    walk_lines(fdt + 36'd248, 1);
    walk_lines(fdt + 36'd263, 1);
    for (int j = 249; j < 263; j++) begin
      lookup_expecting(OP_LOAD, fdt + 36'(j), 1);
    end
    wait_quiet(2000);
    apb_write(REG_FDT_THRESHOLD, 32'd2);
    walk_lines(fdt + 36'd264, 1);
    walk_lines(fdt + 36'd279, 1);
    cache_latency_min = 30;
    cache_latency_max = 40;
    for (int j = 265; j < 272; j++) begin
      lookup_expecting(OP_LOAD, fdt + 36'(j), j == 265 ? 1 : 0);
    end
    wait_quiet(2000);
    for (int j = 272; j < 279; j++) begin
      lookup_expecting(OP_LOAD, fdt + 36'(j), 0);
    end
    wait_quiet(2000);
    cache_latency_min = 2;
    cache_latency_max = 10;

    // rst_n while a read_locked waits for its response: the cache drops the response, so no line is locked after
    // the reset, even once the cut walker's plain reads are answered
    cut_vpn = region(4, 13, 0);
    map_range(cut_vpn, 8, 0, 0, 100, UPPER);
    for (int k = 0; k < 24; k++) begin
      map_range(region(4, 14, k), 2, 100, 100, 100, UPPER);
    end
    hold_locked_responses = 1'b1;
    lookup(OP_LOAD, cut_vpn);
    cut_seen = 1'b0;
    start = cycle;
    while (!cut_seen && cycle < start + 400) begin
      @(negedge clk);
      if (cache_req_valid && cache_req_ready && cache_req_op == CACHE_READ_LOCKED) begin
        cut_seen = 1'b1;
        cut_line = cache_req_addr;
        cut_tag = cache_req_tag;
      end
    end
    if (!cut_seen) begin
      fail("no read_locked reaches the cache port before the reset");
    end
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    hold_locked_responses = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    foreach (reads_of_walker[i]) begin
      reads_of_walker[i] = 0;
    end
    counting_walkers = 1'b1;
    for (int k = 0; k < 24; k++) begin
      lookup(OP_LOAD, region(4, 14, k) + 36'd1);
    end
    fork
      wait_quiet(4000);
      while (!traffic_done() || snoop_queue.size() > 0) begin
        if (snoop_queue.size() == 0) begin
          snoop_queue.push_back(cut_line);
        end
        @(posedge clk);
      end
    join
    counting_walkers = 1'b0;
    if (reads_of_walker[cut_tag] == 0) begin
      fail($sformatf("walker %0d, whose read_locked the reset cut off, made no plain read after the reset", cut_tag));
    end

    // a ROOT_HIGH alone after a reset takes 0 as the low bits, whatever ROOT_LOW staged before the reset
    lookup(OP_ROOT_LOW, 36'h5_5AA5_0F0F);
    accepted_before = requests_accepted;
    start = cycle;
    while (requests_accepted == accepted_before && cycle < start + 400) begin
      @(posedge clk);
    end
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
    change_waiting = 1'b1;
    root_high = make_request(OP_ROOT_HIGH, 36'd0);
    root_high.fences_change = 1'b1;
    request_queue.push_back(root_high);
    for (int k = 0; k < 6; k++) begin
      lookup(OP_LOAD, region(4, 14, k));
    end
    wait_quiet(4000);

    // with test_mode high each domain is reset straight from its pin
    apb_write(REG_FDT_THRESHOLD, 32'd9);
    apb_write(REG_SCRATCH, 32'h0000_0A5A);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(6);
    if (l2t_req_ready !== 1'b0 || st_wait_ready !== 1'b0) begin
      fail("l2t_req_ready or st_wait_ready high while rst_n is low in test mode");
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(6);
    @(negedge clk);
    test_mode = 1'b0;
    @(posedge pclk);
    #1.0;
    test_mode = 1'b1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #1.0;
    test_mode = 1'b0;
    repeat (12) @(posedge pclk);
    apb_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_FDT_THRESHOLD, 32'd4, 32'h1F);
  endtask

  task automatic check_counter(input logic [11:0] address, input logic [31:0] count_before, input int rise,
                               input string what);
    logic [31:0] after;
    apb_read(address, after);
    if (after - count_before != 32'(rise)) begin
      fail($sformatf("%s rose by %0d, expected %0d", what, after - count_before, rise));
    end
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] value;
    logic [35:0] base;
    logic [11:0] unmapped [8];

    watchdog_cycles = 20000;
    base = region(6, 6, 6);
    map_range(base, 512, 100, 0, 100, UPPER);

    // reset values
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_BIST_STATUS, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'd3, 32'h3);
    apb_expect(REG_FDT_THRESHOLD, 32'd4, 32'h1F);
    apb_expect(REG_STATUS, 32'd0, 32'h7FF);
    apb_expect(REG_WALK_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_PB_HIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_SQ_HIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_PREFETCH_WALK_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_TRAIN_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);

    // read-write registers
    foreach (unmapped[i]) begin
      value = next_random(STREAM_TRAINING);
      apb_write(REG_SCRATCH, value);
      apb_expect(REG_SCRATCH, value, 32'hFFFF_FFFF);
    end
    for (int v = 0; v < 4; v++) begin
      apb_write(REG_CTRL, 32'(v) | 32'hFFFF_FFFC);
      apb_expect(REG_CTRL, 32'(v), 32'h3);
    end
    for (int v = 0; v < 32; v += 7) begin
      apb_write(REG_FDT_THRESHOLD, 32'(v) | 32'hFFFF_FFE0);
      apb_expect(REG_FDT_THRESHOLD, 32'(v), 32'h1F);
    end
    apb_write(REG_FDT_THRESHOLD, 32'd4);
    apb_write(REG_CTRL, 32'd3);

    // read-only registers ignore writes without error
    apb_write(REG_ID, 32'h0);
    apb_write(REG_BIST_STATUS, 32'h3);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_WALK_COUNT, 32'h55);
    apb_write(REG_PB_HIT_COUNT, 32'h55);
    apb_write(REG_SQ_HIT_COUNT, 32'h55);
    apb_write(REG_PREFETCH_WALK_COUNT, 32'h55);
    apb_write(REG_TRAIN_DROP_COUNT, 32'h55);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    apb_expect(REG_BIST_STATUS, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_WALK_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_PB_HIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_SQ_HIT_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_PREFETCH_WALK_COUNT, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_TRAIN_DROP_COUNT, 32'd0, 32'hFFFF_FFFF);

    // unmapped addresses
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h10C, 12'h124, 12'h200, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i]);
      apb_expect_error(1'b1, unmapped[i]);
    end
    apb_expect(REG_SCRATCH, value, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'd3, 32'h3);

    // walk and sampling-table counters, with two lines filling both ways of seven sampling-table sets
    cache_latency_min = 10;
    cache_latency_max = 12;
    lookup(OP_LOAD, base);
    lookup(OP_LOAD, base + 36'd32);
    wait_quiet(2000);
    wait_cycles(40);
    lookup(OP_LOAD, base + 36'd1);
    lookup(OP_LOAD, base + 36'd33);
    lookup(OP_LOAD, base + 36'd1);
    lookup(OP_LOAD, base + 36'd33);
    lookup(OP_LOAD, base + 36'd2);
    lookup(OP_LOAD, base + 36'd34);
    lookup(OP_LOAD, base + 36'd34);
    lookup(OP_LOAD, base + 36'd2);
    wait_quiet(2000);
    cache_latency_min = 2;
    cache_latency_max = 6;
    apb_expect(REG_WALK_COUNT, 32'd10, 32'hFFFF_FFFF);
    apb_expect(REG_SQ_HIT_COUNT, 32'd4, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'd0, 32'h7FF);

    // a sampling-table hit frees its entry, so the page misses when looked up again, in each of the 32 sets
    // the target's own walk inserts every word of its line except the target
    apb_write(REG_FDT_THRESHOLD, 32'd31);
    apb_read(REG_SQ_HIT_COUNT, count_before);
    for (int target = 0; target < 8; target++) begin
      walk_lines(base + 36'(256 + 32 * target + (target + 1) % 8), 4);
      for (int pass = 0; pass < 2; pass++) begin
        for (int block = 0; block < 4; block++) begin
          lookup(OP_LOAD, base + 36'(256 + 32 * target + 8 * block + target));
        end
        wait_quiet(2000);
        wait_cycles(40);
      end
    end
    check_counter(REG_SQ_HIT_COUNT, count_before, 32, "SQ_HIT_COUNT after one hit and one later lookup in each set");
    apb_write(REG_FDT_THRESHOLD, 32'd4);

    // stride training: the fourth and later events of a steady stride issue a prefetch walk, whose target goes to
    // the prefetch buffer
    apb_write(REG_CTRL, 32'd3);
    apb_read(REG_PREFETCH_WALK_COUNT, count_before);
    for (int i = 0; i < 8; i++) begin
      train(16'h1234, base + 36'd64 + 36'(3 * i));
      wait_cycles(30);
    end
    wait_quiet(2000);
    check_counter(REG_PREFETCH_WALK_COUNT, count_before, 5, "PREFETCH_WALK_COUNT after eight events of stride 3");
    for (int i = 4; i < 9; i++) begin
      lookup_expecting(OP_LOAD, base + 36'd64 + 36'(3 * i), 1);
    end
    wait_quiet(2000);

    // the same under upper levels without RW and US and with NX, whose rights the buffered target keeps
    map_range(region(6, 7, 7), 64, 100, 100, 100, FLAG_P | FLAG_A | FLAG_NX);
    for (int i = 0; i < 8; i++) begin
      train(16'h2345, region(6, 7, 7) + 36'(5 * i));
      wait_cycles(30);
    end
    wait_quiet(2000);
    for (int i = 4; i < 9; i++) begin
      lookup_expecting(i % 2 == 0 ? OP_LOAD : OP_STORE, region(6, 7, 7) + 36'(5 * i), i % 2 == 0 ? 1 : 2);
    end
    wait_quiet(2000);
    apb_write(REG_CTRL, 32'd1);

    // events on consecutive cycles to one bank lose every second one
    apb_read(REG_TRAIN_DROP_COUNT, count_before);
    for (int i = 0; i < 10; i++) begin
      train(16'(16'h0010 + 16'(i)), base + 36'(200 + 40 * i));
    end
    wait_quiet(2000);
    check_counter(REG_TRAIN_DROP_COUNT, count_before, 5, "TRAIN_DROP_COUNT after ten back-to-back events to one bank");
    apb_read(REG_TRAIN_DROP_COUNT, count_before);
    for (int i = 0; i < 10; i++) begin
      train(16'(16'h0020 + 16'(i) + 16'((i % 2) * 16'h0100)), base + 36'(201 + 40 * i));
    end
    wait_quiet(2000);
    check_counter(REG_TRAIN_DROP_COUNT, count_before, 0, "TRAIN_DROP_COUNT after ten events alternating banks");
    apb_write(REG_CTRL, 32'd0);
    apb_read(REG_TRAIN_DROP_COUNT, count_before);
    for (int i = 0; i < 10; i++) begin
      train(16'(16'h0030 + 16'(i)), base + 36'(202 + 40 * i));
    end
    wait_quiet(2000);
    check_counter(REG_TRAIN_DROP_COUNT, count_before, 0, "TRAIN_DROP_COUNT with stride prefetch disabled");

    // presetn alone in mid-traffic leaves the clk-side registers as they were
    apb_write(REG_CTRL, 32'd1);
    apb_write(REG_FDT_THRESHOLD, 32'd7);
    apb_write(REG_SCRATCH, 32'h0000_0055);
    cache_latency_min = 3;
    cache_latency_max = 12;
    snoop_percent = 5;
    for (int i = 0; i < 60; i++) begin
      lookup(chance(STREAM_TEST, 25) ? OP_STORE : OP_LOAD, base + 36'(pick(STREAM_TEST, 0, 511)));
    end
    wait_cycles(30);
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    apb_expect(REG_CTRL, 32'd1, 32'h3);
    apb_expect(REG_FDT_THRESHOLD, 32'd7, 32'h1F);
    apb_expect(REG_SCRATCH, 32'd0, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    wait_quiet(4000);
    apb_read(REG_WALK_COUNT, data);
    if (data < 32'd3) begin
      fail($sformatf("WALK_COUNT %0d after presetn: the clk-side counters were reset", data));
    end
  endtask

  task automatic run_snoop_retry();
    logic [35:0] base;
    logic [35:0] vpn;
    logic [45:0] line;
    longint start;
    longint updates_before;

    watchdog_cycles = 12000;
    base = region(7, 7, 7);
    map_range(base, 64, 100, 0, 100, UPPER);
    for (int i = 0; i < 8; i++) begin
      set_entry(base + 36'(8 * i), 0, entry_of(base + 36'(8 * i), 0) & ~FLAG_A & ~FLAG_D);
      set_entry(base + 36'(8 * i + 1), 0, entry_of(base + 36'(8 * i + 1), 0) & ~FLAG_A & ~FLAG_D);
    end
    cache_latency_min = 4;
    cache_latency_max = 4;

    // snoops every fourth cycle through each phase of locked updates
    for (int i = 0; i < 3; i++) begin
      vpn = base + 36'(8 * i);
      line = line_of(path_address(vpn, 0));
      unlock_with_snoop = 1'b1;
      lookup(i == 1 ? OP_STORE : OP_LOAD, vpn);
      start = cycle;
      while ((!traffic_done() || cycle < start + 40) && cycle < start + 600) begin
        if ((cycle - start) % 4 == 0) begin
          snoop_queue.push_back(line);
        end
        @(posedge clk);
      end
      unlock_with_snoop = 1'b0;
      wait_quiet(1000);
    end
    note($sformatf("snoops: %0d free, %0d with read_locked outstanding, %0d locked; %0d retries; %0d responses withheld",
                   snoops_while_free, snoops_while_outstanding, snoops_while_locked, snoop_retries, locked_withheld));
    if (snoops_while_free == 0 || snoops_while_outstanding == 0 || snoops_while_locked == 0 || snoop_retries == 0 ||
        locked_withheld == 0) begin
      fail("snoop run missed a phase of the locked update");
    end

    // two walkers on neighbouring pages with A clear in one line
    updates_before = locked_updates;
    for (int i = 3; i < 8; i++) begin
      vpn = base + 36'(8 * i);
      lookup(i == 5 ? OP_STORE : OP_LOAD, vpn);
      lookup(i == 6 ? OP_STORE : OP_LOAD, vpn + 36'd1);
      wait_quiet(1000);
    end
    if (locked_updates - updates_before != 10) begin
      fail($sformatf("%0d locked updates for five pairs of pages with A clear, expected 10",
                     locked_updates - updates_before));
    end

    // the other core locks, sets bits and changes entries of the lines being walked
    map_range(base + 36'd64, 192, 30, 10, 80, UPPER);
    snoop_percent = 25;
    other_core_percent = 40;
    other_core_change_percent = 8;
    cache_latency_min = 2;
    cache_latency_max = 14;
    cache_ready_percent = 80;
    for (int t = 0; t < 800; t++) begin
      if (request_queue.size() < 2) begin
        lookup(chance(STREAM_TEST, 30) ? OP_STORE : OP_LOAD, base + 36'(pick(STREAM_TEST, 64, 255)));
      end
      if (t % 25 == 0) begin
        store_wait(base + 36'(pick(STREAM_TEST, 64, 255)));
      end
      @(posedge clk);
    end
    snoop_percent = 0;
    wait_quiet(4000);
    note($sformatf("other core: %0d snoops, %0d retries, %0d table changes, %0d unlocks", snoops_sent, snoop_retries,
                   table_changes, unlocks));
  endtask

  // a store walk held at its leaf read, and dirty-waits for its page on consecutive cycles around the response
  task automatic join_burst(input logic [35:0] vpn, input int length, output longint replay_reads);
    longint start;
    longint reads_before;
    hold_line = 1'b1;
    lookup(OP_STORE, vpn);
    start = cycle;
    while (!held_line_pending && cycle < start + 400) begin
      @(posedge clk);
    end
    wait_cycles(3);
    @(negedge clk);
    for (int k = 0; k < length; k++) begin
      store_wait(vpn);
    end
    repeat (4) @(negedge clk);
    reads_before = plain_reads;
    hold_line = 1'b0;
    wait_quiet(1000);
    replay_reads = plain_reads - reads_before;
  endtask

  task automatic run_replay_order();
    logic [35:0] base;
    logic [35:0] cases [12];
    longint start;
    logic [35:0] vpn;
    longint unlocks_before;
    longint replay_reads;
    int joined;

    watchdog_cycles = 20000;
    base = region(8, 8, 8);
    map_range(base, 128, 100, 0, 100, UPPER);

    // one page for each way a dirty walk can end
    cases[0] = base + 36'd0;
    set_entry(cases[0], 0, entry_of(cases[0], 0) | FLAG_RW);
    cases[1] = base + 36'd9;
    set_entry(cases[1], 0, entry_of(cases[1], 0) | FLAG_RW | FLAG_D);
    cases[2] = base + 36'd18;
    set_entry(cases[2], 0, entry_of(cases[2], 0) & ~FLAG_P);
    cases[3] = base + 36'd27;
    set_entry(cases[3], 0, entry_of(cases[3], 0) & ~FLAG_RW);
    cases[4] = base + 36'd36;
    set_entry(cases[4], 0, (entry_of(cases[4], 0) | FLAG_RW) & ~FLAG_A);
    cases[5] = region(8, 9, 0) + 36'd5;
    map_range(cases[5], 1, 100, 0, 100, UPPER);
    set_entry(cases[5], 1, entry_of(cases[5], 1) & ~FLAG_P);
    cases[6] = region(8, 10, 0) + 36'd6;
    map_range(cases[6], 1, 100, 0, 100, UPPER);
    set_entry(cases[6], 2, entry_of(cases[6], 2) & ~FLAG_P);
    cases[7] = region(10, 0, 0) + 36'd7;
    cases[8] = region(8, 11, 0) + 36'd8;
    map_range(cases[8], 1, 100, 0, 100, UPPER);
    set_entry(cases[8], 1, entry_of(cases[8], 1) & ~FLAG_RW);
    cases[9] = region(8, 12, 4) + 36'd17;
    map_page(40'd0, cases[9], 1, {31'h1_2345, 9'd0}, FLAG_P | FLAG_RW | FLAG_A, UPPER);
    cases[10] = region(8, 16, 0) + 36'd99;
    map_page(40'd0, cases[10], 2, {22'h2_F00D, 18'd0}, FLAG_P | FLAG_RW | FLAG_US, UPPER);
    cases[11] = region(8, 13, 0) + 36'd3;
    map_range(cases[11], 1, 100, 0, 100, UPPER & ~FLAG_A);
    set_entry(cases[11], 0, entry_of(cases[11], 0) | FLAG_RW);

    // pages of the later parts, set before any walk can bring their lines into the prefetch buffer
    for (int offset = 0; offset < 10; offset++) begin
      vpn = base + 36'(40 + offset);
      set_entry(vpn, 0, (entry_of(vpn, 0) | FLAG_RW | FLAG_A) & ~FLAG_D);
    end
    for (int i = 0; i < 6; i++) begin
      vpn = base + 36'(60 + i);
      set_entry(vpn, 0, (entry_of(vpn, 0) | FLAG_RW) & ~FLAG_A & ~FLAG_D);
    end
    for (int j = 0; j < 24; j++) begin
      vpn = base + 36'(80 + j);
      if (j % 2 == 0) begin
        set_entry(vpn, 0, entry_of(vpn, 0) | FLAG_RW | FLAG_A | FLAG_D);
      end else begin
        set_entry(vpn, 0, entry_of(vpn, 0) & ~FLAG_P);
      end
    end
    map_range(region(8, 20, 0), 16, 100, 100, 100, UPPER);

    // every kind of end, in order, with release back-pressure
    release_ready_percent = 50;
    cache_latency_min = 2;
    cache_latency_max = 8;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 12; i++) begin
        store_wait(cases[i]);
        if (round == 1) begin
          store_wait(cases[(i * 5) % 12]);
        end
      end
      wait_quiet(3000);
    end

    // dirty-waits that join a store walk around its final request
    release_ready_percent = 100;
    for (int offset = 0; offset < 10; offset++) begin
      longint locked_before;
      vpn = base + 36'(40 + offset);
      hold_locked_responses = 1'b1;
      locked_before = read_locked_requests;
      if (offset % 2 == 0) begin
        lookup(OP_STORE, vpn);
      end else begin
        store_wait(vpn);
      end
      start = cycle;
      while (read_locked_requests == locked_before && cycle < start + 400) begin
        @(posedge clk);
      end
      wait_cycles(3);
      hold_locked_responses = 1'b0;
      while (last_locked_line != line_of(path_address(vpn, 0)) && cycle < start + 800) begin
        @(posedge clk);
      end
      wait_cycles(offset / 2);
      store_wait(vpn);
      store_wait(vpn);
      wait_quiet(1000);
    end

    // dirty-waits written around the cycle in which a dirty walk ends without a locked update
    for (int j = 0; j < 24; j++) begin
      int delta;
      delta = j / 2 - 6;
      vpn = base + 36'(80 + j);
      held_line = line_of(path_address(vpn, 0));
      hold_line = 1'b1;
      if (j % 4 < 2) begin
        lookup(OP_STORE, vpn);
      end else begin
        store_wait(vpn);
      end
      start = cycle;
      while (!held_line_pending && cycle < start + 400) begin
        @(posedge clk);
      end
      wait_cycles(3);
      if (delta >= 0) begin
        store_wait(vpn);
        wait_cycles(delta);
        hold_line = 1'b0;
      end else begin
        hold_line = 1'b0;
        wait_cycles(-delta);
        store_wait(vpn);
      end
      wait_quiet(1000);
    end

    // the longest burst of dirty-waits that needs no replay walk ends with a wait joined in the cycle of the
    // store walk's end report, and that report alone must release it
    vpn = region(8, 20, 0);
    held_line = line_of(path_address(vpn, 0));
    joined = 0;
    for (int length = 1; length < 10; length++) begin
      join_burst(vpn, length, replay_reads);
      if (replay_reads == 0) begin
        joined = length;
      end
    end
    if (joined == 0 || joined == 9) begin
      fail($sformatf("bursts of 1 to 9 dirty-waits around a store walk's end: %0d join it", joined));
    end
    note($sformatf("the first %0d dirty-waits of a burst join the store walk", joined));

    // one such burst for every replay-queue entry, an odd number of entries a round
    for (int round = 0; round < 32; round++) begin
      if (joined % 2 == 0) begin
        store_wait(vpn + 36'd8);
        wait_quiet(1000);
      end
      join_burst(vpn, joined, replay_reads);
    end

    // an entry changed between the walk's read and its read_locked is unlocked and walked again
    change_on_read_locked = 1'b1;
    change_keeps_present = 1'b0;
    unlocks_before = unlocks;
    for (int i = 0; i < 6; i++) begin
      vpn = base + 36'(60 + i);
      store_wait(vpn);
      wait_quiet(2000);
    end
    change_on_read_locked = 1'b0;
    if (unlocks - unlocks_before < 6) begin
      fail($sformatf("%0d unlocks after six entries changed under their read_locked", unlocks - unlocks_before));
    end

    // a full queue, then release under back-pressure
    release_ready_low_cycles = 1000000;
    for (int i = 0; i < 40; i++) begin
      store_wait(cases[1]);
    end
    start = cycle;
    while (store_queue.size() > 0 && cycle < start + 600) begin
      @(posedge clk);
      if (store_expected.size() >= 32 && cycle > start + 300) begin
        break;
      end
    end
    wait_cycles(50);
    if (store_expected.size() < 32 || store_full_cycles < 20) begin
      fail($sformatf("replay queue holds %0d dirty-waits with st_rel_ready low, expected at least 32 and st_wait_ready low",
                     store_expected.size()));
    end
    release_ready_low_cycles = 0;
    release_ready_percent = 40;
    wait_quiet(4000);
  endtask

  task automatic walk_reads(input logic [35:0] vpn, input int expected);
    longint reads_before;
    reads_before = plain_reads;
    lookup(OP_LOAD, vpn);
    wait_quiet(2000);
    if (plain_reads - reads_before != longint'(expected)) begin
      fail($sformatf("the walk of %h makes %0d plain reads, expected %0d", vpn, plain_reads - reads_before,
                     expected));
    end
  endtask

  // the lower walkers held on read_locked responses, so that the next walk goes to walker w
  task automatic hold_lower_walkers(input int w, input logic [35:0] blockers, inout int blocker, input string next);
    longint locked_before;
    longint start;

    locked_before = read_locked_requests;
    hold_locked_responses = 1'b1;
    for (int b = 0; b < w; b++) begin
      lookup(OP_LOAD, blockers + 36'(8 * blocker));
      blocker++;
    end
    start = cycle;
    while (read_locked_requests - locked_before < longint'(w) && cycle < start + 400) begin
      @(posedge clk);
    end
    if (read_locked_requests - locked_before < longint'(w)) begin
      fail($sformatf("%0d of %0d walkers hold a read_locked before %s %0d",
                     read_locked_requests - locked_before, w, next, w));
    end
    wait_cycles(60);
  endtask

  task automatic run_invalidation();
    logic [35:0] base;
    logic [35:0] vpn;
    logic [35:0] other;
    int blocker;
    logic [39:0] new_table_frame;
    logic [63:0] entry;
    longint start;

    watchdog_cycles = 25000;

    // the page-directory cache spares the levels it holds, until an invalidation clears it
    vpn = region(11, 3, 0) + 36'd40;
    map_range(vpn, 24, 100, 0, 100, UPPER);
    map_range(vpn + 36'h8000, 8, 100, 0, 100, UPPER);
    cache_latency_min = 4;
    cache_latency_max = 6;
    walk_reads(vpn, 4);
    walk_reads(vpn + 36'd8, 1);
    walk_reads(vpn + 36'h8000, 2);
    invalidate_all();
    walk_reads(vpn + 36'd16, 4);

    base = region(11, 1, 1);
    map_range(base, 32, 100, 0, 100, UPPER);
    cache_latency_min = 2;
    cache_latency_max = 5;
    warm_prefetch_buffer(base, 4);

    // a hit takes the entry out of the prefetch buffer, even for a lookup on the next edge
    lookup_expecting(OP_LOAD, base + 36'd5, 1);
    lookup_expecting(OP_LOAD, base + 36'd5, 0);
    wait_quiet(2000);

    // entries under an upper level without RW and US and with NX keep those rights
    other = region(11, 4, 4);
    map_range(other, 128, 100, 100, 100, FLAG_P | FLAG_A | FLAG_NX);
    walk_lines(other, 2);
    expect_hits(other, 1, 1);
    for (int j = 9; j < 16; j++) begin
      lookup(j % 2 == 0 ? OP_LOAD : OP_STORE, other + 36'(j));
    end
    wait_quiet(2000);

    // the same from lines that every walker brings in at once
    cache_latency_min = 2;
    cache_latency_max = 14;
    for (int k = 2; k < 16; k++) begin
      lookup(OP_LOAD, other + 36'(8 * k));
    end
    wait_quiet(2000);
    wait_cycles(100);
    for (int k = 2; k < 16; k++) begin
      for (int j = 1; j < 8; j++) begin
        lookup(j % 3 == 0 ? OP_STORE : OP_LOAD, other + 36'(8 * k + j));
      end
    end
    wait_quiet(2000);
    cache_latency_min = 2;
    cache_latency_max = 5;

    // the same on each walker in turn, with the lower walkers held on read_locked responses, and a store to
    // such an entry is walked and fails as not writable
    invalidate_all();
    other = region(11, 5, 5);
    map_range(other, 64, 100, 100, 100, FLAG_P | FLAG_A | FLAG_NX);
    map_range(region(11, 6, 6), 224, 0, 0, 100, UPPER);
    blocker = 0;
    for (int w = 0; w < 8; w++) begin
      hold_lower_walkers(w, region(11, 6, 6), blocker, "the walk on walker");
      vpn = other + 36'(8 * w);
      lookup(OP_LOAD, vpn);
      start = cycle;
      while (!fill_cycle_of.exists(vpn) && cycle < start + 400) begin
        @(posedge clk);
      end
      wait_cycles(40);
      lookup_expecting(OP_LOAD, vpn + 36'd1, 1);
      lookup_expecting(OP_STORE, vpn + 36'd2, 0);
      start = cycle;
      while (!(fill_cycle_of.exists(vpn + 36'd1) && fill_cycle_of.exists(vpn + 36'd2)) && cycle < start + 400) begin
        @(posedge clk);
      end
      hold_locked_responses = 1'b0;
      wait_quiet(2000);
    end

    // a page in the prefetch buffer changes, and its lookup follows the invalidation on the next edge
    vpn = base + 36'd3;
    entry = entry_of(vpn, 0);
    change_and_invalidate(vpn, 0, {entry[63:52], entry[51:12] ^ 40'h0_0000_0F0F, entry[11:0]}, OP_INVALIDATE_PAGE);
    lookup_expecting(OP_LOAD, vpn, 0);
    wait_quiet(2000);

    // a page directory held in the page-directory cache changes
    vpn = region(11, 2, 5) + 36'd10;
    other = vpn + 36'd100;
    map_range(vpn, 1, 100, 0, 100, UPPER);
    map_range(other, 1, 100, 0, 100, UPPER);
    lookup(OP_LOAD, vpn);
    wait_quiet(2000);
    new_table_frame = new_table();
    memory[{new_table_frame, other[8:0]}] = FLAG_P | FLAG_A | FLAG_RW | {12'd0, 40'h7_7777_0001, 12'd0};
    entry = entry_of(vpn, 1);
    change_and_invalidate(vpn, 1, {entry[63:52], new_table_frame, entry[11:0]}, OP_INVALIDATE_ALL);
    lookup(OP_LOAD, other);
    wait_quiet(2000);

    // the entry changes while the walk that read it still has its page-directory fill queued
    for (int delay = 0; delay < 8; delay++) begin
      vpn = region(12, delay, 3) + 36'd20;
      other = vpn + 36'd1;
      map_range(vpn, 2, 100, 0, 100, UPPER);
      new_table_frame = new_table();
      memory[{new_table_frame, other[8:0]}] = FLAG_P | FLAG_A | FLAG_RW | {12'd0, 40'h6_6666_0000 + 40'(delay), 12'd0};
      entry = entry_of(vpn, 1);
      watch_line = line_of(path_address(vpn, 1));
      watch_address = path_address(vpn, 1);
      watch_value = {entry[63:52], new_table_frame, entry[11:0]};
      watch_fired = -1;
      watch_armed = 1'b1;
      lookup(OP_LOAD, vpn);
      start = cycle;
      while (watch_fired < 0 && cycle < start + 500) begin
        @(posedge clk);
      end
      if (watch_fired < 0) begin
        fail($sformatf("the walk of %h never read its page directory entry", vpn));
      end
      wait_cycles(delay);
      lookup(OP_INVALIDATE_PAGE, vpn);
      lookup(OP_LOAD, other);
      wait_quiet(2000);
      watch_armed = 1'b0;
    end

    // page-directory fills of eight walks at once, then changes and two invalidations, after which no fill of the
    // old tables may come back
    cache_latency_min = 1;
    cache_latency_max = 3;
    for (int i = 0; i < 8; i++) begin
      map_range(region(15, i, 7), 4, 100, 0, 100, UPPER);
      lookup(OP_LOAD, region(15, i, 7) + 36'd1);
    end
    wait_quiet(2000);
    for (int i = 0; i < 8; i++) begin
      new_table_frame = new_table();
      memory[{new_table_frame, 9'd2}] = FLAG_P | FLAG_A | FLAG_RW | {12'd0, 40'h5_5555_0000 + 40'(i), 12'd0};
      entry = entry_of(region(15, i, 7), 1);
      change_entry(region(15, i, 7), 1, {entry[63:52], new_table_frame, entry[11:0]});
    end
    invalidate_all();
    invalidate_all();
    for (int i = 0; i < 8; i++) begin
      lookup(OP_LOAD, region(15, i, 7) + 36'd2);
    end
    wait_quiet(2000);
    cache_latency_min = 2;
    cache_latency_max = 5;

    // no page-directory entry read before those changes comes back after later invalidations
    for (int delay = 0; delay < 8; delay++) begin
      lookup(OP_LOAD, region(12, delay, 3) + 36'd20);
      lookup(OP_LOAD, region(12, delay, 3) + 36'd21);
    end
    wait_quiet(2000);

    // root change with frame bits above 2^36, then back
    vpn = base + 36'd5;
    map_page(HIGH_ROOT, vpn, 0, 40'h3_1337_0000, FLAG_P | FLAG_RW | FLAG_A | FLAG_D | FLAG_G, UPPER);
    map_page(HIGH_ROOT, vpn + 36'h1000, 1, 40'h4_0000_0000, FLAG_P | FLAG_A, UPPER);
    set_root(HIGH_ROOT, 12'h005);
    lookup(OP_LOAD, vpn);
    lookup(OP_STORE, vpn);
    lookup(OP_LOAD, vpn + 36'h1000 + 36'd3);
    lookup(OP_LOAD, base + 36'd6);
    wait_quiet(2000);
    set_root(40'd0, 12'h000);
    lookup(OP_LOAD, vpn);
    wait_quiet(2000);

    // reserved operations are acknowledged like invalidations
    lookup(3'd6, base);
    lookup(OP_LOAD, base + 36'd1);
    lookup(3'd7, base);
    wait_quiet(2000);

    // invalidations racing lookups, walks and inserts, each after a page-table change
    map_range(region(13, 1, 1), 256, 60, 20, 85, UPPER);
    snoop_percent = 5;
    other_core_percent = 20;
    cache_latency_min = 1;
    cache_latency_max = 10;
    for (int t = 0; t < 900; t++) begin
      if (request_queue.size() < 3) begin
        lookup(chance(STREAM_TEST, 25) ? OP_STORE : OP_LOAD, region(13, 1, 1) + 36'(pick(STREAM_TEST, 0, 255)));
      end
      if (t % 45 == 20 && !change_waiting) begin
        vpn = region(13, 1, 1) + 36'(pick(STREAM_TEST, 0, 255));
        entry = entry_of(vpn, 0);
        change_and_invalidate(vpn, 0, entry ^ (chance(STREAM_TEST, 50) ? FLAG_RW : 64'h0000_0000_0011_1000),
                              chance(STREAM_TEST, 50) ? OP_INVALIDATE_PAGE : OP_INVALIDATE_ALL);
        lookup(OP_LOAD, vpn);
      end
      if (t % 10 == 0) begin
        store_wait(region(13, 1, 1) + 36'(pick(STREAM_TEST, 0, 255)));
      end
      @(posedge clk);
    end
    snoop_percent = 0;
    wait_quiet(4000);

    // pdc offers of each walker in turn, each used by a later walk in the same page directory
    // every walker gets its own pml4 entry and pdc set, so its three offers take free ways and the later walk
    // resumes at the leaf with one read
    other_core_percent = 0;
    cache_latency_min = 2;
    cache_latency_max = 5;
    for (int b = 0; b < 28; b++) begin
      map_page(40'd0, region(11, 6, 40) + 36'(8 * b), 0, data_frame(region(11, 6, 40) + 36'(8 * b)),
               FLAG_P | FLAG_RW | FLAG_US, UPPER);
    end

    blocker = 0;
    for (int w = 0; w < 8; w++) begin
      hold_lower_walkers(w, region(11, 6, 40), blocker, "the offers of walker");

      vpn = region(20 + w, 1, 16 + w) + 36'd40;
      map_page(40'd0, vpn, 0, data_frame(vpn), FLAG_P | FLAG_RW | FLAG_US | FLAG_A, UPPER);
      map_page(40'd0, vpn + 36'd64, 0, data_frame(vpn + 36'd64), FLAG_P | FLAG_RW | FLAG_US | FLAG_A, UPPER);
      lookup(OP_LOAD, vpn);
      start = cycle;
      while (!fill_cycle_of.exists(vpn) && cycle < start + 400) begin
        @(posedge clk);
      end
      wait_cycles(20);
      hold_locked_responses = 1'b0;
      wait_quiet(2000);

      walk_reads(vpn + 36'd64, 1);
    end
  endtask

  // the cache takes one request in four cycles, and plain reads of other walks wait at every cycle it can take one
  // a read_locked, whose leaf read is held and then answered, must still get through while they go on
  task automatic read_locked_among_reads(input logic [35:0] readers, input logic [35:0] target, input int phase,
                                         output longint latency);
    longint start;
    longint released;
    longint fills_before;
    bit filled;
    int next;

    held_line = line_of(path_address(target, 0));
    hold_line = 1'b1;
    lookup(OP_LOAD, target);
    start = cycle;
    while (!held_line_pending && cycle < start + 400) begin
      @(posedge clk);
    end
    if (!held_line_pending) begin
      fail($sformatf("leaf read of %h does not reach the cache", target));
    end

    released = -1;
    fills_before = fills_walked;
    filled = 1'b0;
    next = 0;
    fork
      begin
        while (!filled) begin
          @(negedge clk);
          cache_ready_percent = cycle % 4 == 0 ? 100 : 0;
        end
      end
      begin
        for (int t = 0; t < 1000 && !filled; t++) begin
          if (outstanding_requests() + request_queue.size() < 12) begin
            lookup(OP_LOAD, readers + 36'(next) * 36'h800_0201);
            next = (next + 1) % 256;
          end
          if (released < 0 && t >= 80 && cycle % 4 == phase) begin
            @(negedge clk);
            hold_line = 1'b0;
            released = cycle;
          end
          if (released >= 0 && fill_cycle_of.exists(target)) begin
            filled = 1'b1;
          end
          @(posedge clk);
        end
        filled = 1'b1;
      end
    join
    cache_ready_percent = 100;

    latency = fill_cycle_of.exists(target) ? fill_cycle_of[target] - released : cycle - released;
    if (!fill_cycle_of.exists(target) || latency > 200) begin
      fail($sformatf("locked walk of %h has no fill %0d cycles after its leaf read (%0d other walks filled)",
                     target, latency, fills_walked - fills_before));
    end
    wait_quiet(3000);
  endtask

  // 4 KB pages at distinct random vpns, with A and D set so that no walk makes a locked update
  logic [35:0] fresh_pages [$];

  function automatic void map_fresh_pages(int count);
    logic [35:0] vpn;
    translation_t walk;
    while (fresh_pages.size() < count) begin
      vpn = 36'({next_random(STREAM_TABLE), next_random(STREAM_TABLE)});
      walk = translate(vpn, 1'b0, version);
      if (walk.status != STATUS_OK) begin
        map_page(40'd0, vpn, 0, data_frame(vpn), UPPER | FLAG_D, UPPER | FLAG_D);
        fresh_pages.push_back(vpn);
      end
    end
  endfunction

  function automatic int younger_filled(int id);
    int waiting;
    waiting = 0;
    foreach (outstanding[i]) begin
      if (outstanding[i].valid && outstanding[i].order > outstanding[id].order) begin
        waiting++;
      end
    end
    return int'(requests_accepted - 1 - outstanding[id].order) - waiting;
  endfunction

  // a LOAD of a new page whenever fewer than 24 requests await fills, so that every walker stays busy
  task automatic steady_misses(input string what, input int length);
    // a waiting walker is granted before any other walker of its class is granted twice (Hedgehog-PMH Interface,
    // Requests that meet), so a read or end report waits at most eight grants and each fill is due within about
    // 600 cycles at these port rates
    localparam int FILL_WAIT_LIMIT = 1000;
    int waited;
    int late;
    int worst_wait;
    int worst_younger;
    logic [35:0] worst_vpn;
    longint fills_before;
    string counts;
    string idle;

    foreach (reads_of_walker[w]) begin
      reads_of_walker[w] = 0;
    end
    fills_before = fills_received;
    late = 0;
    worst_wait = 0;
    worst_younger = 0;
    worst_vpn = '0;
    counting_walkers = 1'b1;
    for (int t = 0; t < length || (!traffic_done() && t < length + 4000); t++) begin
      if (t == length) begin
        counting_walkers = 1'b0;
      end
      if (t < length && outstanding_requests() + request_queue.size() < 24) begin
        if (fresh_pages.size() == 0) begin
          fail($sformatf("%s: no new page left for the miss stream", what));
          break;
        end
        lookup(OP_LOAD, fresh_pages.pop_front());
      end

      // longest wait so far
      foreach (outstanding[i]) begin
        if (outstanding[i].valid) begin
          waited = int'(cycle - outstanding[i].accepted);
          if (waited == FILL_WAIT_LIMIT + 1) begin
            late++;
          end
          if (waited >= worst_wait) begin
            worst_wait = waited;
            worst_vpn = outstanding[i].vpn;
            worst_younger = younger_filled(i);
          end
        end
      end
      @(posedge clk);
    end
    counting_walkers = 1'b0;
    wait_quiet(4000);

    counts = "";
    idle = "";
    foreach (reads_of_walker[w]) begin
      counts = $sformatf("%s %0d", counts, reads_of_walker[w]);
      if (reads_of_walker[w] == 0) begin
        idle = $sformatf("%s %0d", idle, w);
      end
    end
    note($sformatf("backpressure: %s: %0d fills, longest fill wait %0d cycles, reads by walker%s", what,
                   fills_received - fills_before, worst_wait, counts));
    if (worst_wait > FILL_WAIT_LIMIT) begin
      fail($sformatf("%s: LOAD of vpn %h waited %0d cycles for its fill while %0d younger requests were filled (%0d requests waited over %0d cycles)",
                     what, worst_vpn, worst_wait, worst_younger, late, FILL_WAIT_LIMIT));
    end
    if (idle != "") begin
      fail($sformatf("%s: walkers%s made no cache reads in %0d cycles of misses (reads by walker%s)", what, idle,
                     length, counts));
    end
  endtask

  task automatic run_backpressure();
    logic [35:0] base;
    logic [35:0] busy;
    logic [35:0] readers;
    longint lock_latency [4];

    watchdog_cycles = 15000;
    base = region(14, 1, 1);
    busy = region(14, 2, 2);
    map_range(base, 64, 100, 0, 100, UPPER);
    map_range(busy, 256, 0, 0, 100, UPPER);
    cache_latency_min = 2;
    cache_latency_max = 4;
    warm_prefetch_buffer(base, 8);

    cache_latency_min = 25;
    cache_latency_max = 40;
    cache_ready_percent = 50;
    release_ready_percent = 50;
    for (int i = 0; i < 12; i++) begin
      lookup(i % 3 == 0 ? OP_STORE : OP_LOAD, busy + 36'(16 * i));
    end
    for (int i = 0; i < 10; i++) begin
      store_wait(busy + 36'(16 * i + 200));
    end
    wait_cycles(30);
    for (int k = 0; k < 8; k++) begin
      for (int j = 1; j < 8; j++) begin
        lookup(OP_LOAD, base + 36'(8 * k + j));
      end
    end
    wait_cycles(6);
    fill_ready_low_cycles = 12;
    wait_cycles(40);
    fill_ready_percent = 50;
    for (int i = 0; i < 40; i++) begin
      lookup(OP_LOAD, busy + 36'(pick(STREAM_TEST, 0, 255)));
    end
    wait_quiet(6000);
    note($sformatf("backpressure: most tags busy %0d of %0d, %0d fills", tags_busy_max, tags_seen, fills_received));
    if (tags_busy_max < tags_seen || tags_seen < 4) begin
      fail($sformatf("backpressure kept at most %0d of %0d walkers busy", tags_busy_max, tags_seen));
    end

    // the fill skid fills up while hits, walks and an acknowledge all wait on l2t_fill_ready
    fill_ready_percent = 100;
    cache_ready_percent = 100;
    cache_latency_min = 2;
    cache_latency_max = 4;
    map_range(base + 36'd64, 64, 100, 0, 100, UPPER);
    walk_lines(base + 36'd64, 8);
    cache_latency_min = 6;
    cache_latency_max = 12;
    for (int i = 0; i < 6; i++) begin
      lookup(OP_LOAD, busy + 36'(pick(STREAM_TEST, 0, 255)));
    end
    expect_hits(base + 36'd64, 4, 2);
    lookup(OP_INVALIDATE_ALL, '0);
    expect_hits(base + 36'd96, 4, 2);
    wait_cycles(8);
    fill_ready_low_cycles = 60;
    wait_cycles(60);
    fill_ready_percent = 30;
    wait_quiet(6000);

    // read_locked against a full cache port
    // each reader page has upper tables of its own, so that every walk reads four levels
    readers = region(128, 0, 0);
    for (int k = 0; k < 256; k++) begin
      map_page(40'd0, readers + 36'(k) * 36'h800_0201, 0, data_frame(36'(k)), UPPER | FLAG_D, UPPER);
    end
    cache_latency_min = 3;
    cache_latency_max = 3;
    // one trial in each phase of the four-cycle port pattern
    for (int phase = 0; phase < 4; phase++) begin
      map_page(40'd0, region(15, 3, phase), 0, data_frame(region(15, 3, phase)), UPPER & ~FLAG_A, UPPER);
      invalidate_all();
      read_locked_among_reads(readers, region(15, 3, phase), phase, lock_latency[phase]);
    end
    note($sformatf("backpressure: locked walk fills %0d, %0d, %0d and %0d cycles after the leaf read", lock_latency[0],
                   lock_latency[1], lock_latency[2], lock_latency[3]));

    // steady misses against a slow cache port, then a slow fill port
    watchdog_cycles = cycle + 24000;
    map_fresh_pages(6000);
    apb_write(REG_FDT_THRESHOLD, 32'd4);
    fill_ready_percent = 100;
    cache_ready_period = 4;
    cache_latency_min = 2;
    cache_latency_max = 2;
    steady_misses("cache port ready one edge in four", 8000);
    cache_ready_period = 0;
    cache_ready_percent = 100;

    cache_latency_min = 1;
    cache_latency_max = 1;
    fill_ready_period = 16;
    steady_misses("fill port ready one edge in sixteen", 8000);
    fill_ready_period = 0;
    fill_ready_percent = 100;
  endtask

  task automatic run_random();
    logic [35:0] regions [6];
    logic [35:0] vpn;
    logic [63:0] entry;
    int run_length;
    bit high_root;
    logic [35:0] walked [$];
    int back;
    logic [31:0] pb_hits;
    logic [31:0] sq_hits;

    watchdog_cycles = 20000;
    for (int r = 0; r < 6; r++) begin
      regions[r] = region(20 + r, r * 3, r * 5);
      map_range(regions[r], 128, 50, 25, 80, (r == 2) ? (UPPER & ~FLAG_A) : UPPER);
    end
    map_page(40'd0, regions[3] + 36'h200, 1, {31'h0_4321, 9'd0}, FLAG_P | FLAG_RW | FLAG_US, UPPER);
    map_page(40'd0, regions[4] + 36'h8_0000, 2, {22'h1_2345, 18'd0}, FLAG_P | FLAG_A, UPPER);
    for (int i = 0; i < 12; i++) begin
      vpn = regions[pick(STREAM_TABLE, 0, 5)] + 36'(pick(STREAM_TABLE, 0, 127));
      set_entry(vpn, 0, entry_of(vpn, 0) & ~FLAG_P);
    end
    for (int level = 1; level < 3; level++) begin
      vpn = region(26 + level, 1, 1);
      map_range(vpn, 8, 50, 25, 80, UPPER);
      set_entry(vpn, level, entry_of(vpn, level) & ~FLAG_P);
    end
    for (int r = 0; r < 6; r++) begin
      for (int i = 0; i < 128; i++) begin
        vpn = regions[r] + 36'(i);
        if (entry_of(vpn, 0) & FLAG_P) begin
          map_page(HIGH_ROOT, vpn, 0, data_frame(vpn) ^ 40'h1, entry_of(vpn, 0) & 64'hFFF, UPPER);
        end
      end
    end

    cache_latency_min = 1;
    cache_latency_max = 12;
    cache_ready_percent = 80;
    fill_ready_percent = 85;
    release_ready_percent = 80;
    snoop_percent = 10;
    other_core_percent = 20;
    other_core_change_percent = 1;
    high_root = 1'b0;
    warm_counters();

    fork
      begin
        for (int t = 0; t < 4000; t++) begin
          if (request_queue.size() < 3) begin
            int r;
            r = int'(pick(STREAM_TEST, 0, 5));
            run_length = int'(pick(STREAM_TEST, 1, 8));
            vpn = regions[r] + 36'(pick(STREAM_TEST, 0, 120));

            // a later page of a line walked a while ago may find the prefetch buffer filled
            if (walked.size() >= 30 && chance(STREAM_TEST, 40)) begin
              back = int'(pick(STREAM_TEST, 8, 24));
              vpn = walked[walked.size() - back] ^ 36'(pick(STREAM_TEST, 1, 7));
              run_length = 1;
            end
            for (int i = 0; i < run_length; i++) begin
              lookup(chance(STREAM_TEST, 30) ? OP_STORE : OP_LOAD, vpn + 36'(i));
              walked.push_back(vpn + 36'(i));
            end
            while (walked.size() > 40) begin
              void'(walked.pop_front());
            end
            if (chance(STREAM_TEST, 10)) begin
              lookup(OP_LOAD, regions[3] + 36'h200 + 36'(pick(STREAM_TEST, 0, 511)));
              lookup(OP_STORE, regions[4] + 36'h8_0000 + 36'(pick(STREAM_TEST, 0, 4095)));
              lookup(OP_STORE, region(27 + int'(pick(STREAM_TEST, 0, 1)), 1, 1) + 36'(pick(STREAM_TEST, 0, 7)));
            end
          end
          if (chance(STREAM_TEST, 3)) begin
            store_wait(regions[pick(STREAM_TEST, 0, 5)] + 36'(pick(STREAM_TEST, 0, 127)));
          end
          if (chance(STREAM_TEST, 40)) begin
            int p;
            p = int'(pick(STREAM_TEST, 0, 5));
            train(16'(16'h0400 + 16'(p * 16'h0111)), regions[p] + 36'((t * (p + 1)) % 128));
          end
          if (t % 800 == 150 && !change_waiting) begin
            vpn = regions[pick(STREAM_TEST, 0, 5)] + 36'(pick(STREAM_TEST, 0, 127));
            if (entry_of(vpn, 0) & FLAG_P) begin
              entry = entry_of(vpn, 0);
              change_and_invalidate(vpn, 0, entry ^ FLAG_RW ^ FLAG_PCD, OP_INVALIDATE_PAGE);
            end
          end
          if (t % 1000 == 700) begin
            while (change_waiting) begin
              @(posedge clk);
            end
            high_root = !high_root;
            set_root(high_root ? HIGH_ROOT : 40'd0, 12'(t));
          end
          if (t % 997 == 500) begin
            lookup(3'd7, '0);
          end
          @(posedge clk);
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          logic [31:0] data;
          wait_cycles(int'(pick(STREAM_TEST, 100, 300)));
          case (pick(STREAM_TEST, 0, 4))
            0: apb_write(REG_FDT_THRESHOLD, pick(STREAM_TEST, 0, 1));
            1: apb_write(REG_CTRL, pick(STREAM_TEST, 2, 3));
            2: apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
            3: begin
              apb_read(REG_STATUS, data);
              if (data[3:0] > 4'd8 || data[9:4] > 6'd32) begin
                fail($sformatf("STATUS %h out of range", data));
              end
            end
            default: apb_read(REG_WALK_COUNT, data);
          endcase
        end
      end
    join
    snoop_percent = 0;
    other_core_percent = 0;
    wait_quiet(6000);
    apb_read(REG_PB_HIT_COUNT, pb_hits);
    apb_read(REG_SQ_HIT_COUNT, sq_hits);
    note($sformatf("random: %0d requests, %0d fills (%0d prefetched), %0d PB hits, %0d SQ hits, %0d dirty-waits, %0d snoops, %0d retries, %0d table changes, %0d unlocks",
                   requests_accepted, fills_received, fills_prefetched, pb_hits, sq_hits, store_waits_accepted,
                   snoops_sent, snoop_retries, table_changes, unlocks));
  endtask

  // reset and run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      foreach (random_states[i]) begin
        random_states[i] = random_states[i] ^ (seed * 32'h85EB_CA6B + 32'(i) * 32'hC2B2_AE35);
        if (random_states[i] == 32'd0) begin
          random_states[i] = 32'd1;
        end
      end
    end
    reset_model(40'd0, TABLE_BASE);

    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    judging = 1'b1;
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // clk-domain registers answer on apb only some pclk cycles after rst_n
    repeat (12) @(posedge pclk);

    case (test_name)
      "walk_storm": run_walk_storm();
      "hit_stream": run_hit_stream();
      "partial_load": run_partial_load();
      "idle": run_idle();
      "mbist": run_mbist();
      "reset_main": run_reset_main();
      "apb": run_apb();
      "snoop_retry": run_snoop_retry();
      "replay_order": run_replay_order();
      "invalidation": run_invalidation();
      "backpressure": run_backpressure();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet(4000);
    wait_cycles(80);
    note($sformatf("%s: %0d requests, %0d fills, %0d dirty-waits released, %0d cache requests, %0d errors", test_name,
                   requests_accepted, fills_received, store_releases, cache_requests, errors));
    note($sformatf("l2t_req_ready low for %0d offered cycles, no free id for %0d cycles; %0d snoops, %0d retries (%0d expected), %0d other-core updates; %0d dirty-wait faults; %0d training events",
                   request_refused_cycles, request_no_id_cycles, snoops_sent, snoop_retries, snoop_retries_expected,
                   other_accesses, store_faults, load_events));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s exceeds %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  end

endmodule
