`timescale 1ns / 1ps

package pmh_bench_pkg;

  // run state
  longint cycle = 0;
  int errors = 0;
  bit judging = 1'b0;
  localparam int MAX_ERRORS = 8;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // stuck-at fault planted in one macro model, which is picked by words of its instance path
  // netlists escape or rename the separators of a flattened path, so paths are compared as words only
  string macro_paths [$];
  int stuck_macro = -1;
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic string path_words(string path);
    string words;
    bit gap;
    words = ".";
    gap = 1'b1;
    for (int i = 0; i < path.len(); i++) begin
      byte character;
      character = path[i];
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
          (character >= "0" && character <= "9") || character == "_") begin
        words = $sformatf("%s%c", words, character);
        gap = 1'b0;
      end else if (!gap) begin
        words = {words, "."};
        gap = 1'b1;
      end
    end
    if (!gap) begin
      words = {words, "."};
    end
    return words;
  endfunction

  function automatic bit has_words(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int macro_number(string path);
    macro_paths.push_back(path_words(path));
    return macro_paths.size() - 1;
  endfunction

  function automatic void plant_stuck(string where, int address, int bit_index, bit value);
    string part;
    part = path_words(where);
    stuck_macro = -1;
    foreach (macro_paths[i]) begin
      if (has_words(macro_paths[i], part)) begin
        if (stuck_macro >= 0) begin
          fail($sformatf("macro instance %s matches both %s and %s", where, macro_paths[stuck_macro],
                         macro_paths[i]));
        end
        stuck_macro = i;
      end
    end
    if (stuck_macro < 0) begin
      fail($sformatf("no macro model has %s in its instance path", where));
    end
    stuck_address = address;
    stuck_bit = bit_index;
    stuck_value = value;
  endfunction

  function automatic void clear_stuck();
    stuck_macro = -1;
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // xorshift streams, one per agent so that each stream stays the same when others change
  localparam int STREAM_L2T = 0;
  localparam int STREAM_CACHE = 1;
  localparam int STREAM_STORE = 2;
  localparam int STREAM_TEST = 3;
  localparam int STREAM_TABLE = 4;
  localparam int STREAM_TRAINING = 5;
  int unsigned random_states [6] = '{32'h2545_f491, 32'h9e37_79b9, 32'h6a09_e667, 32'hbb67_ae85, 32'h3c6e_f372,
                                     32'ha54f_f53a};

  function automatic int unsigned next_random(input int stream);
    int unsigned state;
    state = random_states[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_states[stream] = state;
    return state;
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  function automatic int unsigned pick(input int stream, input int unsigned low, input int unsigned high);
    return low + next_random(stream) % (high - low + 1);
  endfunction

  int unsigned seed = 1;

  // l2-tlb side
  typedef struct {
    logic [2:0] op;
    logic [11:0] pcid;
    logic [35:0] vpn;
    bit in_stream;
    int expect_prefetched;
    bit fences_change;
  } request_t;

  typedef struct {
    bit valid;
    logic [2:0] op;
    logic [35:0] vpn;
    longint accepted;
    longint order;
    int first_version;
    bit in_stream;
    int expect_prefetched;
    int fence_version;
  } outstanding_t;

  request_t request_queue [$];

  // a replay walk may start during a drain, so a dirty-wait may see the tables of the newest acknowledged
  // invalidation
  int acknowledged_version = 0;
  outstanding_t outstanding [32];
  longint requests_accepted = 0;
  longint fills_received = 0;
  longint fills_prefetched = 0;
  longint fills_walked = 0;
  longint fills_acknowledge = 0;
  longint fill_cycle_of [logic [35:0]];
  longint request_refused_cycles = 0;
  longint request_no_id_cycles = 0;
  int fill_ready_percent = 100;
  int fill_ready_low_cycles = 0;
  bit hold_requests = 1'b0;

  // accesses of one run that printed figures
  int stream_accepted = 0;
  longint stream_first = -1;
  longint stream_last = -1;
  int stream_latency_max = 0;
  int stream_misses = 0;

  // demand walks that may update accessed and dirty bits
  typedef struct {
    logic [35:0] vpn;
    bit dirty;
    int first_version;
    longint expires;
  } demand_t;

  demand_t demands [$];

  function automatic void add_demand(logic [35:0] vpn, bit dirty, int first_version);
    demand_t entry;
    entry.vpn = vpn;
    entry.dirty = dirty;
    entry.first_version = first_version;
    entry.expires = 0;
    demands.push_back(entry);
  endfunction

  function automatic void end_demand(logic [35:0] vpn, bit dirty);
    foreach (demands[i]) begin
      if (demands[i].vpn == vpn && demands[i].dirty == dirty && demands[i].expires == 0) begin
        demands[i].expires = cycle + 400;
        return;
      end
    end
  endfunction

  function automatic void purge_demands();
    for (int i = demands.size() - 1; i >= 0; i--) begin
      if (demands[i].expires != 0 && demands[i].expires < cycle) begin
        demands.delete(i);
      end
    end
  endfunction

  // checks of accessed and dirty bits, made after the cache port has had time to take the write
  typedef struct {
    logic [35:0] vpn;
    logic store;
    logic [1:0] status;
    logic dirty;
    int checked_version;
    longint due;
  } late_check_t;

  late_check_t late_checks [$];

  // cache side
  int cache_ready_percent = 100;
  int cache_ready_low_cycles = 0;
  int cache_latency_min = 2;
  int cache_latency_max = 6;
  int snoop_percent = 0;
  int other_core_percent = 0;
  int other_core_change_percent = 0;
  bit hold_locked_responses = 1'b0;
  bit hold_line = 1'b0;
  logic [45:0] held_line = '0;
  bit held_line_pending = 1'b0;
  longint plain_reads = 0;
  bit unlock_with_snoop = 1'b0;
  bit change_on_read_locked = 1'b0;
  bit change_keeps_present = 1'b0;
  logic [45:0] snoop_queue [$];
  logic [48:0] snoop_queue_action [$];
  longint snoops_while_free = 0;
  longint snoops_while_outstanding = 0;
  longint snoops_while_locked = 0;
  longint read_locked_requests = 0;
  longint locked_withheld = 0;
  longint other_accesses = 0;
  longint snoops_sent = 0;
  longint snoop_retries = 0;
  longint snoop_retries_expected = 0;
  longint locked_updates = 0;
  longint unlocks = 0;
  longint cache_requests = 0;
  longint table_changes = 0;
  int cache_outstanding = 0;
  int locks_held = 0;
  int tags_seen = 0;
  int tags_busy_max = 0;
  logic [45:0] last_locked_line = '0;
  bit change_waiting = 1'b0;

  // a page-table change made when the response of a watched line goes out
  bit watch_armed = 1'b0;
  logic [45:0] watch_line = '0;
  logic [48:0] watch_address = '0;
  logic [63:0] watch_value = '0;
  longint watch_fired = -1;

  // store side
  typedef struct {
    logic [9:0] id;
    logic [35:0] vpn;
  } store_wait_t;

  typedef struct {
    logic [9:0] id;
    logic [35:0] vpn;
    int first_version;
    longint accepted;
  } store_entry_t;

  // entries leave the 32-entry replay queue for the release register and its two-entry skid, so up to 35
  // dirty-waits can be unreleased while st_rel_ready is low
  localparam int STORE_LIMIT = 35;

  store_wait_t store_queue [$];
  store_entry_t store_expected [$];
  longint store_waits_accepted = 0;
  longint store_releases = 0;
  longint store_faults = 0;
  int release_ready_percent = 100;
  int release_ready_low_cycles = 0;
  longint store_full_cycles = 0;

  // training stream
  typedef struct {
    logic [15:0] pc;
    logic [35:0] vpn;
  } load_event_t;

  load_event_t load_queue [$];
  longint load_events = 0;

  // agents print what they wait for
  bit dump_state = 1'b0;

  // outputs that must stay quiet
  bit expect_silence = 1'b0;

endpackage
