module pmh_pdc
  import pmh_pkg::*;
#(
  parameter int WALKERS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [WALKERS-1:0]        lookup_request,
  input  logic [WALKERS-1:0][35:0]  walker_vpn,
  output logic [WALKERS-1:0]        lookup_grant,

  output logic                      response_valid,
  output logic [2:0]                response_walker,
  output logic                      response_hit,
  output logic [1:0]                response_level,
  output logic [39:0]               response_frame,
  output logic                      response_writable,
  output logic                      response_user,
  output logic                      response_no_execute,

  input  logic [WALKERS-1:0]        fill_request,
  input  logic [WALKERS-1:0][1:0]   fill_level,
  input  logic [WALKERS-1:0][39:0]  fill_frame,
  input  logic [WALKERS-1:0]        fill_writable,
  input  logic [WALKERS-1:0]        fill_user,
  input  logic [WALKERS-1:0]        fill_no_execute,
  input  logic [WALKERS-1:0]        walker_epoch,
  output logic [WALKERS-1:0]        fill_grant,

  input  logic                      epoch,
  input  logic                      table_clear,
  output logic                      idle,

  input  logic                      bist_active,
  input  logic [2:0]                bist_op,
  input  logic [7:0]                bist_address,
  output logic                      bist_fail,
  output logic [1:0]                bist_macro_fail
);

  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int TAG_BITS = 21;

  typedef struct packed {
    logic        no_execute;
    logic        user;
    logic        writable;
    logic [39:0] frame;
  } data_word_t;

  typedef struct packed {
    logic                epoch;
    logic [5:0]          set;
    logic [1:0]          level;
    logic [TAG_BITS-1:0] tag;
    data_word_t          data;
  } fill_t;

  logic [WALKERS-1:0]      fill_pick;
  logic [WALKERS-1:0]      fill_after;
  logic                    fill_after_clock;
  logic [35:0]             fill_vpn;
  fill_t                   fill_in;
  logic                    enqueue;
  logic [QUEUE_DEPTH-1:0]  queue_occupied;
  logic [QUEUE_DEPTH-1:0]  queue_occupied_next;
  logic                    queue_empty;
  logic [QUEUE_DEPTH-1:0]  entry_clock;
  fill_t                   queue [QUEUE_DEPTH];
  fill_t                   head;
  logic                    queue_clock;

  logic                    write_slot;
  logic                    lookup_go;
  logic                    fill_read_go;
  logic                    drop;
  logic                    write_go;
  logic [WALKERS-1:0]      lookup_pick;
  logic [WALKERS-1:0]      lookup_after;
  logic                    lookup_after_clock;
  logic [35:0]             lookup_vpn;
  logic                    macro_ce;
  logic [5:0]              macro_address;
  logic [255:0]            tag_wdata;
  logic [255:0]            data_wdata;
  logic [255:0]            tag_rdata;
  logic [255:0]            data_rdata;
  logic                    tag_fail;
  logic                    data_fail;

  logic                    row_clock;
  logic                    fill_reading;
  logic                    compare_valid;
  logic [2:0]              compare_walker;
  logic [TAG_BITS-1:0]     compare_tag;
  logic [5:0]              row_set;

  logic [WAYS-1:0][1:0]    row_level;
  logic [WAYS-1:0][TAG_BITS-1:0] row_tag;
  data_word_t [WAYS-1:0]   row_data;
  logic [WAYS-1:0]         row_valid;
  logic [2:0]              row_order;

  logic [WAYS-1:0]         way_hit;
  logic [WAYS-1:0][2:0]    level_hit;
  logic [2:0]              level_any;
  logic [1:0]              hit_level;
  logic [WAYS-1:0]         hit_way;
  logic                    hit;
  data_word_t              hit_data;
  logic                    result_clock;

  logic [WAYS-1:0]         fill_match;
  logic [WAYS-1:0]         fill_free;
  logic [WAYS-1:0]         fill_way;
  logic [WAYS-1:0]         victim;

  logic                    table_clock;
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][2:0]    order;
  logic [2:0]              touch_way;
  logic                    touch;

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

  // tag bits that name an entry of each level, vpn[14:9] being the set
  function automatic logic [TAG_BITS-1:0] level_mask(input logic [1:0] level);
    case (level)
      2'd0: return {9'h1ff, 12'h000};
      2'd1: return {18'h3ffff, 3'h0};
      default: return {TAG_BITS{1'b1}};
    endcase
  endfunction

  // tree plru, bit 0 picks the pair to replace, bits 1 and 2 the way within each pair
  function automatic logic [WAYS-1:0] plru_victim(input logic [2:0] bits);
    if (!bits[0]) begin
      return bits[1] ? 4'b0010 : 4'b0001;
    end
    return bits[2] ? 4'b1000 : 4'b0100;
  endfunction

  // way 3 is the one left when none of ways 0 to 2 is touched
  function automatic logic [2:0] plru_touch(input logic [2:0] bits, input logic [2:0] way);
    logic [2:0] updated;
    updated = bits;
    if (way[0] || way[1]) begin
      updated[0] = 1'b1;
      updated[1] = way[0];
    end else begin
      updated[0] = 1'b0;
      updated[2] = way[2];
    end
    return updated;
  endfunction

  // fill queue intake
  // a walker offers each fill once, so a fill that finds the queue full is dropped
  assign fill_pick = rotate(fill_request, fill_after);
  assign fill_grant = fill_pick;

  pmh_clock_gate fill_after_gate (
    .clk(clk),
    .enable(rst || |fill_request),
    .test_enable(scan_en),
    .gated_clk(fill_after_clock)
  );

  always_ff @(posedge fill_after_clock) begin
    if (rst) begin
      fill_after <= '0;
    end else begin
      fill_after <= above(fill_pick);
    end
  end

  always_comb begin
    fill_vpn = '0;
    fill_in = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (fill_pick[w]) begin
        fill_vpn = fill_vpn | walker_vpn[w];
        fill_in.epoch = fill_in.epoch | walker_epoch[w];
        fill_in.level = fill_in.level | fill_level[w];
        fill_in.data.frame = fill_in.data.frame | fill_frame[w];
        fill_in.data.writable = fill_in.data.writable | fill_writable[w];
        fill_in.data.user = fill_in.data.user | fill_user[w];
        fill_in.data.no_execute = fill_in.data.no_execute | fill_no_execute[w];
      end
    end
    fill_in.set = fill_vpn[14:9];
    fill_in.tag = fill_vpn[35:15] & level_mask(fill_in.level);
  end

  assign enqueue = |fill_request && !queue_occupied[QUEUE_DEPTH-1] && !table_clear;
  assign queue_empty = !queue_occupied[0];

  // shift queue, so the head is always entry 0
  always_comb begin
    case ({enqueue, write_slot})
      2'b10: queue_occupied_next = {queue_occupied[QUEUE_DEPTH-2:0], 1'b1};
      2'b01: queue_occupied_next = {1'b0, queue_occupied[QUEUE_DEPTH-1:1]};
      default: queue_occupied_next = queue_occupied;
    endcase
  end

  pmh_clock_gate queue_gate (
    .clk(clk),
    .enable(rst || table_clear || enqueue || write_slot),
    .test_enable(scan_en),
    .gated_clk(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (rst || table_clear) begin
      queue_occupied <= '0;
    end else begin
      queue_occupied <= queue_occupied_next;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : entries
    logic  slot_free;
    fill_t held;

    if (e == 0) begin : first
      assign slot_free = !queue_occupied[0];
    end else begin : later
      assign slot_free = !queue_occupied[e] && queue_occupied[e-1];
    end

    pmh_clock_gate entry_gate (
      .clk(clk),
      .enable(write_slot || (enqueue && slot_free)),
      .test_enable(scan_en),
      .gated_clk(entry_clock[e])
    );

    if (e == QUEUE_DEPTH - 1) begin : last
      always_ff @(posedge entry_clock[e]) begin
        held <= fill_in;
      end
    end else begin : shifting
      always_ff @(posedge entry_clock[e]) begin
        if (write_slot && queue_occupied[e+1]) begin
          held <= queue[e+1];
        end else begin
          held <= fill_in;
        end
      end
    end

    assign queue[e] = held;
  end

  assign head = queue[0];

  // macro slot: the write of a fill follows its read, then lookups, then fill reads
  assign write_slot = fill_reading;

  assign lookup_pick = write_slot ? '0 : rotate(lookup_request, lookup_after);
  assign lookup_grant = lookup_pick;

  pmh_clock_gate lookup_after_gate (
    .clk(clk),
    .enable(rst || lookup_go),
    .test_enable(scan_en),
    .gated_clk(lookup_after_clock)
  );

  always_ff @(posedge lookup_after_clock) begin
    if (rst) begin
      lookup_after <= '0;
    end else begin
      lookup_after <= above(lookup_pick);
    end
  end
  assign lookup_go = |lookup_pick;
  assign fill_read_go = !write_slot && !lookup_go && !queue_empty && !table_clear;
  // a fill of an earlier epoch is dropped at its write
  assign drop = head.epoch != epoch || table_clear;
  assign write_go = write_slot && !drop;

  always_comb begin
    lookup_vpn = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (lookup_pick[w]) begin
        lookup_vpn = lookup_vpn | walker_vpn[w];
      end
    end
  end

  assign macro_ce = write_go || lookup_go || fill_read_go;
  assign macro_address = lookup_go ? lookup_vpn[14:9] : head.set;

  // macros
  pmh_sram_64x256 tag_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(macro_ce),
    .we(write_slot),
    .address(macro_address),
    .wdata(tag_wdata),
    .rdata(tag_rdata),
    .bist_active(bist_active),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_fail(tag_fail)
  );

  pmh_sram_64x256 data_ram (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ce(macro_ce),
    .we(write_slot),
    .address(macro_address),
    .wdata(data_wdata),
    .rdata(data_rdata),
    .bist_active(bist_active),
    .bist_op(bist_op),
    .bist_address(bist_address),
    .bist_fail(data_fail)
  );

  assign bist_fail = tag_fail || data_fail;
  assign bist_macro_fail = {data_fail, tag_fail};

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      fill_reading <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_go;
      fill_reading <= fill_read_go;
      response_valid <= compare_valid;
    end
  end

  pmh_clock_gate row_gate (
    .clk(clk),
    .enable(lookup_go || fill_read_go),
    .test_enable(scan_en),
    .gated_clk(row_clock)
  );

  // the valid bits and plru state of the row are taken at the read, next to the macro address
  always_ff @(posedge row_clock) begin
    compare_walker <= encode(lookup_pick);
    compare_tag <= lookup_vpn[35:15];
    row_set <= macro_address;
    row_valid <= valid[macro_address];
    row_order <= order[macro_address];
  end

  // row read in the previous cycle
  for (genvar w = 0; w < WAYS; w++) begin : ways
    assign row_tag[w] = tag_rdata[64*w +: TAG_BITS];
    assign row_level[w] = tag_rdata[64*w + TAG_BITS +: 2];
    assign row_data[w] = data_rdata[64*w +: 43];
    assign way_hit[w] = row_valid[w] && ((row_tag[w] ^ compare_tag) & level_mask(row_level[w])) == '0;
    assign fill_match[w] = row_valid[w] && row_level[w] == head.level && row_tag[w] == head.tag;
    for (genvar l = 0; l < 3; l++) begin : levels
      assign level_hit[w][l] = way_hit[w] && row_level[w] == 2'(l);
    end
    assign hit_way[w] = level_any[2] ? level_hit[w][2] : level_any[1] ? level_hit[w][1] : level_hit[w][0];
  end

  // lookup compare, the deepest level that hits wins
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      level_any[l] = level_hit[0][l] || level_hit[1][l] || level_hit[2][l] || level_hit[3][l];
    end
    hit = |level_any;
    if (level_any[2]) begin
      hit_level = 2'd2;
    end else if (level_any[1]) begin
      hit_level = 2'd1;
    end else begin
      hit_level = 2'd0;
    end
    hit_data = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way[w]) begin
        hit_data = hit_data | row_data[w];
      end
    end
  end

  pmh_clock_gate result_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    response_walker <= compare_walker;
    response_hit <= hit;
    response_level <= hit_level;
    response_frame <= hit_data.frame;
    response_writable <= hit_data.writable;
    response_user <= hit_data.user;
    response_no_execute <= hit_data.no_execute;
  end

  // fill merge
  // a fill overwrites its own entry if the set holds it, else it takes a free way or the plru victim
  always_comb begin
    fill_free = ~row_valid;
    victim = plru_victim(row_order);
    if (|fill_match) begin
      fill_way = fill_match;
    end else if (|fill_free) begin
      fill_way = fill_free & (~fill_free + 1'b1);
    end else begin
      fill_way = victim;
    end
    for (int w = 0; w < WAYS; w++) begin
      tag_wdata[64*w +: 64] = fill_way[w] ? 64'({head.level, head.tag}) : tag_rdata[64*w +: 64];
      data_wdata[64*w +: 64] = fill_way[w] ? 64'(head.data) : data_rdata[64*w +: 64];
    end
  end

  // valid bits and replacement order
  assign touch = write_go || (compare_valid && hit);
  assign touch_way = write_go ? fill_way[2:0] : hit_way[2:0];

  pmh_clock_gate table_gate (
    .clk(clk),
    .enable(rst || table_clear || compare_valid || write_slot),
    .test_enable(scan_en),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (rst || table_clear) begin
      valid <= '0;
    end else if (write_go) begin
      valid[row_set] <= row_valid | fill_way;
    end
  end

  always_ff @(posedge table_clock) begin
    if (rst) begin
      order <= '0;
    end else if (touch) begin
      order[row_set] <= plru_touch(row_order, touch_way);
    end
  end

  assign idle = queue_empty && !fill_reading;

endmodule
