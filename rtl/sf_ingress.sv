// Snoop request port and issue stage (S1). A request at the pins is loaded
// into the head register when nothing waits ahead of it, otherwise into a
// 7-entry queue behind the head, so the head and the queue hold one request
// per credit. The head is held while an update owns one of its banks, while
// the tracker and forward queue cannot cover it, or while the answer queue has
// no slot. Once it has waited two cycles on bank reservations alone, it takes
// its banks from the updates when it issues.
module sf_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        active,
  input  logic        credit_start,

  input  logic        snp_req_valid,
  input  logic [2:0]  snp_req_op,
  input  logic [11:0] snp_req_id,
  input  logic [47:0] snp_req_addr,
  output logic        snp_req_credit,

  input  logic [1:0]  presence_busy,
  input  logic [1:0]  exclusion_busy,
  input  logic [5:0]  free_units,
  input  logic [1:0]  forward_inflight,
  input  logic [1:0]  all_inflight,
  input  logic [2:0]  answer_count,

  output logic        issue,
  output logic        issue_read,
  output logic        issue_lookup,
  output logic [2:0]  issue_op,
  output logic [11:0] issue_id,
  output logic [47:6] issue_line,
  output logic [1:0]  displace_presence,
  output logic [1:0]  displace_exclusion
);

  logic arrive;

  assign arrive = snp_req_valid & active;

  // queue behind the head
  // The arriving request is written into the tail slot whenever it is valid.
  // The tail only moves on when the request does not go to the head register.
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  entry_op   [7];
  logic [11:0] entry_id   [7];
  logic [47:0] entry_addr [7];

  for (genvar k = 0; k < 7; k++) begin : g_entry
    logic        entry_clk;
    logic [2:0]  op;
    logic [11:0] id;
    logic [47:0] addr;

    sf_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive & (queue_tail == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      op <= snp_req_op;
      id <= snp_req_id;
      addr <= snp_req_addr;
    end

    assign entry_op[k] = op;
    assign entry_id[k] = id;
    assign entry_addr[k] = addr;
  end

  // head register
  // The head is a register of its own, not a queue slot, so that S1 starts
  // at flops instead of behind a pointer-selected mux. It doubles as the pin
  // register when the queue is empty.
  logic        queue_empty;
  logic        head_load;
  logic        head_clk;
  logic        head_valid;
  logic [2:0]  head_op;
  logic [11:0] head_id;
  logic [47:0] head_addr;
  logic [47:0] next_addr;
  logic [47:12] range_page;

  assign queue_empty = queue_count == 3'd0;
  assign head_load = issue | ~head_valid;

  sf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (issue | (~head_valid & snp_req_valid)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  assign next_addr = queue_empty ? snp_req_addr : entry_addr[queue_head];

  (* keep *)
  always_ff @(posedge head_clk) begin
    head_op <= queue_empty ? snp_req_op : entry_op[queue_head];
    head_id <= queue_empty ? snp_req_id : entry_id[queue_head];
    head_addr <= next_addr;
  end

  // The range compare reads its own copy of the page number, placed beside
  // the range table. The main copy also drives the macro row addresses across
  // the block, and on a shared net the compare started behind a long buffered
  // wire. Both copies are kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge head_clk) begin
    range_page <= next_addr[47:12];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= arrive | ~queue_empty;
    end
  end

  assign issue_op = head_op;
  assign issue_id = head_id;
  assign issue_line = head_addr[47:6];

  // range table and configuration writes
  // A configuration write needs neither banks nor tracker, so its write
  // enable is known before the range compare of a snoop settles.
  logic config_write;
  logic range_hit;
  logic answer_ok;

  assign config_write = head_valid & (head_op == 3'b100) & ~head_addr[5] & answer_ok;

  sf_range_table u_range_table (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .write   (config_write),
    .index   (head_addr[4:0]),
    .value   (head_addr[47:12]),
    .page    (range_page),
    .hit     (range_hit)
  );

  // issue checks
  // At most 3 snoops are in S2 to S4 and the answer queue holds at most 4,
  // so both checks reduce to 2-bit arithmetic on the low bits.
  logic       in_range;
  logic       bank_busy;
  logic       tracker_ok;
  logic       lookup_ok;
  logic       issue_ready;
  logic [1:0] wait_count;
  logic       aged;
  logic       aged_issue;

  assign bank_busy = presence_busy[head_addr[12]] | exclusion_busy[head_addr[6]];
  assign tracker_ok = (free_units[5:2] != 4'd0) | (free_units[1:0] > forward_inflight);
  assign answer_ok = ~answer_count[2] & (3'(answer_count[1:0]) + 3'(all_inflight) < 3'd4);
  assign aged = wait_count == 2'd2;
  assign lookup_ok = tracker_ok & (aged | ~bank_busy);
  assign issue_ready = head_valid & answer_ok;

  // issue
  // Every term but the range hit settles early, so the hit enters only the
  // last gate of each output. The macro enables take issue_read, which leaves
  // the hit out. An out-of-range snoop whose banks are free therefore reads
  // the macros, and S3 ignores the result because the snoop has no lookup.
  assign in_range = ~head_op[2] & range_hit;
  assign issue = issue_ready & (head_op[2] | lookup_ok | ~range_hit);
  assign issue_read = issue_ready & ~head_op[2] & lookup_ok;
  assign issue_lookup = issue_read & range_hit;

  // An aged head is always an in-range snoop, so its displacement does not
  // wait for the range compare.
  assign aged_issue = aged & issue_ready & tracker_ok;
  assign displace_presence = {aged_issue & head_addr[12], aged_issue & ~head_addr[12]};
  assign displace_exclusion = {aged_issue & head_addr[6], aged_issue & ~head_addr[6]};

  always_ff @(posedge clk) begin
    if (reset | issue) begin
      wait_count <= 2'd0;
    end else if (issue_ready & in_range & tracker_ok & bank_busy & ~aged) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // queue pointers
  logic push;
  logic pop;

  assign push = arrive & ~(head_load & queue_empty);
  assign pop = issue & ~queue_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (pop) begin
        queue_head <= (queue_head == 3'd6) ? 3'd0 : queue_head + 3'd1;
      end
      if (push) begin
        queue_tail <= (queue_tail == 3'd6) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // credits, one back per issued request
  logic [3:0] credits_owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 4'd0;
      snp_req_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (credit_start ? 4'd8 : 4'd0) + 4'(issue) - 4'(credits_owed != 4'd0);
      snp_req_credit <= credits_owed != 4'd0;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(aged && head_valid && !in_range));
      assert (!(issue_read && !issue));
      assert (!(push && !pop && queue_count == 3'd7));
      assert (head_valid || queue_empty);
    end
  end

endmodule
