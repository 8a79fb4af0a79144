module pmh_replay
  import pmh_pkg::*;
#(
  parameter int WALKERS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      st_wait_valid,
  output logic                      st_wait_ready,
  input  logic [9:0]                st_wait_id,
  input  logic [35:0]               st_wait_vpn,
  output logic                      st_rel_valid,
  input  logic                      st_rel_ready,
  output logic [9:0]                st_rel_id,
  output logic                      st_rel_fault,

  input  logic [WALKERS-1:0]        walker_joinable,
  input  logic [WALKERS-1:0][35:0]  walker_vpn,
  input  logic                      end_valid,
  input  logic [2:0]                end_walker,
  input  logic                      end_fault,

  output logic                      walk_valid,
  output logic [35:0]               walk_vpn,
  input  logic                      walk_taken,
  input  logic [2:0]                walk_walker,

  output logic [5:0]                occupancy,

  input  logic                      bist_active,
  input  logic [2:0]                bist_op,
  input  logic [7:0]                bist_address,
  output logic                      bist_fail
);

  localparam int ENTRIES = 32;
  localparam int RELEASE_DEPTH = 3;

  logic                      accept;
  logic [5:0]                count_next;
  logic                      arrival_clock;
  logic                      arrival_valid;
  logic [9:0]                arrival_id;
  logic [35:0]               arrival_vpn;

  logic [5:0]                write_pointer;
  logic [5:0]                tail;
  logic [5:0]                head;
  logic [5:0]                examine;
  logic                      pointer_clock;

  logic [ENTRIES-1:0]        done;
  logic [ENTRIES-1:0]        needed;
  logic [ENTRIES-1:0]        fault;
  logic [ENTRIES-1:0][2:0]   tag;
  logic                      flag_clock;

  logic [45:0]               read_data;
  logic                      read_enable;
  logic [4:0]                read_address;

  logic                      head_done;
  logic                      release_room;
  logic                      release_read;
  logic                      release_stage;
  logic                      release_fault;

  logic                      examine_pending;
  logic                      examine_needed;
  logic                      examine_read;
  logic                      examine_advance;
  logic                      scan_clock;
  logic                      read_busy;
  logic [4:0]                read_index;
  logic                      request_check;
  logic [4:0]                request_index;
  logic                      request_clock;
  logic                      check_now;

  logic [35:0]               compare_vpn;
  logic [WALKERS-1:0]        match;
  logic [WALKERS-1:0]        match_first;
  logic [2:0]                match_walker;
  logic                      join_clock;
  logic                      join_valid;
  logic                      join_arrival;
  logic                      join_found;
  logic [2:0]                join_walker;
  logic                      join_ends;
  logic                      commit;
  logic                      recheck_joined;

  logic                      out_push;
  logic                      out_pop;
  logic [RELEASE_DEPTH-1:0]  out_occupied;
  logic [RELEASE_DEPTH-1:0]  out_occupied_next;
  logic [RELEASE_DEPTH-1:0][10:0] out_entry;
  logic [10:0]               out_in;
  logic                      out_clock;

  // store port registers
  assign accept = st_wait_valid && st_wait_ready;
  assign count_next = occupancy + 6'(accept) - 6'(release_read);

  pmh_clock_gate arrival_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_id <= st_wait_id;
    arrival_vpn <= st_wait_vpn;
  end

  // the count includes waits not yet committed, so an accepted wait always finds a free entry
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
      occupancy <= '0;
      st_wait_ready <= 1'b0;
    end else begin
      arrival_valid <= accept;
      occupancy <= count_next;
      st_wait_ready <= count_next != 6'(ENTRIES);
    end
  end

  // queue storage, written a cycle before its flags commit the entry
  pmh_rf_32x46 queue_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .write_enable(arrival_valid),
    .write_address(write_pointer[4:0]),
    .write_data({arrival_id, arrival_vpn}),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .bist_active(bist_active),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_fail(bist_fail)
  );

  // in-order release, which takes the read port ahead of the scan
  assign head_done = head != tail && done[head[4:0]];
  assign release_room = !out_occupied[2] && !(out_occupied[1] && release_stage);
  assign release_read = head_done && release_room;

  // scan of committed entries for walk-needed ones
  assign examine_pending = examine != tail;
  assign examine_needed = needed[examine[4:0]];
  assign examine_read = examine_pending && examine_needed && !read_busy && !request_check && !walk_valid
                        && !(join_valid && !join_arrival) && !release_read;
  assign examine_advance = examine_read || (examine_pending && !examine_needed);

  assign read_enable = release_read || examine_read;
  assign read_address = release_read ? head[4:0] : examine[4:0];

  assign commit = join_valid && join_arrival;

  pmh_clock_gate pointer_gate (
    .clk(clk),
    .enable(rst || arrival_valid || commit || release_read || examine_pending),
    .test_enable(scan_en),
    .gated_clk(pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (rst) begin
      write_pointer <= '0;
      tail <= '0;
      head <= '0;
      examine <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(arrival_valid);
      tail <= tail + 6'(commit);
      head <= head + 6'(release_read);
      examine <= examine + 6'(examine_advance);
    end
  end

  // join compare, the new arrival first and a waiting check a cycle later
  assign check_now = request_check && !arrival_valid;
  assign compare_vpn = arrival_valid ? arrival_vpn : walk_vpn;

  for (genvar w = 0; w < WALKERS; w++) begin : walkers
    assign match[w] = walker_joinable[w] && walker_vpn[w] == compare_vpn;
  end

  assign match_first = match & (~match + 1'b1);

  always_comb begin
    match_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (match_first[w]) begin
        match_walker = match_walker | 3'(w);
      end
    end
  end

  // join result, applied a cycle later
  // the joined walk can send its end report in that cycle at the earliest, and the entry is then marked done at once
  pmh_clock_gate join_gate (
    .clk(clk),
    .enable(rst || arrival_valid || check_now || join_valid),
    .test_enable(scan_en),
    .gated_clk(join_clock)
  );

  always_ff @(posedge join_clock) begin
    if (rst) begin
      join_valid <= 1'b0;
    end else begin
      join_valid <= arrival_valid || check_now;
    end
    join_arrival <= arrival_valid;
    join_found <= |match;
    join_walker <= match_walker;
  end

  assign join_ends = end_valid && end_walker == join_walker;
  assign recheck_joined = join_valid && !join_arrival && join_found;

  // walk request of one walk-needed entry
  pmh_clock_gate scan_gate (
    .clk(clk),
    .enable(rst || examine_read || read_busy || request_check || join_valid || walk_valid),
    .test_enable(scan_en),
    .gated_clk(scan_clock)
  );

  always_ff @(posedge scan_clock) begin
    if (rst) begin
      read_busy <= 1'b0;
      request_check <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      read_busy <= examine_read;
      request_check <= read_busy || (request_check && !check_now);
      walk_valid <= (join_valid && !join_arrival && !join_found) || (walk_valid && !walk_taken);
    end
  end

  always_ff @(posedge scan_clock) begin
    if (examine_read) begin
      read_index <= examine[4:0];
    end
  end

  pmh_clock_gate request_gate (
    .clk(clk),
    .enable(read_busy),
    .test_enable(scan_en),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_index <= read_index;
    walk_vpn <= read_data[35:0];
  end

  // entry flags
  // free and uncommitted entries read as done, so an end report never marks them
  pmh_clock_gate flag_gate (
    .clk(clk),
    .enable(rst || commit || end_valid || recheck_joined || walk_taken),
    .test_enable(scan_en),
    .gated_clk(flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        done[e] <= 1'b1;
        needed[e] <= 1'b0;
      end else if (commit && tail[4:0] == 5'(e)) begin
        done[e] <= join_found && join_ends;
        needed[e] <= !join_found;
        fault[e] <= end_fault;
        tag[e] <= join_walker;
      end else if (recheck_joined && request_index == 5'(e)) begin
        done[e] <= join_ends;
        needed[e] <= 1'b0;
        fault[e] <= end_fault;
        tag[e] <= join_walker;
      end else if (walk_taken && request_index == 5'(e)) begin
        needed[e] <= 1'b0;
        tag[e] <= walk_walker;
      end else if (end_valid && !needed[e] && !done[e] && tag[e] == end_walker) begin
        done[e] <= 1'b1;
        fault[e] <= end_fault;
      end
    end
  end

  // release stage after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= release_read;
    end
    release_fault <= fault[head[4:0]];
  end

  // release port registers with their skid
  assign out_push = release_stage;
  assign out_pop = out_occupied[0] && st_rel_ready;
  assign out_in = {read_data[45:36], release_fault};

  always_comb begin
    case ({out_push, out_pop})
      2'b10: out_occupied_next = {out_occupied[RELEASE_DEPTH-2:0], 1'b1};
      2'b01: out_occupied_next = {1'b0, out_occupied[RELEASE_DEPTH-1:1]};
      default: out_occupied_next = out_occupied;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_occupied <= '0;
    end else begin
      out_occupied <= out_occupied_next;
    end
  end

  pmh_clock_gate out_gate (
    .clk(clk),
    .enable(out_push || out_pop),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_pop) begin
      out_entry[0] <= out_occupied[1] ? out_entry[1] : out_in;
      out_entry[1] <= out_occupied[2] ? out_entry[2] : out_in;
      out_entry[2] <= out_in;
    end else begin
      out_entry[0] <= out_occupied[0] ? out_entry[0] : out_in;
      out_entry[1] <= out_occupied[1] ? out_entry[1] : out_in;
      out_entry[2] <= out_occupied[2] ? out_entry[2] : out_in;
    end
  end

  assign st_rel_valid = out_occupied[0];
  assign st_rel_id = out_entry[0][10:1];
  assign st_rel_fault = out_entry[0][0];

endmodule
