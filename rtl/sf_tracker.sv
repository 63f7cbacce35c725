// Outstanding forwarded snoops. A snoop from S4, or from the forward queue
// ahead of it, takes the lowest free entry and is driven to its target slices
// with the entry index as tag. Slice answers clear the pending bits and are
// merged by maximum; a finished entry moves to the completion register in
// round-robin order. Every entry watches the fill channels until then, and an
// all-miss answer without a kill allocates the line in the exclusion cache.
module sf_tracker #(
  parameter int ENTRIES = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             active,

  input  logic             forward,
  input  logic [47:6]      forward_line,
  input  logic [11:0]      forward_id,
  input  logic [1:0]       forward_op,
  input  logic [7:0]       forward_target,
  input  logic             forward_kill,
  input  logic [3:0]       forward_ways,

  input  logic [7:0]       channel_fill,
  input  logic [7:0][19:0] channel_line,

  output logic [7:0]       snoop_valid,
  output logic [7:0][1:0]  snoop_op,
  output logic [7:0][4:0]  snoop_tag,
  output logic [7:0][47:6] snoop_addr,

  input  logic [7:0]       rsp_valid,
  input  logic [7:0][4:0]  rsp_tag,
  input  logic [7:0][1:0]  rsp_status,

  output logic [5:0]       free_units,

  output logic             completion_valid,
  output logic [11:0]      completion_id,
  output logic [1:0]       completion_status,
  input  logic             completion_taken,

  output logic             allocate,
  output logic [47:6]      allocate_line,
  output logic [3:0]       allocate_ways
);

  // slice response registers
  logic [7:0]      response_valid;
  logic [7:0][4:0] response_tag;
  logic [7:0][1:0] response_status;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 8'd0;
    end else begin
      response_valid <= rsp_valid & {8{active}};
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= rsp_tag;
    response_status <= rsp_status;
  end

  logic [7:0][ENTRIES-1:0] response_entry;

  for (genvar i = 0; i < 8; i++) begin : g_decode
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
      assign response_entry[i][k] = response_valid[i] & (response_tag[i] == 5'(k));
    end
  end

  // forward queue
  logic        queue_valid;
  logic [2:0]  queue_count;
  logic [47:6] queue_line;
  logic [11:0] queue_id;
  logic [1:0]  queue_op;
  logic [7:0]  queue_target;
  logic [3:0]  queue_ways;
  logic        queue_kill;
  logic        queue_push;
  logic        queue_pop;
  logic [7:0]  forward_channel_hit;
  logic        forward_kill_now;

  for (genvar i = 0; i < 8; i++) begin : g_forward_watch
    assign forward_channel_hit[i] = channel_fill[i] & (channel_line[i][13:0] == forward_line[19:6]);
  end

  assign forward_kill_now = forward_kill | (|forward_channel_hit);

  sf_forward_queue u_forward_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (queue_push),
    .pop          (queue_pop),
    .push_line    (forward_line),
    .push_id      (forward_id),
    .push_op      (forward_op),
    .push_target  (forward_target),
    .push_ways    (forward_ways),
    .push_kill    (forward_kill_now),
    .channel_fill (channel_fill),
    .channel_line (channel_line),
    .head_valid   (queue_valid),
    .count        (queue_count),
    .head_line    (queue_line),
    .head_id      (queue_id),
    .head_op      (queue_op),
    .head_target  (queue_target),
    .head_ways    (queue_ways),
    .head_kill    (queue_kill)
  );

  // allocation source, the queue first
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] free_onehot;
  logic [4:0]         free_index;
  logic               free_any;
  logic               take;
  logic [47:6]        source_line;
  logic [11:0]        source_id;
  logic [1:0]         source_op;
  logic [7:0]         source_target;
  logic [3:0]         source_ways;
  logic               source_kill;
  logic [5:0]         free_count;

  always_comb begin
    logic seen;
    seen = 1'b0;
    free_index = 5'd0;
    for (int k = 0; k < ENTRIES; k++) begin
      free_onehot[k] = ~valid[k] & ~seen;
      seen = seen | ~valid[k];
    end
    for (int k = 0; k < ENTRIES; k++) begin
      free_index = free_index | (free_onehot[k] ? 5'(k) : 5'd0);
    end
  end

  assign free_any = free_count != 6'd0;
  assign take = (queue_valid | forward) & free_any;
  assign queue_push = forward & (queue_valid | ~free_any);
  assign queue_pop = queue_valid & free_any;
  assign source_line = queue_valid ? queue_line : forward_line;
  assign source_id = queue_valid ? queue_id : forward_id;
  assign source_op = queue_valid ? queue_op : forward_op;
  assign source_target = queue_valid ? queue_target : forward_target;
  assign source_ways = queue_valid ? queue_ways : forward_ways;
  assign source_kill = queue_valid ? queue_kill : forward_kill_now;

  // slice snoop registers
  // Each slice loads only when it is a target, so the eight address
  // registers stay separate flops beside their own pins.
  for (genvar i = 0; i < 8; i++) begin : g_slice_out
    logic load;
    logic out_clk;

    assign load = take & source_target[i];

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        snoop_valid[i] <= 1'b0;
      end else begin
        snoop_valid[i] <= load;
      end
    end

    logic [1:0]  op;
    logic [4:0]  tag;
    logic [47:6] addr;

    always_ff @(posedge out_clk) begin
      op <= source_op;
      tag <= free_index;
      addr <= source_line;
    end

    assign snoop_op[i] = op;
    assign snoop_tag[i] = tag;
    assign snoop_addr[i] = addr;
  end

  // entries
  logic [ENTRIES-1:0]        done;
  logic [ENTRIES-1:0]        select_onehot;
  logic [ENTRIES-1:0]        later;
  logic [ENTRIES-1:0]        kill_now;
  logic                      select;
  logic                      ready;
  logic [47:6]               entry_line   [ENTRIES];
  logic [11:0]               entry_id     [ENTRIES];
  logic [3:0]                entry_ways   [ENTRIES];
  logic [1:0]                entry_status [ENTRIES];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [47:6] line;
    logic [11:0] id;
    logic [3:0]  ways;
    logic [7:0]  pending;
    logic [1:0]  status;
    logic        kill;
    logic [7:0]  answered;
    logic [7:0]  high;
    logic [7:0]  low;
    logic        merged_high;
    logic        merged_low;
    logic [7:0]  channel_hit;

    assign load = take & free_onehot[k];

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= source_line;
      id <= source_id;
      ways <= source_ways;
    end

    assign entry_line[k] = line;
    assign entry_id[k] = id;
    assign entry_ways[k] = ways;
    assign entry_status[k] = status;

    // An answer reaches the entry one cycle after the pins, so one at the
    // pins in the cycle of the forward or the cycle before would meet the new
    // pending bits. Answers are held off for the entry's first two cycles.
    logic [1:0] age;

    always_ff @(posedge clk) begin
      if (load) begin
        age <= 2'b00;
      end else begin
        age <= {age[0], 1'b1};
      end
    end

    // answers for this entry; a tag with nothing pending is ignored
    for (genvar i = 0; i < 8; i++) begin : g_answer
      assign answered[i] = response_entry[i][k] & pending[i] & age[1];
      assign high[i] = answered[i] & response_status[i][1];
      assign low[i] = answered[i] & response_status[i][0];
    end

    // maximum of 2-bit statuses: the high bit is any high bit, the low bit
    // comes only from the values that share the winning high bit
    assign merged_high = status[1] | (|high);
    assign merged_low = merged_high ? ((status[1] & status[0]) | (|(high & low))) : (status[0] | (|low));

    // fill watch
    for (genvar i = 0; i < 8; i++) begin : g_channel
      assign channel_hit[i] = channel_fill[i] & (channel_line[i][13:0] == line[19:6]);
    end

    assign kill_now[k] = kill | (|channel_hit);
    assign done[k] = valid[k] & (pending == 8'd0);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[k] <= 1'b0;
      end else if (load) begin
        valid[k] <= 1'b1;
      end else if (select_onehot[k]) begin
        valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        pending <= source_target;
        status <= 2'b00;
        kill <= source_kill;
      end else begin
        pending <= pending & ~answered;
        status <= {merged_high, merged_low};
        kill <= kill_now[k];
      end
    end
  end

  // completion select, round robin from the entry after the last one taken
  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] candidates;

  assign ready = ~completion_valid | completion_taken;
  assign upper = done & later;
  assign candidates = (|upper) ? upper : done;
  assign select = ready & (|done);

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      select_onehot[k] = select & candidates[k] & ~seen;
      seen = seen | candidates[k];
    end
  end

  logic [ENTRIES-1:0] later_next;

  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      later_next[k] = passed;
      passed = passed | select_onehot[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      later <= '0;
    end else if (select) begin
      later <= later_next;
    end
  end

  // completion register
  logic [47:6] selected_line;
  logic [11:0] selected_id;
  logic [3:0]  selected_ways;
  logic [1:0]  selected_status;
  logic        selected_kill;
  logic        allocation_pending;
  logic [7:0]  completion_channel_hit;

  always_comb begin
    selected_line = '0;
    selected_id = '0;
    selected_ways = '0;
    selected_status = '0;
    selected_kill = 1'b0;
    for (int k = 0; k < ENTRIES; k++) begin
      selected_line = selected_line | (select_onehot[k] ? entry_line[k] : 42'd0);
      selected_id = selected_id | (select_onehot[k] ? entry_id[k] : 12'd0);
      selected_ways = selected_ways | (select_onehot[k] ? entry_ways[k] : 4'd0);
      selected_status = selected_status | (select_onehot[k] ? entry_status[k] : 2'd0);
      selected_kill = selected_kill | (select_onehot[k] & kill_now[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_valid <= 1'b0;
      allocation_pending <= 1'b0;
    end else begin
      completion_valid <= select | (completion_valid & ~completion_taken);
      allocation_pending <= select & (selected_status == 2'b00) & ~selected_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      completion_id <= selected_id;
      completion_status <= selected_status;
      allocate_line <= selected_line;
      allocate_ways <= selected_ways;
    end
  end

  // last compare against the fill channels, in the allocation cycle
  for (genvar i = 0; i < 8; i++) begin : g_completion_watch
    assign completion_channel_hit[i] = channel_fill[i] & (channel_line[i][13:0] == allocate_line[19:6]);
  end

  assign allocate = allocation_pending & ~(|completion_channel_hit);

  // free entries and queue slots for the issue check
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 6'(ENTRIES);
    end else begin
      free_count <= free_count - 6'(take) + 6'(select);
    end
  end

  assign free_units = free_count + 6'd4 - 6'(queue_count);

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(take && source_target == 8'd0));
      assert (!(free_any && (&valid)));
    end
  end

endmodule
