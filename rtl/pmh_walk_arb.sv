module pmh_walk_arb
  import pmh_pkg::*;
#(
  parameter int WALKERS = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          walk_request_valid,
  output logic          walk_request_ready,
  input  logic [35:0]   walk_request_vpn,
  input  logic [4:0]    walk_request_id,
  input  logic          walk_request_store,
  input  logic          walk_request_epoch,

  output logic          walk_fill_valid,
  input  logic          walk_fill_ready,
  output logic [95:0]   walk_fill_data,

  output logic          leaf_valid,
  output logic [511:0]  leaf_line,
  output logic [35:0]   leaf_vpn,
  output logic          leaf_prefetch,
  output logic          leaf_upper_accessed,
  output logic          leaf_upper_rw,
  output logic          leaf_upper_us,
  output logic          leaf_upper_nx,
  output logic          leaf_epoch,

  input  logic          drain_active,
  input  logic          table_clear,
  input  logic          epoch,
  input  logic [39:0]   root_frame,
  output logic          walk_idle,

  input  logic          prefetch_valid,
  output logic          prefetch_ready,
  input  logic [35:0]   prefetch_vpn,

  output logic          event_walk_end,
  output logic          event_prefetch_walk,
  output logic [3:0]    busy_walkers,
  output logic [5:0]    replay_occupancy,

  output logic          cache_req_valid,
  input  logic          cache_req_ready,
  output logic [45:0]   cache_req_addr,
  output logic [1:0]    cache_req_op,
  output logic [2:0]    cache_req_word,
  output logic [2:0]    cache_req_tag,
  output logic [63:0]   cache_req_wdata,
  input  logic          cache_rsp_valid,
  input  logic [2:0]    cache_rsp_tag,
  input  logic [511:0]  cache_rsp_data,

  input  logic          snoop_valid,
  input  logic [45:0]   snoop_addr,
  output logic          snoop_rsp_valid,
  output logic          snoop_rsp_retry,

  input  logic          st_wait_valid,
  output logic          st_wait_ready,
  input  logic [9:0]    st_wait_id,
  input  logic [35:0]   st_wait_vpn,
  output logic          st_rel_valid,
  input  logic          st_rel_ready,
  output logic [9:0]    st_rel_id,
  output logic          st_rel_fault,

  input  logic          bist_active,
  input  logic [2:0]    bist_op,
  input  logic [7:0]    bist_address,
  output logic          bist_fail,
  output logic [2:0]    bist_macro_fail
);

  localparam int REQUEST_DEPTH = 3;
  localparam int FILL_DEPTH = 2;

  typedef struct packed {
    logic [45:0] line;
    logic [1:0]  op;
    logic [2:0]  word;
    logic [2:0]  tag;
    logic [63:0] wdata;
  } request_t;

  // walker outputs
  logic [WALKERS-1:0]        walker_busy;
  logic [WALKERS-1:0][35:0]  walker_vpn;
  logic [WALKERS-1:0]        walker_epoch;
  logic [WALKERS-1:0]        walker_prefetch;
  logic [WALKERS-1:0]        walker_pdc_request;
  logic [WALKERS-1:0]        walker_pdc_fill_request;
  logic [WALKERS-1:0][1:0]   walker_pdc_fill_level;
  logic [WALKERS-1:0][39:0]  walker_pdc_fill_frame;
  logic [WALKERS-1:0]        walker_read_request;
  logic [WALKERS-1:0]        walker_lock_request;
  logic [WALKERS-1:0]        walker_unlock_request;
  logic [WALKERS-1:0][45:0]  walker_line;
  logic [WALKERS-1:0][2:0]   walker_word;
  logic [WALKERS-1:0][1:0]   walker_op;
  logic [WALKERS-1:0][63:0]  walker_wdata;
  logic [WALKERS-1:0]        walker_lock_held;
  logic [WALKERS-1:0]        walker_leaf_read;
  logic [WALKERS-1:0]        walker_writable;
  logic [WALKERS-1:0]        walker_user;
  logic [WALKERS-1:0]        walker_no_execute;
  logic [WALKERS-1:0]        walker_upper_accessed;
  logic [WALKERS-1:0]        walker_joinable;
  logic [WALKERS-1:0]        walker_end_request;
  logic [WALKERS-1:0]        walker_end_fill;
  logic [WALKERS-1:0]        walker_end_fault;
  logic [WALKERS-1:0][95:0]  walker_fill_data;

  // walker inputs
  logic [WALKERS-1:0]        walker_start;
  logic [WALKERS-1:0]        pdc_grant;
  logic [WALKERS-1:0]        pdc_fill_grant;
  logic [WALKERS-1:0]        request_grant;
  logic [WALKERS-1:0]        end_grant;

  // allocation
  logic [WALKERS-1:0]        free;
  logic [WALKERS-1:0]        free_first;
  logic                      any_free;
  logic                      two_free;
  logic                      replay_walk_valid;
  logic [35:0]               replay_walk_vpn;
  logic                      replay_waiting;
  logic                      replay_ready;
  logic                      demand_take;
  logic                      replay_take;
  logic                      prefetch_take;
  logic                      start_any;
  logic [2:0]                start_walker;
  logic [35:0]               start_vpn;
  logic                      start_dirty;
  logic                      start_epoch;
  logic                      replay_turn;

  // cache requests
  logic                      candidate_clock;
  logic                      candidate_valid;
  logic                      candidate_load;
  logic [WALKERS-1:0]        candidate;
  logic [WALKERS-1:0]        candidate_next;
  logic [WALKERS-1:0]        candidate_match;
  logic [WALKERS-1:0]        candidate_after;
  logic                      candidate_after_clock;
  logic [45:0]               candidate_line;
  logic                      candidate_granted;
  logic [WALKERS-1:0]        line_match;
  logic                      lock_ready;
  logic [WALKERS-1:0]        demand_read;
  logic [WALKERS-1:0]        prefetch_read;
  logic [WALKERS-1:0]        unlock_after;
  logic [WALKERS-1:0]        demand_after;
  logic [WALKERS-1:0]        prefetch_after;
  logic                      unlock_turn;
  logic                      demand_turn;
  logic                      prefetch_turn;
  logic                      unlock_after_clock;
  logic                      demand_after_clock;
  logic                      prefetch_after_clock;
  logic                      push;
  request_t                  push_request;
  logic                      pop;
  logic [REQUEST_DEPTH-1:0]  request_occupied;
  logic [REQUEST_DEPTH-1:0]  request_occupied_next;
  request_t [REQUEST_DEPTH-1:0] request_entry;
  logic                      request_clock;
  logic                      accept_valid;
  logic [2:0]                accept_walker;

  // responses
  logic                      response_clock;
  logic                      response_valid;
  logic [2:0]                response_tag;
  logic [511:0]              response_data;
  logic [WALKERS-1:0]        response_select;
  logic [2:0]                response_word;
  logic [63:0]               response_entry;
  logic                      entry_clock;
  logic                      entry_valid;
  logic [2:0]                entry_walker;
  logic [63:0]               entry;

  // pdc
  logic                      pdc_response_valid;
  logic [2:0]                pdc_response_walker;
  logic                      pdc_response_hit;
  logic [1:0]                pdc_response_level;
  logic [39:0]               pdc_response_frame;
  logic                      pdc_response_writable;
  logic                      pdc_response_user;
  logic                      pdc_response_no_execute;
  logic                      pdc_idle;
  logic                      pdc_bist_fail;

  // end reports and fills
  logic                      fill_room;
  logic                      end_any;
  logic [2:0]                end_walker;
  logic                      end_fault;
  logic [WALKERS-1:0]        end_ready;
  logic [WALKERS-1:0]        end_after;
  logic                      end_after_clock;
  logic                      fill_push;
  logic [95:0]               fill_in;
  logic                      fill_pop;
  logic [FILL_DEPTH-1:0]     fill_occupied;
  logic [FILL_DEPTH-1:0][95:0] fill_entry;
  logic                      fill_clock;
  logic                      replay_bist_fail;
  logic [3:0]                busy_count;

  function automatic logic [WALKERS-1:0] lowest(input logic [WALKERS-1:0] bits);
    return bits & (~bits + 1'b1);
  endfunction

  // first request above the last grant, else the lowest
  function automatic logic [WALKERS-1:0] rotate(input logic [WALKERS-1:0] bits, input logic [WALKERS-1:0] after);
    logic [WALKERS-1:0] upper;
    upper = bits & after;
    return (|upper) ? lowest(upper) : lowest(bits);
  endfunction

  function automatic logic [WALKERS-1:0] above(input logic [WALKERS-1:0] one_hot);
    return ~(one_hot | (one_hot - 1'b1));
  endfunction

  function automatic logic [2:0] encode(input logic [WALKERS-1:0] one_hot);
    logic [2:0] number;
    number = '0;
    for (int i = 0; i < WALKERS; i++) begin
      if (one_hot[i]) begin
        number = number | 3'(i);
      end
    end
    return number;
  endfunction

  // walkers
  for (genvar w = 0; w < WALKERS; w++) begin : walkers
    pmh_walker #(
      .WALKER(w)
    ) walker (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .start(walker_start[w]),
      .start_vpn(start_vpn),
      .start_id(walk_request_id),
      .start_dirty(start_dirty),
      .start_replay(replay_take),
      .start_prefetch(prefetch_take),
      .start_epoch(start_epoch),
      .root_frame(root_frame),
      .busy(walker_busy[w]),
      .vpn(walker_vpn[w]),
      .epoch(walker_epoch[w]),
      .prefetch(walker_prefetch[w]),
      .writable(walker_writable[w]),
      .user(walker_user[w]),
      .no_execute(walker_no_execute[w]),
      .upper_accessed(walker_upper_accessed[w]),
      .pdc_request(walker_pdc_request[w]),
      .pdc_grant(pdc_grant[w]),
      .pdc_response_valid(pdc_response_valid),
      .pdc_response_walker(pdc_response_walker),
      .pdc_response_hit(pdc_response_hit),
      .pdc_response_level(pdc_response_level),
      .pdc_response_frame(pdc_response_frame),
      .pdc_response_writable(pdc_response_writable),
      .pdc_response_user(pdc_response_user),
      .pdc_response_no_execute(pdc_response_no_execute),
      .pdc_fill_request(walker_pdc_fill_request[w]),
      .pdc_fill_grant(pdc_fill_grant[w]),
      .pdc_fill_level(walker_pdc_fill_level[w]),
      .pdc_fill_frame(walker_pdc_fill_frame[w]),
      .read_request(walker_read_request[w]),
      .lock_request(walker_lock_request[w]),
      .unlock_request(walker_unlock_request[w]),
      .request_grant(request_grant[w]),
      .request_line(walker_line[w]),
      .request_word(walker_word[w]),
      .request_op(walker_op[w]),
      .request_wdata(walker_wdata[w]),
      .lock_held(walker_lock_held[w]),
      .entry_valid(entry_valid),
      .entry_walker(entry_walker),
      .entry(entry),
      .accept_valid(accept_valid),
      .accept_walker(accept_walker),
      .leaf_read(walker_leaf_read[w]),
      .joinable(walker_joinable[w]),
      .end_request(walker_end_request[w]),
      .end_fill(walker_end_fill[w]),
      .end_fault(walker_end_fault[w]),
      .end_grant(end_grant[w]),
      .fill_data(walker_fill_data[w])
    );
  end

  // walk allocation
  // demand and replay take turns when both wait, prefetch keeps one walker back for them
  assign free = ~walker_busy;
  assign free_first = lowest(free);
  assign any_free = |free;
  assign two_free = |(free & ~free_first);
  assign replay_waiting = replay_walk_valid && !drain_active;

  assign walk_request_ready = !rst && any_free && !(replay_waiting && replay_turn);
  assign replay_ready = !rst && any_free && !drain_active && !(walk_request_valid && !replay_turn);
  assign prefetch_ready = !rst && two_free && !walk_request_valid && !replay_waiting && !drain_active;

  assign demand_take = walk_request_valid && walk_request_ready;
  assign replay_take = replay_walk_valid && replay_ready;
  assign prefetch_take = prefetch_valid && prefetch_ready;
  assign start_any = demand_take || replay_take || prefetch_take;
  assign walker_start = start_any ? free_first : '0;
  assign start_walker = encode(free_first);

  always_comb begin
    if (demand_take) begin
      start_vpn = walk_request_vpn;
      start_dirty = walk_request_store;
      start_epoch = walk_request_epoch;
    end else if (replay_take) begin
      start_vpn = replay_walk_vpn;
      start_dirty = 1'b1;
      start_epoch = epoch;
    end else begin
      start_vpn = prefetch_vpn;
      start_dirty = 1'b0;
      start_epoch = epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_turn <= 1'b0;
    end else if (demand_take || replay_take) begin
      replay_turn <= demand_take;
    end
  end

  // read_locked candidate
  // one walker at a time is checked against the issue-side lock table, which is the set of walkers
  // holding a lock, each keeping its line in its own address registers until the unlock is accepted
  // the candidate's line is compared with every walker's line when it is loaded. Only the candidate can
  // take a lock, so a walker that holds one while the candidate waits had that line already at the load
  assign candidate_load = !candidate_valid && |walker_lock_request;
  assign candidate_next = rotate(walker_lock_request, candidate_after);

  always_comb begin
    candidate_line = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (candidate_next[w]) begin
        candidate_line = candidate_line | walker_line[w];
      end
    end
  end

  for (genvar w = 0; w < WALKERS; w++) begin : lock_table
    assign line_match[w] = walker_line[w] == candidate_line;
  end

  assign lock_ready = candidate_valid && !(|(walker_lock_held & candidate_match));
  assign candidate_granted = |(request_grant & candidate);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else if (candidate_load || candidate_granted) begin
      candidate_valid <= candidate_load;
    end
  end

  pmh_clock_gate candidate_after_gate (
    .clk(clk),
    .enable(rst || candidate_load),
    .test_enable(scan_en),
    .gated_clk(candidate_after_clock)
  );

  always_ff @(posedge candidate_after_clock) begin
    if (rst) begin
      candidate_after <= '0;
    end else begin
      candidate_after <= above(candidate_next);
    end
  end

  pmh_clock_gate candidate_gate (
    .clk(clk),
    .enable(candidate_load),
    .test_enable(scan_en),
    .gated_clk(candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate <= candidate_next;
    candidate_match <= line_match;
  end

  // request priority
  assign demand_read = walker_read_request & ~walker_prefetch;
  assign prefetch_read = walker_read_request & walker_prefetch;

  // each class rotates past the walker it granted last
  assign unlock_turn = !request_occupied[REQUEST_DEPTH-1] && |walker_unlock_request;
  assign demand_turn = !request_occupied[REQUEST_DEPTH-1] && !(|walker_unlock_request) && !lock_ready && |demand_read;
  assign prefetch_turn = !request_occupied[REQUEST_DEPTH-1] && !(|walker_unlock_request) && !lock_ready && !(|demand_read) && |prefetch_read;

  always_comb begin
    if (request_occupied[REQUEST_DEPTH-1]) begin
      request_grant = '0;
    end else if (|walker_unlock_request) begin
      request_grant = rotate(walker_unlock_request, unlock_after);
    end else if (lock_ready) begin
      request_grant = candidate;
    end else if (|demand_read) begin
      request_grant = rotate(demand_read, demand_after);
    end else begin
      request_grant = rotate(prefetch_read, prefetch_after);
    end
  end

  pmh_clock_gate unlock_after_gate (
    .clk(clk),
    .enable(rst || unlock_turn),
    .test_enable(scan_en),
    .gated_clk(unlock_after_clock)
  );

  always_ff @(posedge unlock_after_clock) begin
    if (rst) begin
      unlock_after <= '0;
    end else begin
      unlock_after <= above(request_grant);
    end
  end

  pmh_clock_gate demand_after_gate (
    .clk(clk),
    .enable(rst || demand_turn),
    .test_enable(scan_en),
    .gated_clk(demand_after_clock)
  );

  always_ff @(posedge demand_after_clock) begin
    if (rst) begin
      demand_after <= '0;
    end else begin
      demand_after <= above(request_grant);
    end
  end

  pmh_clock_gate prefetch_after_gate (
    .clk(clk),
    .enable(rst || prefetch_turn),
    .test_enable(scan_en),
    .gated_clk(prefetch_after_clock)
  );

  always_ff @(posedge prefetch_after_clock) begin
    if (rst) begin
      prefetch_after <= '0;
    end else begin
      prefetch_after <= above(request_grant);
    end
  end

  always_comb begin
    push_request = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (request_grant[w]) begin
        push_request.line = push_request.line | walker_line[w];
        push_request.op = push_request.op | walker_op[w];
        push_request.word = push_request.word | walker_word[w];
        push_request.wdata = push_request.wdata | walker_wdata[w];
      end
    end
    push_request.tag = encode(request_grant);
    if (push_request.op != CACHE_WRITE_UNLOCK) begin
      push_request.wdata = '0;
    end
  end

  assign push = |request_grant;

  // cache port registers with their skid
  // cache_req_ready moves the queue at the same edge, the grant above sees only registered room
  assign pop = request_occupied[0] && cache_req_ready;

  always_comb begin
    case ({push, pop})
      2'b10: request_occupied_next = {request_occupied[REQUEST_DEPTH-2:0], 1'b1};
      2'b01: request_occupied_next = {1'b0, request_occupied[REQUEST_DEPTH-1:1]};
      default: request_occupied_next = request_occupied;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_occupied <= '0;
    end else begin
      request_occupied <= request_occupied_next;
    end
  end

  pmh_clock_gate request_gate (
    .clk(clk),
    .enable(push || pop),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (pop) begin
      request_entry[0] <= request_occupied[1] ? request_entry[1] : push_request;
      request_entry[1] <= request_occupied[2] ? request_entry[2] : push_request;
      request_entry[2] <= push_request;
    end else begin
      request_entry[0] <= request_occupied[0] ? request_entry[0] : push_request;
      request_entry[1] <= request_occupied[1] ? request_entry[1] : push_request;
      request_entry[2] <= request_occupied[2] ? request_entry[2] : push_request;
    end
  end

  assign cache_req_valid = request_occupied[0];
  assign cache_req_addr = request_entry[0].line;
  assign cache_req_op = request_entry[0].op;
  assign cache_req_word = request_entry[0].word;
  assign cache_req_tag = request_entry[0].tag;
  assign cache_req_wdata = request_entry[0].wdata;

  // unlock acceptance, seen by the walker one cycle after the transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= pop && (cache_req_op == CACHE_WRITE_UNLOCK || cache_req_op == CACHE_UNLOCK);
    end
    accept_walker <= cache_req_tag;
  end

  // response register at the port
  pmh_clock_gate response_gate (
    .clk(clk),
    .enable(cache_rsp_valid),
    .test_enable(scan_en),
    .gated_clk(response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_tag <= cache_rsp_tag;
    response_data <= cache_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= cache_rsp_valid;
    end
  end

  // word select by the word index of the walker that owns the tag
  for (genvar w = 0; w < WALKERS; w++) begin : response_decode
    assign response_select[w] = response_tag == 3'(w);
  end

  always_comb begin
    response_word = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (response_select[w]) begin
        response_word = response_word | walker_word[w];
      end
    end
  end

  assign response_entry = response_data[64*response_word +: 64];

  pmh_clock_gate entry_gate (
    .clk(clk),
    .enable(response_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_walker <= response_tag;
    entry <= response_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= response_valid;
    end
  end

  // leaf line to the selector, straight from the response register
  assign leaf_valid = response_valid && |(response_select & walker_leaf_read);
  assign leaf_line = response_data;

  always_comb begin
    leaf_vpn = '0;
    leaf_prefetch = 1'b0;
    leaf_upper_accessed = 1'b0;
    leaf_upper_rw = 1'b0;
    leaf_upper_us = 1'b0;
    leaf_upper_nx = 1'b0;
    leaf_epoch = 1'b0;
    for (int w = 0; w < WALKERS; w++) begin
      if (response_select[w]) begin
        leaf_vpn = leaf_vpn | walker_vpn[w];
        leaf_prefetch = leaf_prefetch | walker_prefetch[w];
        leaf_upper_accessed = leaf_upper_accessed | walker_upper_accessed[w];
        leaf_upper_rw = leaf_upper_rw | walker_writable[w];
        leaf_upper_us = leaf_upper_us | walker_user[w];
        leaf_upper_nx = leaf_upper_nx | walker_no_execute[w];
        leaf_epoch = leaf_epoch | walker_epoch[w];
      end
    end
  end

  // page-directory cache
  pmh_pdc #(
    .WALKERS(WALKERS)
  ) pdc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lookup_request(walker_pdc_request),
    .walker_vpn(walker_vpn),
    .lookup_grant(pdc_grant),
    .response_valid(pdc_response_valid),
    .response_walker(pdc_response_walker),
    .response_hit(pdc_response_hit),
    .response_level(pdc_response_level),
    .response_frame(pdc_response_frame),
    .response_writable(pdc_response_writable),
    .response_user(pdc_response_user),
    .response_no_execute(pdc_response_no_execute),
    .fill_request(walker_pdc_fill_request),
    .fill_level(walker_pdc_fill_level),
    .fill_frame(walker_pdc_fill_frame),
    .fill_writable(walker_writable),
    .fill_user(walker_user),
    .fill_no_execute(walker_no_execute),
    .walker_epoch(walker_epoch),
    .fill_grant(pdc_fill_grant),
    .epoch(epoch),
    .table_clear(table_clear),
    .idle(pdc_idle),
    .bist_active(bist_active),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_fail(pdc_bist_fail),
    .bist_macro_fail(bist_macro_fail[1:0])
  );

  // end reports, one a cycle, and demand fills
  assign fill_room = !fill_occupied[FILL_DEPTH-1];
  assign end_ready = walker_end_request & (~walker_end_fill | {WALKERS{fill_room}});
  assign end_grant = rotate(end_ready, end_after);
  assign end_any = |end_grant;
  assign end_walker = encode(end_grant);
  assign end_fault = |(end_grant & walker_end_fault);
  assign fill_push = |(end_grant & walker_end_fill);

  pmh_clock_gate end_after_gate (
    .clk(clk),
    .enable(rst || end_any),
    .test_enable(scan_en),
    .gated_clk(end_after_clock)
  );

  always_ff @(posedge end_after_clock) begin
    if (rst) begin
      end_after <= '0;
    end else begin
      end_after <= above(end_grant);
    end
  end

  always_comb begin
    fill_in = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (end_grant[w]) begin
        fill_in = fill_in | walker_fill_data[w];
      end
    end
  end

  // fill registers towards the lookup with their skid
  assign fill_pop = fill_occupied[0] && walk_fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_occupied <= '0;
    end else begin
      case ({fill_push, fill_pop})
        2'b10: fill_occupied <= {fill_occupied[0], 1'b1};
        2'b01: fill_occupied <= {1'b0, fill_occupied[1]};
        default: fill_occupied <= fill_occupied;
      endcase
    end
  end

  pmh_clock_gate fill_gate (
    .clk(clk),
    .enable(fill_push || fill_pop),
    .test_enable(scan_en),
    .gated_clk(fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    if (fill_pop) begin
      fill_entry[0] <= fill_occupied[1] ? fill_entry[1] : fill_in;
      fill_entry[1] <= fill_in;
    end else begin
      fill_entry[0] <= fill_occupied[0] ? fill_entry[0] : fill_in;
      fill_entry[1] <= fill_occupied[1] ? fill_entry[1] : fill_in;
    end
  end

  assign walk_fill_valid = fill_occupied[0];
  assign walk_fill_data = fill_entry[0];

  // snoop and lock table
  pmh_snoop #(
    .WALKERS(WALKERS)
  ) snoop (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .snoop_valid(snoop_valid),
    .snoop_addr(snoop_addr),
    .snoop_rsp_valid(snoop_rsp_valid),
    .snoop_rsp_retry(snoop_rsp_retry),
    .cache_rsp_valid(cache_rsp_valid),
    .cache_rsp_tag(cache_rsp_tag),
    .cache_req_ready(cache_req_ready),
    .request_valid(cache_req_valid),
    .request_op(cache_req_op),
    .request_tag(cache_req_tag),
    .request_addr(cache_req_addr)
  );

  // store replay queue
  pmh_replay #(
    .WALKERS(WALKERS)
  ) replay (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .st_wait_valid(st_wait_valid),
    .st_wait_ready(st_wait_ready),
    .st_wait_id(st_wait_id),
    .st_wait_vpn(st_wait_vpn),
    .st_rel_valid(st_rel_valid),
    .st_rel_ready(st_rel_ready),
    .st_rel_id(st_rel_id),
    .st_rel_fault(st_rel_fault),
    .walker_joinable(walker_joinable),
    .walker_vpn(walker_vpn),
    .end_valid(end_any),
    .end_walker(end_walker),
    .end_fault(end_fault),
    .walk_valid(replay_walk_valid),
    .walk_vpn(replay_walk_vpn),
    .walk_taken(replay_take),
    .walk_walker(start_walker),
    .occupancy(replay_occupancy),
    .bist_active(bist_active),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_fail(replay_bist_fail)
  );

  assign bist_fail = pdc_bist_fail || replay_bist_fail;
  assign bist_macro_fail[2] = replay_bist_fail;

  // events and status
  always_comb begin
    busy_count = '0;
    for (int w = 0; w < WALKERS; w++) begin
      busy_count = busy_count + 4'(walker_busy[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_walk_end <= 1'b0;
      event_prefetch_walk <= 1'b0;
      busy_walkers <= '0;
      walk_idle <= 1'b0;
    end else begin
      event_walk_end <= end_any;
      event_prefetch_walk <= prefetch_take;
      busy_walkers <= busy_count;
      walk_idle <= !(|walker_busy) && !start_any && pdc_idle && !(|walker_pdc_fill_request) && !fill_occupied[0];
    end
  end

endmodule
