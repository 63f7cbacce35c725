module apiary_sf #(
  parameter int TRACKER_ENTRIES = 16
) (
  // clock, reset and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // snoop request
  input  logic        snp_req_valid,
  input  logic [2:0]  snp_req_op,
  input  logic [11:0] snp_req_id,
  input  logic [47:0] snp_req_addr,
  output logic        snp_req_credit,

  // snoop response
  output logic        snp_rsp_valid,
  output logic [11:0] snp_rsp_id,
  output logic [1:0]  snp_rsp_status,

  // slice 0
  output logic        slc0_snp_valid,
  output logic [1:0]  slc0_snp_op,
  output logic [4:0]  slc0_snp_tag,
  output logic [47:6] slc0_snp_addr,
  input  logic        slc0_rsp_valid,
  input  logic [4:0]  slc0_rsp_tag,
  input  logic [1:0]  slc0_rsp_status,
  input  logic        slc0_evt_valid,
  input  logic [1:0]  slc0_evt_op,
  input  logic [47:6] slc0_evt_addr,
  output logic        slc0_evt_credit,

  // slice 1
  output logic        slc1_snp_valid,
  output logic [1:0]  slc1_snp_op,
  output logic [4:0]  slc1_snp_tag,
  output logic [47:6] slc1_snp_addr,
  input  logic        slc1_rsp_valid,
  input  logic [4:0]  slc1_rsp_tag,
  input  logic [1:0]  slc1_rsp_status,
  input  logic        slc1_evt_valid,
  input  logic [1:0]  slc1_evt_op,
  input  logic [47:6] slc1_evt_addr,
  output logic        slc1_evt_credit,

  // slice 2
  output logic        slc2_snp_valid,
  output logic [1:0]  slc2_snp_op,
  output logic [4:0]  slc2_snp_tag,
  output logic [47:6] slc2_snp_addr,
  input  logic        slc2_rsp_valid,
  input  logic [4:0]  slc2_rsp_tag,
  input  logic [1:0]  slc2_rsp_status,
  input  logic        slc2_evt_valid,
  input  logic [1:0]  slc2_evt_op,
  input  logic [47:6] slc2_evt_addr,
  output logic        slc2_evt_credit,

  // slice 3
  output logic        slc3_snp_valid,
  output logic [1:0]  slc3_snp_op,
  output logic [4:0]  slc3_snp_tag,
  output logic [47:6] slc3_snp_addr,
  input  logic        slc3_rsp_valid,
  input  logic [4:0]  slc3_rsp_tag,
  input  logic [1:0]  slc3_rsp_status,
  input  logic        slc3_evt_valid,
  input  logic [1:0]  slc3_evt_op,
  input  logic [47:6] slc3_evt_addr,
  output logic        slc3_evt_credit,

  // slice 4
  output logic        slc4_snp_valid,
  output logic [1:0]  slc4_snp_op,
  output logic [4:0]  slc4_snp_tag,
  output logic [47:6] slc4_snp_addr,
  input  logic        slc4_rsp_valid,
  input  logic [4:0]  slc4_rsp_tag,
  input  logic [1:0]  slc4_rsp_status,
  input  logic        slc4_evt_valid,
  input  logic [1:0]  slc4_evt_op,
  input  logic [47:6] slc4_evt_addr,
  output logic        slc4_evt_credit,

  // slice 5
  output logic        slc5_snp_valid,
  output logic [1:0]  slc5_snp_op,
  output logic [4:0]  slc5_snp_tag,
  output logic [47:6] slc5_snp_addr,
  input  logic        slc5_rsp_valid,
  input  logic [4:0]  slc5_rsp_tag,
  input  logic [1:0]  slc5_rsp_status,
  input  logic        slc5_evt_valid,
  input  logic [1:0]  slc5_evt_op,
  input  logic [47:6] slc5_evt_addr,
  output logic        slc5_evt_credit,

  // slice 6
  output logic        slc6_snp_valid,
  output logic [1:0]  slc6_snp_op,
  output logic [4:0]  slc6_snp_tag,
  output logic [47:6] slc6_snp_addr,
  input  logic        slc6_rsp_valid,
  input  logic [4:0]  slc6_rsp_tag,
  input  logic [1:0]  slc6_rsp_status,
  input  logic        slc6_evt_valid,
  input  logic [1:0]  slc6_evt_op,
  input  logic [47:6] slc6_evt_addr,
  output logic        slc6_evt_credit,

  // slice 7
  output logic        slc7_snp_valid,
  output logic [1:0]  slc7_snp_op,
  output logic [4:0]  slc7_snp_tag,
  output logic [47:6] slc7_snp_addr,
  input  logic        slc7_rsp_valid,
  input  logic [4:0]  slc7_rsp_tag,
  input  logic [1:0]  slc7_rsp_status,
  input  logic        slc7_evt_valid,
  input  logic [1:0]  slc7_evt_op,
  input  logic [47:6] slc7_evt_addr,
  output logic        slc7_evt_credit
);

  // reset
  logic reset_n;

  sf_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (reset_n)
  );

  // Each unit has its own reset register next to it. They are kept, because
  // synthesis would otherwise merge these equal registers into one.
  logic reset_clear;
  logic reset_ingress;
  logic reset_pipe;
  logic reset_exclusion;
  logic reset_tracker;
  logic reset_response;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_clear <= ~reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_ingress <= ~reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_pipe <= ~reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_exclusion <= ~reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_tracker <= ~reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reset_response <= ~reset_n;
  end

  // Scan chains are stitched in layout.
  assign scan_out = 16'd0;

  // macro clearing
  logic       clearing;
  logic       active;
  logic [7:0] clear_address;
  logic       credit_start;

  sf_clear u_clear (
    .clk           (clk),
    .reset         (reset_clear),
    .clearing      (clearing),
    .clear_address (clear_address),
    .credit_start  (credit_start)
  );

  assign active = ~clearing;

  // slice ports
  logic [7:0]       evt_valid;
  logic [7:0][1:0]  evt_op;
  logic [7:0][47:6] evt_addr;
  logic [7:0]       evt_credit;
  logic [7:0]       rsp_valid;
  logic [7:0][4:0]  rsp_tag;
  logic [7:0][1:0]  rsp_status;
  logic [7:0]       snoop_valid;
  logic [7:0][1:0]  snoop_op;
  logic [7:0][4:0]  snoop_tag;
  logic [7:0][47:6] snoop_addr;

  assign evt_valid = {slc7_evt_valid, slc6_evt_valid, slc5_evt_valid, slc4_evt_valid, slc3_evt_valid, slc2_evt_valid, slc1_evt_valid, slc0_evt_valid};
  assign evt_op = {slc7_evt_op, slc6_evt_op, slc5_evt_op, slc4_evt_op, slc3_evt_op, slc2_evt_op, slc1_evt_op, slc0_evt_op};
  assign evt_addr = {slc7_evt_addr, slc6_evt_addr, slc5_evt_addr, slc4_evt_addr, slc3_evt_addr, slc2_evt_addr, slc1_evt_addr, slc0_evt_addr};
  assign rsp_valid = {slc7_rsp_valid, slc6_rsp_valid, slc5_rsp_valid, slc4_rsp_valid, slc3_rsp_valid, slc2_rsp_valid, slc1_rsp_valid, slc0_rsp_valid};
  assign rsp_tag = {slc7_rsp_tag, slc6_rsp_tag, slc5_rsp_tag, slc4_rsp_tag, slc3_rsp_tag, slc2_rsp_tag, slc1_rsp_tag, slc0_rsp_tag};
  assign rsp_status = {slc7_rsp_status, slc6_rsp_status, slc5_rsp_status, slc4_rsp_status, slc3_rsp_status, slc2_rsp_status, slc1_rsp_status, slc0_rsp_status};
  assign {slc7_evt_credit, slc6_evt_credit, slc5_evt_credit, slc4_evt_credit, slc3_evt_credit, slc2_evt_credit, slc1_evt_credit, slc0_evt_credit} = evt_credit;
  assign {slc7_snp_valid, slc6_snp_valid, slc5_snp_valid, slc4_snp_valid, slc3_snp_valid, slc2_snp_valid, slc1_snp_valid, slc0_snp_valid} = snoop_valid;
  assign {slc7_snp_op, slc6_snp_op, slc5_snp_op, slc4_snp_op, slc3_snp_op, slc2_snp_op, slc1_snp_op, slc0_snp_op} = snoop_op;
  assign {slc7_snp_tag, slc6_snp_tag, slc5_snp_tag, slc4_snp_tag, slc3_snp_tag, slc2_snp_tag, slc1_snp_tag, slc0_snp_tag} = snoop_tag;
  assign {slc7_snp_addr, slc6_snp_addr, slc5_snp_addr, slc4_snp_addr, slc3_snp_addr, slc2_snp_addr, slc1_snp_addr, slc0_snp_addr} = snoop_addr;

  // issue stage
  logic        issue;
  logic        issue_read;
  logic        issue_lookup;
  logic [2:0]  issue_op;
  logic [11:0] issue_id;
  logic [47:6] issue_line;
  logic [1:0]  displace_presence;
  logic [1:0]  displace_exclusion;
  logic [7:0]  slice_busy_0;
  logic [7:0]  slice_busy_1;
  logic [1:0]  presence_busy;
  logic [1:0]  exclusion_busy;
  logic [5:0]  free_units;
  logic [1:0]  all_inflight;
  logic [1:0]  forward_inflight;
  logic [2:0]  answer_count;

  assign presence_busy = {|slice_busy_1, |slice_busy_0};

  sf_ingress u_ingress (
    .clk                (clk),
    .reset              (reset_ingress),
    .scan_en            (scan_en),
    .active             (active),
    .credit_start       (credit_start),
    .snp_req_valid      (snp_req_valid),
    .snp_req_op         (snp_req_op),
    .snp_req_id         (snp_req_id),
    .snp_req_addr       (snp_req_addr),
    .snp_req_credit     (snp_req_credit),
    .presence_busy      (presence_busy),
    .exclusion_busy     (exclusion_busy),
    .free_units         (free_units),
    .forward_inflight   (forward_inflight),
    .all_inflight       (all_inflight),
    .answer_count       (answer_count),
    .issue              (issue),
    .issue_read         (issue_read),
    .issue_lookup       (issue_lookup),
    .issue_op           (issue_op),
    .issue_id           (issue_id),
    .issue_line         (issue_line),
    .displace_presence  (displace_presence),
    .displace_exclusion (displace_exclusion)
  );

  // S2 to S4
  logic [47:7]      lookup_line;
  logic [17:0]      s2_page_tag;
  logic [25:6]      window_line;
  logic [7:0]       present;
  logic [7:0]       page_match;
  logic [7:0]       line_match;
  logic [7:0]       channel_fill;
  logic [7:0][19:0] channel_line;
  logic             exclusion_hit;
  logic [3:0]       exclusion_ways;
  logic             answer_valid;
  logic [11:0]      answer_id;
  logic [1:0]       answer_status;
  logic             forward;
  logic [47:6]      forward_line;
  logic [11:0]      forward_id;
  logic [1:0]       forward_op;
  logic [7:0]       forward_target;
  logic             forward_kill;
  logic [3:0]       forward_ways;

  // partial page tag, PA[47:39] folded onto PA[38:21]
  assign s2_page_tag = lookup_line[38:21] ^ {9'd0, lookup_line[47:39]};

  sf_snoop_pipe u_snoop_pipe (
    .clk              (clk),
    .reset            (reset_pipe),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_lookup     (issue_lookup),
    .issue_op         (issue_op),
    .issue_id         (issue_id),
    .issue_line       (issue_line),
    .lookup_line      (lookup_line),
    .present          (present),
    .page_match       (page_match),
    .line_match       (line_match),
    .exclusion_hit    (exclusion_hit),
    .exclusion_ways   (exclusion_ways),
    .channel_fill     (channel_fill),
    .channel_line     (channel_line),
    .window_line      (window_line),
    .answer_valid     (answer_valid),
    .answer_id        (answer_id),
    .answer_status    (answer_status),
    .forward          (forward),
    .forward_line     (forward_line),
    .forward_id       (forward_id),
    .forward_op       (forward_op),
    .forward_target   (forward_target),
    .forward_kill     (forward_kill),
    .forward_ways     (forward_ways),
    .all_inflight     (all_inflight),
    .forward_inflight (forward_inflight)
  );

  // slices
  logic [7:0]       invalidate_request;
  logic [7:0][47:6] invalidate_line;
  logic [7:0]       invalidate_grant;
  logic [7:0]       invalidate_done;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic         reset_events;
    logic         reset_presence;
    logic [2:0]   update_index;
    logic         update_valid;
    logic         update_skip;
    logic         update_fill;
    logic [47:12] update_page;
    logic         written;
    logic [2:0]   written_index;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_events <= ~reset_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      reset_presence <= ~reset_n;
    end

    sf_event_queue u_events (
      .clk                (clk),
      .reset              (reset_events),
      .scan_en            (scan_en),
      .active             (active),
      .credit_start       (credit_start),
      .evt_valid          (evt_valid[s]),
      .evt_op             (evt_op[s]),
      .evt_addr           (evt_addr[s]),
      .evt_credit         (evt_credit[s]),
      .channel_fill       (channel_fill[s]),
      .channel_line       (channel_line[s]),
      .update_index       (update_index),
      .update_valid       (update_valid),
      .update_skip        (update_skip),
      .update_fill        (update_fill),
      .update_page        (update_page),
      .presence_written   (written),
      .presence_index     (written_index),
      .invalidate_request (invalidate_request[s]),
      .invalidate_line    (invalidate_line[s]),
      .invalidate_grant   (invalidate_grant[s]),
      .invalidate_done    (invalidate_done[s]),
      .window_line        (window_line),
      .page_match         (page_match[s]),
      .line_match         (line_match[s])
    );

    sf_presence u_presence (
      .clk           (clk),
      .reset         (reset_presence),
      .scan_en       (scan_en),
      .clearing      (clearing),
      .clear_address (clear_address),
      .snoop_read    (issue_read),
      .snoop_page    (issue_line[20:12]),
      .snoop_tag     (s2_page_tag),
      .present       (present[s]),
      .displace      (displace_presence),
      .busy          ({slice_busy_1[s], slice_busy_0[s]}),
      .update_index  (update_index),
      .update_valid  (update_valid),
      .update_skip   (update_skip),
      .update_fill   (update_fill),
      .update_page   (update_page),
      .written       (written),
      .written_index (written_index)
    );
  end

  // exclusion cache
  logic        allocate;
  logic [47:6] allocate_line;
  logic [3:0]  allocate_ways;

  sf_exclusion u_exclusion (
    .clk           (clk),
    .reset         (reset_exclusion),
    .scan_en       (scan_en),
    .clearing      (clearing),
    .clear_address (clear_address),
    .snoop_read    (issue_read),
    .snoop_index   (issue_line[14:6]),
    .snoop_line    (lookup_line),
    .hit           (exclusion_hit),
    .ways_valid    (exclusion_ways),
    .displace      (displace_exclusion),
    .busy          (exclusion_busy),
    .request       (invalidate_request),
    .request_line  (invalidate_line),
    .grant         (invalidate_grant),
    .done          (invalidate_done),
    .allocate      (allocate),
    .allocate_line (allocate_line),
    .allocate_ways (allocate_ways)
  );

  // tracker
  logic        completion_valid;
  logic [11:0] completion_id;
  logic [1:0]  completion_status;
  logic        completion_taken;

  sf_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (clk),
    .reset             (reset_tracker),
    .scan_en           (scan_en),
    .active            (active),
    .forward           (forward),
    .forward_line      (forward_line),
    .forward_id        (forward_id),
    .forward_op        (forward_op),
    .forward_target    (forward_target),
    .forward_kill      (forward_kill),
    .forward_ways      (forward_ways),
    .channel_fill      (channel_fill),
    .channel_line      (channel_line),
    .snoop_valid       (snoop_valid),
    .snoop_op          (snoop_op),
    .snoop_tag         (snoop_tag),
    .snoop_addr        (snoop_addr),
    .rsp_valid         (rsp_valid),
    .rsp_tag           (rsp_tag),
    .rsp_status        (rsp_status),
    .free_units        (free_units),
    .completion_valid  (completion_valid),
    .completion_id     (completion_id),
    .completion_status (completion_status),
    .completion_taken  (completion_taken),
    .allocate          (allocate),
    .allocate_line     (allocate_line),
    .allocate_ways     (allocate_ways)
  );

  // responses
  sf_response u_response (
    .clk               (clk),
    .reset             (reset_response),
    .answer_valid      (answer_valid),
    .answer_id         (answer_id),
    .answer_status     (answer_status),
    .completion_valid  (completion_valid),
    .completion_id     (completion_id),
    .completion_status (completion_status),
    .completion_taken  (completion_taken),
    .answer_count      (answer_count),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_id        (snp_rsp_id),
    .snp_rsp_status    (snp_rsp_status)
  );

endmodule
