// Snoop stages S2 to S4: the merge of the presence and exclusion results with
// the pending window in S3, and the answer-or-forward decision in S4
module sf_snoop_pipe (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             issue,
  input  logic             issue_lookup,
  input  logic [2:0]       issue_op,
  input  logic [11:0]      issue_id,
  input  logic [47:6]      issue_line,

  output logic [47:7]      lookup_line,

  input  logic [7:0]       present,
  input  logic [7:0]       page_match,
  input  logic [7:0]       line_match,
  input  logic             exclusion_hit,
  input  logic [3:0]       exclusion_ways,
  input  logic [7:0]       channel_fill,
  input  logic [7:0][19:0] channel_line,
  output logic [25:6]      window_line,

  output logic             answer_valid,
  output logic [11:0]      answer_id,
  output logic [1:0]       answer_status,

  output logic             forward,
  output logic [47:6]      forward_line,
  output logic [11:0]      forward_id,
  output logic [1:0]       forward_op,
  output logic [7:0]       forward_target,
  output logic             forward_kill,
  output logic [3:0]       forward_ways,

  output logic [1:0]       all_inflight,
  output logic [1:0]       forward_inflight
);

  // S2
  logic        s2_valid;
  logic        s2_lookup;
  logic        s2_error;
  logic [1:0]  s2_op;
  logic [11:0] s2_id;
  logic [47:6] s2_line;

  // The issue decision settles late in S1, too late for a clock-gate enable,
  // so the S2 data registers load every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
    end else begin
      s2_valid <= issue;
      s2_lookup <= issue_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s2_error <= issue_op[2] & (issue_op[1] | issue_op[0]);
    s2_op <= issue_op[1:0];
    s2_id <= issue_id;
    s2_line <= issue_line;
  end

  // S3
  logic        s3_valid;
  logic        s3_lookup;
  logic        s3_error;
  logic [1:0]  s3_op;
  logic [11:0] s3_id;
  logic [47:6] s3_line;
  logic        s3_clk;

  sf_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_lookup <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_lookup <= s2_lookup;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_error <= s2_error;
    s3_op <= s2_op;
    s3_id <= s2_id;
    s3_line <= s2_line;
  end

  assign lookup_line = s2_line[47:7];
  assign window_line = s3_line[25:6];

  // merge
  // A fill in the window or on a fill channel kills an exclusion hit of the
  // same line and later stops its allocation.
  logic [7:0] channel_hit;
  logic       kill;
  logic [7:0] target;
  logic       excluded;
  logic       s3_forward;

  for (genvar i = 0; i < 8; i++) begin : g_channel
    assign channel_hit[i] = channel_fill[i] & (channel_line[i] == s3_line[25:6]);
  end

  assign kill = (|line_match) | (|channel_hit);
  assign target = present | page_match;
  assign excluded = exclusion_hit & ~kill;

  // An out-of-range snoop may have read the macros in S1, so present and
  // exclusion_hit count only with s3_lookup.
  assign s3_forward = s3_lookup & ~excluded & (target != 8'd0);

  // S4
  logic        s4_valid;
  logic        s4_error;
  logic        s4_clk;

  sf_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      forward <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      forward <= s3_valid & s3_forward;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_error <= s3_error;
    forward_op <= s3_op;
    forward_id <= s3_id;
    forward_line <= s3_line;
    forward_target <= target;
    forward_kill <= kill;
    forward_ways <= exclusion_ways;
  end

  assign answer_valid = s4_valid & ~forward;
  assign answer_id = forward_id;
  assign answer_status = s4_error ? 2'b11 : 2'b00;

  // snoops in S2 to S4, for the issue check
  assign all_inflight = 2'(s2_valid) + 2'(s3_valid) + 2'(s4_valid);
  assign forward_inflight = 2'(s2_lookup) + 2'(s3_lookup) + 2'(forward);

endmodule
