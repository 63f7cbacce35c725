`timescale 1ns/1ps

// Apiary-SF top-level testbench
module apiary_sf_tb;

  import sf_ref_model::*;

  localparam logic [1:0] MISS = 2'b00;
  localparam logic [1:0] CLEAN = 2'b01;
  localparam logic [1:0] DIRTY = 2'b10;
  localparam logic [1:0] ERROR = 2'b11;
  localparam logic [2:0] OP_CONFIG = 3'b100;

  localparam int CREDITS = 8;
  localparam int EVENT_CREDIT_BOUND = 270;
  localparam int LATENCY = 5;
  localparam int TAGS = 32;
  localparam int SCREEN_WINDOW = 2000;

  // bank reservations hold the head at most this long
  localparam int HEAD_WAIT_BOUND = 2;

  localparam int KIND_SNOOP = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_RESERVED = 2;

  // slice line states
  localparam byte ST_READ = 1;
  localparam byte ST_CLEAN = 2;
  localparam byte ST_DIRTY = 3;
  localparam byte ST_WRITE_BACK = 4;
  localparam byte ST_WRITTEN_BACK = 5;
  localparam byte ST_DROP = 6;

  // clock and reset
  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design under test
  logic        snp_req_valid = 1'b0;
  logic [2:0]  snp_req_op = '0;
  logic [11:0] snp_req_id = '0;
  logic [47:0] snp_req_addr = '0;
  logic        snp_req_credit;
  logic        snp_rsp_valid;
  logic [11:0] snp_rsp_id;
  logic [1:0]  snp_rsp_status;
  logic [15:0] scan_out;

  logic        slc_snp_valid [8];
  logic [1:0]  slc_snp_op [8];
  logic [4:0]  slc_snp_tag [8];
  logic [47:6] slc_snp_addr [8];
  logic        slc_rsp_valid [8];
  logic [4:0]  slc_rsp_tag [8];
  logic [1:0]  slc_rsp_status [8];
  logic        slc_evt_valid [8];
  logic [1:0]  slc_evt_op [8];
  logic [47:6] slc_evt_addr [8];
  logic        slc_evt_credit [8];

  initial begin
    for (int s = 0; s < 8; s++) begin
      slc_rsp_valid[s] = 1'b0;
      slc_rsp_tag[s] = '0;
      slc_rsp_status[s] = '0;
      slc_evt_valid[s] = 1'b0;
      slc_evt_op[s] = '0;
      slc_evt_addr[s] = '0;
    end
  end

  apiary_sf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .snp_req_valid   (snp_req_valid),
    .snp_req_op      (snp_req_op),
    .snp_req_id      (snp_req_id),
    .snp_req_addr    (snp_req_addr),
    .snp_req_credit  (snp_req_credit),
    .snp_rsp_valid   (snp_rsp_valid),
    .snp_rsp_id      (snp_rsp_id),
    .snp_rsp_status  (snp_rsp_status),
    .slc0_snp_valid  (slc_snp_valid[0]),
    .slc0_snp_op     (slc_snp_op[0]),
    .slc0_snp_tag    (slc_snp_tag[0]),
    .slc0_snp_addr   (slc_snp_addr[0]),
    .slc0_rsp_valid  (slc_rsp_valid[0]),
    .slc0_rsp_tag    (slc_rsp_tag[0]),
    .slc0_rsp_status (slc_rsp_status[0]),
    .slc0_evt_valid  (slc_evt_valid[0]),
    .slc0_evt_op     (slc_evt_op[0]),
    .slc0_evt_addr   (slc_evt_addr[0]),
    .slc0_evt_credit (slc_evt_credit[0]),
    .slc1_snp_valid  (slc_snp_valid[1]),
    .slc1_snp_op     (slc_snp_op[1]),
    .slc1_snp_tag    (slc_snp_tag[1]),
    .slc1_snp_addr   (slc_snp_addr[1]),
    .slc1_rsp_valid  (slc_rsp_valid[1]),
    .slc1_rsp_tag    (slc_rsp_tag[1]),
    .slc1_rsp_status (slc_rsp_status[1]),
    .slc1_evt_valid  (slc_evt_valid[1]),
    .slc1_evt_op     (slc_evt_op[1]),
    .slc1_evt_addr   (slc_evt_addr[1]),
    .slc1_evt_credit (slc_evt_credit[1]),
    .slc2_snp_valid  (slc_snp_valid[2]),
    .slc2_snp_op     (slc_snp_op[2]),
    .slc2_snp_tag    (slc_snp_tag[2]),
    .slc2_snp_addr   (slc_snp_addr[2]),
    .slc2_rsp_valid  (slc_rsp_valid[2]),
    .slc2_rsp_tag    (slc_rsp_tag[2]),
    .slc2_rsp_status (slc_rsp_status[2]),
    .slc2_evt_valid  (slc_evt_valid[2]),
    .slc2_evt_op     (slc_evt_op[2]),
    .slc2_evt_addr   (slc_evt_addr[2]),
    .slc2_evt_credit (slc_evt_credit[2]),
    .slc3_snp_valid  (slc_snp_valid[3]),
    .slc3_snp_op     (slc_snp_op[3]),
    .slc3_snp_tag    (slc_snp_tag[3]),
    .slc3_snp_addr   (slc_snp_addr[3]),
    .slc3_rsp_valid  (slc_rsp_valid[3]),
    .slc3_rsp_tag    (slc_rsp_tag[3]),
    .slc3_rsp_status (slc_rsp_status[3]),
    .slc3_evt_valid  (slc_evt_valid[3]),
    .slc3_evt_op     (slc_evt_op[3]),
    .slc3_evt_addr   (slc_evt_addr[3]),
    .slc3_evt_credit (slc_evt_credit[3]),
    .slc4_snp_valid  (slc_snp_valid[4]),
    .slc4_snp_op     (slc_snp_op[4]),
    .slc4_snp_tag    (slc_snp_tag[4]),
    .slc4_snp_addr   (slc_snp_addr[4]),
    .slc4_rsp_valid  (slc_rsp_valid[4]),
    .slc4_rsp_tag    (slc_rsp_tag[4]),
    .slc4_rsp_status (slc_rsp_status[4]),
    .slc4_evt_valid  (slc_evt_valid[4]),
    .slc4_evt_op     (slc_evt_op[4]),
    .slc4_evt_addr   (slc_evt_addr[4]),
    .slc4_evt_credit (slc_evt_credit[4]),
    .slc5_snp_valid  (slc_snp_valid[5]),
    .slc5_snp_op     (slc_snp_op[5]),
    .slc5_snp_tag    (slc_snp_tag[5]),
    .slc5_snp_addr   (slc_snp_addr[5]),
    .slc5_rsp_valid  (slc_rsp_valid[5]),
    .slc5_rsp_tag    (slc_rsp_tag[5]),
    .slc5_rsp_status (slc_rsp_status[5]),
    .slc5_evt_valid  (slc_evt_valid[5]),
    .slc5_evt_op     (slc_evt_op[5]),
    .slc5_evt_addr   (slc_evt_addr[5]),
    .slc5_evt_credit (slc_evt_credit[5]),
    .slc6_snp_valid  (slc_snp_valid[6]),
    .slc6_snp_op     (slc_snp_op[6]),
    .slc6_snp_tag    (slc_snp_tag[6]),
    .slc6_snp_addr   (slc_snp_addr[6]),
    .slc6_rsp_valid  (slc_rsp_valid[6]),
    .slc6_rsp_tag    (slc_rsp_tag[6]),
    .slc6_rsp_status (slc_rsp_status[6]),
    .slc6_evt_valid  (slc_evt_valid[6]),
    .slc6_evt_op     (slc_evt_op[6]),
    .slc6_evt_addr   (slc_evt_addr[6]),
    .slc6_evt_credit (slc_evt_credit[6]),
    .slc7_snp_valid  (slc_snp_valid[7]),
    .slc7_snp_op     (slc_snp_op[7]),
    .slc7_snp_tag    (slc_snp_tag[7]),
    .slc7_snp_addr   (slc_snp_addr[7]),
    .slc7_rsp_valid  (slc_rsp_valid[7]),
    .slc7_rsp_tag    (slc_rsp_tag[7]),
    .slc7_rsp_status (slc_rsp_status[7]),
    .slc7_evt_valid  (slc_evt_valid[7]),
    .slc7_evt_op     (slc_evt_op[7]),
    .slc7_evt_addr   (slc_evt_addr[7]),
    .slc7_evt_credit (slc_evt_credit[7])
  );

  // bench state

  typedef struct {
    int          id;
    int          kind;
    logic [2:0]  op;
    logic [47:0] address;
    line_t       line;
    int          at;
    bit          exact;
    bit          latency5;
    bit          screen;
    int          sent;
    bit          in_range;
    bit          possible;
    bit [7:0]    holders;
    bit [7:0]    may;
    bit [7:0]    quiet;
    bit [7:0]    busy;
    bit [7:0]    evicted;
    bit [7:0]    forwarded;
    bit [7:0]    answered;
    int          forward_cycle;
    int          tag;
    logic [1:0]  merged;
    int          last_answer;
    int          response_cycle;
    logic [1:0]  status;
  } request_t;

  typedef struct {
    logic [1:0] op;
    line_t      line;
    int         at;
    bit         exact;
  } event_t;

  typedef struct {
    int         tag;
    int         id;
    line_t      line;
    logic [1:0] op;
    int         due;
  } forward_t;

  typedef struct {
    int         tag;
    logic [1:0] status;
  } bogus_t;

  typedef struct {
    int    slice;
    line_t line;
    int    at;
  } timed_t;

  sf_model model;

  int cycle = 0;
  int errors = 0;
  int cycle_limit = 20000;
  string test_name = "";

  // reset tracking, updated at the rising edge
  bit reset_low = 1'b1;
  int reset_fall = 0;
  int reset_rise = -1;
  bit in_reset_phase = 1'b1;
  bit reset_garbage = 1'b0;
  int initial_left = 0;
  int reset_count = 0;
  int first_credit_cycle = -1;
  int credit_delay [$];

  always @(posedge clk) begin
    if (!rst_n && !reset_low) begin
      reset_low <= 1'b1;
      reset_fall <= cycle;
    end else if (rst_n && reset_low) begin
      reset_low <= 1'b0;
      reset_rise <= cycle;
    end
  end

  // home agent
  int       ha_credits = 0;
  int       ha_accepts [$];
  request_t ha_queue [$];
  request_t requests [int];
  request_t finished [int];
  int       line_request [line_t];
  int       next_id = 0;

  // slices
  int       ev_credits [8];
  int       ev_accepts [8][$];
  event_t   ev_queue [8][$];
  forward_t fwd_queue [8][$];
  bogus_t   bogus_queue [8][$];
  int       release_at [8][$];
  int       release_count [8];
  byte      line_state [8][line_t];
  line_t    resident [8][$];
  timed_t   read_data [$];
  timed_t   write_back_ack [$];
  timed_t   completions [$];
  int       open_transactions [line_t];
  bit       reading [8][line_t];
  int       events_sent [8];

  // tracker tags seen at the pins
  int       tag_owner [TAGS];
  bit [7:0] tag_pending [TAGS];
  bit [TAGS-1:0] tags_seen = '0;
  int       tags_busy_max = 0;

  // knobs
  bit random_home = 1'b0;
  int p_request = 0;
  int p_config = 0;
  int p_reserved = 0;
  bit random_slices = 1'b0;
  int p_read = 0;
  int p_evict = 0;
  int p_write = 0;
  int p_bad_event = 0;
  int p_error_answer = 0;
  int slice_capacity = 24;
  int answer_min = 1;
  int answer_max = 8;
  bit hold_answers [8];
  bit answer_after_events [8];
  line_t pool [$];
  int    pool_offsets [6] = '{0, 1, 2, 17, 33, 63};

  // measurements
  int checked_responses = 0;
  int checked_forwards = 0;
  int checked_events = 0;
  int latency_max = 0;
  int latency5_count = 0;
  int event_age_max = 0;
  int answer_wait_max = 0;
  int completion_wait_max = 0;
  bit screen_open = 1'b0;
  int screen_start = -1;
  int screen_count = 0;
  int dup_allocations = 0;
  int wait_measure_from = 0;
  int starve_index [8] = '{default: 0};
  int pattern_pairs = 0;
  int pattern_skipped = 0;

  // response seen in the last cycle, for the test sequence
  bit snp_rsp_valid_seen = 1'b0;
  always @(negedge clk) snp_rsp_valid_seen <= snp_rsp_valid && !in_reset_phase;

  // utilities

  function automatic bit chance(int per_mille);
    return ($urandom % 1000) < per_mille;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [1:0] max_status(logic [1:0] a, logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $error("%0d bench checks failed", errors);
      $finish;
    end
  endfunction

  // Test address plan. Groups 0 to 4 are shared ranges once configured,
  // and group 4 folds to the same partial tag as group 0. Group 5 is
  // never shared.
  function automatic logic [26:0] group_tag(int group);
    case (group)
      0: return 27'h000_0100;
      1: return 27'h000_0200;
      2: return 27'h000_0300;
      3: return 27'h000_0400;
      4: return 27'h004_0101;
      default: return 27'h000_0500;
    endcase
  endfunction

  function automatic line_t make_line(int group, int row, int bank, int offset);
    return {group_tag(group), 8'(row), 1'(bank), 6'(offset)};
  endfunction

  function automatic logic [47:0] config_address(int register_number, page_t page);
    return {page, 6'b0, 6'(register_number)};
  endfunction

  function automatic page_t group_first_page(int group);
    return {group_tag(group), 9'h000};
  endfunction

  function automatic page_t group_last_page(int group);
    return {group_tag(group), 9'h1FF};
  endfunction

  function automatic bit line_free(line_t line);
    return !line_request.exists(line) &&
           !(open_transactions.exists(line) && open_transactions[line] > 0);
  endfunction

  function automatic bit line_busy(line_t line);
    if (line_request.exists(line))
      return 1;
    foreach (ha_queue[i])
      if (ha_queue[i].kind == KIND_SNOOP && ha_queue[i].line == line)
        return 1;
    return 0;
  endfunction

  // Outputs are sampled and inputs driven at the falling edge, so cycle c
  // here is the cycle that ends with the c-th rising edge.

  always @(negedge clk) step();

  task automatic step();
    cycle++;
    idle_inputs();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      report_and_finish();
    end

    if (reset_low || in_reset_phase) begin
      reset_step();
      return;
    end

    sample_credits();
    sample_forwards();
    sample_response();
    check_progress();
    drive_slices();
    drive_home();
    slice_background();
  endtask

  task automatic idle_inputs();
    snp_req_valid = 1'b0;
    for (int s = 0; s < 8; s++) begin
      slc_rsp_valid[s] = 1'b0;
      slc_evt_valid[s] = 1'b0;
    end
  endtask

  // partners share the fabric reset
  task automatic clear_agents();
    ha_credits = 0;
    ha_accepts.delete();
    ha_queue.delete();
    requests.delete();
    line_request.delete();
    read_data.delete();
    write_back_ack.delete();
    completions.delete();
    open_transactions.delete();
    for (int s = 0; s < 8; s++) begin
      ev_credits[s] = 0;
      ev_accepts[s].delete();
      ev_queue[s].delete();
      fwd_queue[s].delete();
      bogus_queue[s].delete();
      release_at[s].delete();
      release_count[s] = 0;
      line_state[s].delete();
      resident[s].delete();
      reading[s].delete();
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = -1;
      tag_pending[t] = '0;
    end
    model.reset();
  endtask

  task automatic reset_step();
    bit any_valid;
    bit any_credit;
    bit all_credit;

    if (!in_reset_phase) begin
      in_reset_phase = 1'b1;
      reset_count++;
      clear_agents();
    end

    if (reset_garbage && cycle >= reset_fall + 4 && (reset_low || cycle <= reset_rise + 200))
      drive_garbage();

    if (cycle < reset_fall + 4)
      return;

    any_valid = snp_rsp_valid;
    any_credit = snp_req_credit;
    all_credit = snp_req_credit;
    for (int s = 0; s < 8; s++) begin
      any_valid |= slc_snp_valid[s];
      any_credit |= slc_evt_credit[s];
      all_credit &= slc_evt_credit[s];
    end
    if (any_valid)
      fail("valid output during reset or table clearing");
    if (!any_credit) begin
      if (!reset_low && reset_rise >= reset_fall && cycle - reset_rise > 264) begin
        fail("no credit returned 264 cycles after reset release");
        report_and_finish();
      end
      return;
    end

    if (reset_low || reset_rise < reset_fall) begin
      fail("credit returned while reset is asserted");
      return;
    end
    if (cycle - reset_rise < 257 || cycle - reset_rise > 264)
      fail($sformatf("first credit %0d cycles after reset release, expected 257 to 264",
                     cycle - reset_rise));
    if (!all_credit)
      fail("initial credits do not start on every channel together");
    credit_delay.push_back(cycle - reset_rise);
    first_credit_cycle = cycle;
    in_reset_phase = 1'b0;
    initial_left = CREDITS;
    sample_credits();
  endtask

  task automatic drive_garbage();
    snp_req_valid = chance(300);
    snp_req_op = 3'($urandom);
    snp_req_id = 12'($urandom);
    snp_req_addr = {$urandom, $urandom};
    for (int s = 0; s < 8; s++) begin
      slc_rsp_valid[s] = chance(300);
      slc_rsp_tag[s] = 5'($urandom);
      slc_rsp_status[s] = 2'($urandom);
      slc_evt_valid[s] = chance(300);
      slc_evt_op[s] = 2'($urandom);
      slc_evt_addr[s] = pool.size() ? pool[pick(0, pool.size() - 1)] : 42'($urandom);
    end
  endtask

  // credits
  task automatic sample_credits();
    bit all_credit;
    all_credit = snp_req_credit;
    for (int s = 0; s < 8; s++)
      all_credit &= slc_evt_credit[s];
    if (initial_left > 0) begin
      if (!all_credit)
        fail("initial credits are not 8 consecutive pulses on every channel");
      initial_left--;
      if (snp_req_credit)
        ha_credits++;
      for (int s = 0; s < 8; s++)
        if (slc_evt_credit[s])
          ev_credits[s]++;
      return;
    end

    if (snp_req_credit) begin
      if (ha_accepts.size() == 0)
        fail("request credit returned with no request outstanding");
      else begin
        void'(ha_accepts.pop_front());
        ha_credits++;
      end
    end

    for (int s = 0; s < 8; s++) begin
      if (!slc_evt_credit[s])
        continue;
      if (ev_accepts[s].size() == 0) begin
        fail($sformatf("slice %0d event credit returned with no event outstanding", s));
        continue;
      end
      begin
        int age;
        age = cycle - ev_accepts[s].pop_front();
        if (age > event_age_max)
          event_age_max = age;
        ev_credits[s]++;
        checked_events++;
      end
    end

    if (ha_credits > CREDITS)
      fail("home agent holds more than 8 request credits");
    for (int s = 0; s < 8; s++)
      if (ev_credits[s] > CREDITS)
        fail($sformatf("slice %0d holds more than 8 event credits", s));
  endtask

  // forwarded snoops
  task automatic sample_forwards();
    for (int s = 0; s < 8; s++) begin
      line_t    line;
      int       tag;
      int       id;
      forward_t entry;

      if (!slc_snp_valid[s])
        continue;
      line = slc_snp_addr[s];
      tag = int'(slc_snp_tag[s]);
      checked_forwards++;
      if (!line_request.exists(line)) begin
        fail($sformatf("slice %0d forwarded line %h with tag %0d, but no snoop of it is open",
                       s, line, tag));
        continue;
      end
      id = line_request[line];

      if (!requests[id].in_range)
        fail($sformatf("out-of-range snoop id %0d line %h forwarded to slice %0d", id, line, s));
      if (slc_snp_op[s] != requests[id].op[1:0])
        fail($sformatf("snoop id %0d forwarded to slice %0d with op %0d, sent with %0d",
                       id, s, slc_snp_op[s], requests[id].op));
      if (requests[id].forwarded[s])
        fail($sformatf("snoop id %0d forwarded twice to slice %0d", id, s));
      if (requests[id].forwarded != 0 &&
          (requests[id].forward_cycle != cycle || requests[id].tag != tag))
        fail($sformatf("snoop id %0d reached its slices in different cycles or with different tags", id));
      if (tag_owner[tag] != -1 && tag_owner[tag] != id)
        fail($sformatf("tag %0d reused for id %0d while id %0d still waits for slices %b",
                       tag, id, tag_owner[tag], tag_pending[tag]));
      if (cycle - requests[id].sent < LATENCY)
        fail($sformatf("snoop id %0d forwarded %0d cycles after it was sent", id, cycle - requests[id].sent));
      if (requests[id].screen)
        fail($sformatf("snoop id %0d line %h forwarded to slice %0d but should be screened", id, line, s));
      if (requests[id].quiet[s] && !requests[id].busy[s] && !requests[id].may[s])
        fail($sformatf("snoop id %0d line %h forwarded to slice %0d, whose presence row cannot hold it",
                       id, line, s));
      if (model.expect_hit(line, requests[id].sent, cycle))
        fail($sformatf("snoop id %0d line %h forwarded although its exclusion allocation must hit", id, line));

      if (requests[id].forwarded == 0)
        note_latency(id);
      requests[id].forwarded[s] = 1'b1;
      requests[id].forward_cycle = cycle;
      requests[id].tag = tag;
      tag_owner[tag] = id;
      tag_pending[tag][s] = 1'b1;
      tags_seen[tag] = 1'b1;

      entry.tag = tag;
      entry.id = id;
      entry.line = line;
      entry.op = slc_snp_op[s];
      entry.due = cycle + pick(answer_min < 1 ? 1 : answer_min, answer_max < 1 ? 1 : answer_max);
      fwd_queue[s].push_back(entry);
    end

    begin
      int busy;
      busy = 0;
      for (int t = 0; t < TAGS; t++)
        if (tag_owner[t] != -1)
          busy++;
      if (busy > tags_busy_max)
        tags_busy_max = busy;
    end
  endtask

  task automatic note_latency(int id);
    int latency;
    latency = cycle - requests[id].sent;
    if (!requests[id].latency5)
      return;
    latency5_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("uncontended request id %0d took %0d cycles, expected %0d", id, latency, LATENCY));
  endtask

  // responses to the home agent
  task automatic sample_response();
    int       id;
    request_t r;

    if (screen_open && screen_start >= 0 && cycle < screen_start + SCREEN_WINDOW && snp_rsp_valid)
      screen_count++;
    if (!snp_rsp_valid)
      return;
    if (screen_open && screen_start < 0) begin
      screen_start = cycle;
      screen_count = 1;
    end

    id = int'(snp_rsp_id);
    if (!requests.exists(id)) begin
      fail($sformatf("response for id %0d, which has no request outstanding", id));
      return;
    end
    checked_responses++;
    r = requests[id];
    r.response_cycle = cycle;
    r.status = snp_rsp_status;
    if (cycle - r.sent < LATENCY)
      fail($sformatf("request id %0d answered %0d cycles after it was sent", id, cycle - r.sent));
    if (r.forwarded == 0) begin
      requests[id] = r;
      note_latency(id);
    end

    case (r.kind)
      KIND_CONFIG: begin
        if (r.status != MISS)
          fail($sformatf("configuration write id %0d acknowledged with status %0d", id, r.status));
      end
      KIND_RESERVED: begin
        if (r.status != ERROR)
          fail($sformatf("reserved opcode %0d id %0d answered with status %0d", r.op, id, r.status));
      end
      default: check_snoop_response(r);
    endcase

    if (r.sent >= wait_measure_from) begin
      if (r.forwarded == 0 && cycle - r.sent - LATENCY > answer_wait_max)
        answer_wait_max = cycle - r.sent - LATENCY;
      if (r.forwarded != 0 && cycle - r.last_answer > completion_wait_max)
        completion_wait_max = cycle - r.last_answer;
    end

    requests.delete(id);
    finished[id] = r;
    if (r.kind == KIND_SNOOP)
      line_request.delete(r.line);
  endtask

  task automatic check_snoop_response(request_t r);
    bit [7:0] missed;
    bit [7:0] exact;

    if (!r.in_range) begin
      if (r.status != MISS)
        fail($sformatf("out-of-range snoop id %0d answered with status %0d", r.id, r.status));
      return;
    end

    // coherence: every slice that held the line at acceptance
    missed = r.holders & ~r.forwarded & ~r.evicted;
    if (missed != 0)
      fail($sformatf("snoop id %0d line %h not forwarded to slices %b that hold it (forwarded %b)",
                     r.id, r.line, missed, r.forwarded));

    exact = r.quiet & ~r.busy;
    if (r.forwarded != 0) begin
      if (r.answered != r.forwarded)
        fail($sformatf("snoop id %0d answered before slices %b answered",
                       r.id, r.forwarded & ~r.answered));
      else if (r.status != r.merged)
        fail($sformatf("snoop id %0d status %0d, slices answered up to %0d", r.id, r.status, r.merged));
      if (((r.forwarded ^ r.may) & exact) != 0)
        fail($sformatf("snoop id %0d line %h forwarded to %b, presence model gives %b",
                       r.id, r.line, r.forwarded, r.may));
      if (r.merged == MISS)
        model.note_candidate(r.line, r.sent, cycle, r.quiet == 8'hFF);
    end else begin
      if (r.status != MISS)
        fail($sformatf("screened snoop id %0d answered with status %0d", r.id, r.status));
      if ((r.may & exact) != 0 && !r.possible)
        fail($sformatf("snoop id %0d line %h screened, but slices %b have a matching presence row",
                       r.id, r.line, r.may & exact));
    end
  endtask

  task automatic check_progress();
    foreach (requests[id])
      if (cycle - requests[id].sent > 4000) begin
        fail($sformatf("request id %0d line %h has had no response for 4000 cycles", id, requests[id].line));
        report_and_finish();
      end
    for (int s = 0; s < 8; s++)
      if (ev_accepts[s].size() != 0 && cycle - ev_accepts[s][0] > EVENT_CREDIT_BOUND) begin
        fail($sformatf("slice %0d event accepted in cycle %0d has no credit after %0d cycles",
                       s, ev_accepts[s][0], EVENT_CREDIT_BOUND));
        ev_accepts[s][0] = cycle;
      end
  endtask

  // slices: one answer and one event per cycle each
  task automatic drive_slices();
    for (int s = 0; s < 8; s++) begin
      drive_answer(s);
      drive_event(s);
    end
  endtask

  task automatic drive_answer(int s);
    int       due [$];
    int       index;
    bit       released;
    forward_t entry;
    logic [1:0] status;

    released = 1'b0;
    if (release_at[s].size() != 0 && release_at[s][0] <= cycle) begin
      void'(release_at[s].pop_front());
      released = 1'b1;
    end else if (release_count[s] > 0) begin
      release_count[s]--;
      released = 1'b1;
    end

    if ((hold_answers[s] && !released) || (answer_after_events[s] && ev_queue[s].size() != 0)) begin
      drive_bogus(s);
      return;
    end

    foreach (fwd_queue[s][i])
      if (fwd_queue[s][i].due <= cycle || released)
        due.push_back(i);
    if (due.size() == 0) begin
      if (released)
        release_count[s]++;
      drive_bogus(s);
      return;
    end
    index = released ? due[0] : due[pick(0, due.size() - 1)];
    entry = fwd_queue[s][index];
    fwd_queue[s].delete(index);

    status = answer_line(s, entry.line, entry.op);
    if (chance(p_error_answer))
      status = ERROR;
    slc_rsp_valid[s] = 1'b1;
    slc_rsp_tag[s] = 5'(entry.tag);
    slc_rsp_status[s] = status;

    if (requests.exists(entry.id)) begin
      requests[entry.id].answered[s] = 1'b1;
      requests[entry.id].merged = max_status(requests[entry.id].merged, status);
      requests[entry.id].last_answer = cycle;
    end
    tag_pending[entry.tag][s] = 1'b0;
    if (tag_pending[entry.tag] == 0)
      tag_owner[entry.tag] = -1;
  endtask

  task automatic drive_bogus(int s);
    if (bogus_queue[s].size() == 0)
      return;
    slc_rsp_valid[s] = 1'b1;
    slc_rsp_tag[s] = 5'(bogus_queue[s][0].tag);
    slc_rsp_status[s] = bogus_queue[s][0].status;
    void'(bogus_queue[s].pop_front());
  endtask

  // A slice answers from its own state, and a snoop unique or make-invalid
  // drops the line, which is then reported with an evict.
  function automatic logic [1:0] answer_line(int s, line_t line, logic [1:0] op);
    byte state;
    logic [1:0] status;
    state = line_state[s].exists(line) ? line_state[s][line] : 0;
    case (state)
      ST_CLEAN, ST_DROP: status = CLEAN;
      ST_DIRTY, ST_WRITE_BACK, ST_WRITTEN_BACK: status = DIRTY;
      default: status = MISS;
    endcase
    if (state == ST_DIRTY && op[1] == 1'b0)
      line_state[s][line] = ST_CLEAN;
    if ((state == ST_CLEAN || state == ST_DIRTY) && op[1] == 1'b1) begin
      drop_resident(s, line);
      line_state[s][line] = ST_DROP;
      queue_event(s, EVENT_EVICT, line, 0, 1'b0);
    end
    return status;
  endfunction

  function automatic void drop_resident(int s, line_t line);
    foreach (resident[s][i])
      if (resident[s][i] == line) begin
        resident[s].delete(i);
        return;
      end
  endfunction

  function automatic void queue_event(int s, logic [1:0] op, line_t line, int at, bit exact);
    event_t entry;
    entry.op = op;
    entry.line = line;
    entry.at = at;
    entry.exact = exact;
    ev_queue[s].push_back(entry);
  endfunction

  task automatic drive_event(int s);
    event_t entry;
    if (ev_queue[s].size() == 0 || ev_credits[s] == 0 || ev_queue[s][0].at > cycle)
      return;
    entry = ev_queue[s].pop_front();
    if (entry.exact && entry.at != cycle)
      fail($sformatf("bench: slice %0d event planned for cycle %0d sent in cycle %0d", s, entry.at, cycle));
    ev_credits[s]--;
    slc_evt_valid[s] = 1'b1;
    slc_evt_op[s] = entry.op;
    slc_evt_addr[s] = entry.line;
    accept_event(s, entry.op, entry.line);
  endtask

  task automatic accept_event(int s, logic [1:0] op, line_t line);
    void'(model.apply_event(s, op, line, cycle));
    ev_accepts[s].push_back(cycle);
    events_sent[s]++;
    foreach (requests[id]) begin
      requests[id].busy[s] = 1'b1;
      if (op == EVENT_EVICT && requests[id].kind == KIND_SNOOP && requests[id].line == line)
        requests[id].evicted[s] = 1'b1;
    end

    if (op == EVENT_FILL) begin
      if (reading[s].exists(line)) begin
        timed_t done;
        reading[s].delete(line);
        done.slice = s;
        done.line = line;
        done.at = cycle + pick(0, 2);
        completions.push_back(done);
      end
      line_state[s][line] = ST_CLEAN;
      resident[s].push_back(line);
    end else if (op == EVENT_EVICT) begin
      if (line_state[s].exists(line) && line_state[s][line] != ST_READ) begin
        drop_resident(s, line);
        line_state[s].delete(line);
      end
    end
  endtask

  // home agent
  task automatic drive_home();
    request_t r;
    if (ha_queue.size() == 0 && random_home && ha_credits > 0 && chance(p_request))
      random_request();
    if (ha_queue.size() == 0 || ha_credits == 0 || ha_queue[0].at > cycle)
      return;
    r = ha_queue.pop_front();
    if (r.exact && r.at != cycle)
      fail($sformatf("bench: request id %0d planned for cycle %0d sent in cycle %0d", r.id, r.at, cycle));
    if (r.kind == KIND_SNOOP && line_request.exists(r.address[47:6])) begin
      fail($sformatf("bench: second snoop of line %h while id %0d is open",
                     r.address[47:6], line_request[r.address[47:6]]));
      return;
    end
    ha_credits--;
    ha_accepts.push_back(cycle);
    snp_req_valid = 1'b1;
    snp_req_op = r.op;
    snp_req_id = 12'(r.id);
    snp_req_addr = r.address;
    accept_request(r);
  endtask

  task automatic accept_request(request_t r);
    r.sent = cycle;
    r.line = r.address[47:6];
    r.forwarded = '0;
    r.answered = '0;
    r.busy = '0;
    r.evicted = '0;
    r.merged = MISS;
    r.last_answer = cycle;
    r.tag = -1;
    if (r.kind == KIND_SNOOP) begin
      r.in_range = model.in_range(r.line);
      r.holders = model.holder_mask(r.line);
      r.may = model.may_mask(r.line);
      r.possible = model.may_be_excluded(r.line);
      r.quiet = '0;
      for (int s = 0; s < 8; s++)
        r.quiet[s] = (ev_accepts[s].size() == 0);
      line_request[r.line] = r.id;
    end else if (r.kind == KIND_CONFIG) begin
      model.config_write(r.address);
    end
    requests[r.id] = r;
  endtask

  function automatic int allocate_id();
    int id;
    do begin
      id = next_id;
      next_id = (next_id + 1) % 4096;
    end while (requests.exists(id) || id_queued(id));
    finished.delete(id);
    return id;
  endfunction

  function automatic bit id_queued(int id);
    foreach (ha_queue[i])
      if (ha_queue[i].id == id)
        return 1;
    return 0;
  endfunction

  function automatic request_t new_request(int kind, logic [2:0] op, logic [47:0] address);
    request_t r;
    r = '{default: 0};
    r.id = allocate_id();
    r.kind = kind;
    r.op = op;
    r.address = address;
    r.line = address[47:6];
    return r;
  endfunction

  task automatic random_request();
    request_t r;
    int choice;
    choice = pick(0, 999);
    if (choice < p_config) begin
      int group;
      group = pick(0, 4);
      case (pick(0, 5))
        0: r = new_request(KIND_CONFIG, OP_CONFIG, config_address(2 * group + 1, '0));
        1: r = new_request(KIND_CONFIG, OP_CONFIG, config_address(2 * group + 1, group_last_page(group)));
        2: r = new_request(KIND_CONFIG, OP_CONFIG, config_address(2 * group, group_first_page(group)));
        3: r = new_request(KIND_CONFIG, OP_CONFIG, config_address(2 * group,
                                                                  group_first_page(group) + 9'h0C0));
        default: r = new_request(KIND_CONFIG, OP_CONFIG,
                                 config_address(pick(32, 63), group_first_page(group)));
      endcase
    end else if (choice < p_config + p_reserved) begin
      r = new_request(KIND_RESERVED, 3'(pick(5, 7)), {pool[pick(0, pool.size() - 1)], 6'($urandom)});
    end else begin
      line_t line;
      bit found;
      found = 1'b0;
      for (int tries = 0; tries < 8 && !found; tries++) begin
        line = pool[pick(0, pool.size() - 1)];
        found = line_free(line);
      end
      if (!found)
        return;
      r = new_request(KIND_SNOOP, 3'(pick(0, 3)), {line, 6'($urandom)});
    end
    ha_queue.push_back(r);
  endtask

  // slice activity in random traffic
  task automatic slice_background();
    for (int i = completions.size() - 1; i >= 0; i--)
      if (completions[i].at <= cycle) begin
        close_transaction(completions[i].line);
        completions.delete(i);
      end
    for (int i = read_data.size() - 1; i >= 0; i--)
      if (read_data[i].at <= cycle) begin
        queue_event(read_data[i].slice, EVENT_FILL, read_data[i].line, 0, 1'b0);
        read_data.delete(i);
      end
    for (int i = write_back_ack.size() - 1; i >= 0; i--)
      if (write_back_ack[i].at <= cycle) begin
        int s;
        s = write_back_ack[i].slice;
        close_transaction(write_back_ack[i].line);
        line_state[s][write_back_ack[i].line] = ST_WRITTEN_BACK;
        queue_event(s, EVENT_EVICT, write_back_ack[i].line, 0, 1'b0);
        write_back_ack.delete(i);
      end

    if (!random_slices)
      return;
    for (int s = 0; s < 8; s++) begin
      if (chance(p_read) && line_state[s].num() < slice_capacity)
        start_read(s);
      if (chance(p_evict) && resident[s].size() != 0)
        start_evict(s, resident[s][pick(0, resident[s].size() - 1)]);
      if (chance(p_write) && resident[s].size() != 0) begin
        line_t line;
        line = resident[s][pick(0, resident[s].size() - 1)];
        if (line_state[s][line] == ST_CLEAN)
          line_state[s][line] = ST_DIRTY;
      end
      if (chance(p_bad_event))
        bad_event(s);
    end
  endtask

  function automatic void close_transaction(line_t line);
    if (!open_transactions.exists(line))
      return;
    open_transactions[line]--;
    if (open_transactions[line] <= 0)
      open_transactions.delete(line);
  endfunction

  function automatic void open_transaction(line_t line);
    open_transactions[line] = open_transactions.exists(line) ? open_transactions[line] + 1 : 1;
  endfunction

  task automatic start_read(int s);
    line_t line;
    timed_t data;
    line = pool[pick(0, pool.size() - 1)];
    if (line_state[s].exists(line))
      return;
    line_state[s][line] = ST_READ;
    reading[s][line] = 1'b1;
    open_transaction(line);
    data.slice = s;
    data.line = line;
    data.at = cycle + pick(2, 12);
    read_data.push_back(data);
  endtask

  // A dirty line is written back first, and its evict is sent only
  // after the home agent has acknowledged the write-back.
  task automatic start_evict(int s, line_t line);
    drop_resident(s, line);
    if (line_state[s][line] == ST_DIRTY) begin
      timed_t ack;
      line_state[s][line] = ST_WRITE_BACK;
      open_transaction(line);
      ack.slice = s;
      ack.line = line;
      ack.at = cycle + pick(2, 16);
      write_back_ack.push_back(ack);
    end else begin
      line_state[s][line] = ST_DROP;
      queue_event(s, EVENT_EVICT, line, 0, 1'b0);
    end
  endtask

  // Reserved events, and evicts of lines whose set has nothing to take
  // off, must be dropped with their credits returned.
  task automatic bad_event(int s);
    line_t line;
    line = make_line(pick(0, 5), pick(0, 255), pick(0, 1), pick(0, 63));
    if (chance(500)) begin
      queue_event(s, 2'(pick(2, 3)), line, 0, 1'b0);
      return;
    end
    if (model.may_hold(s, line) || set_has_queued_event(s, line))
      return;
    queue_event(s, EVENT_EVICT, line, 0, 1'b0);
  endtask

  function automatic bit set_has_queued_event(int s, line_t line);
    foreach (ev_queue[s][i])
      if (presence_bank(ev_queue[s][i].line) == presence_bank(line) &&
          presence_row(ev_queue[s][i].line) == presence_row(line))
        return 1;
    return 0;
  endfunction

  // directed operations, called from the test sequence at the rising edge

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic int request(int kind, logic [2:0] op, logic [47:0] address,
                                 int at = 0, bit latency5 = 0, bit screen = 0);
    request_t r;
    r = new_request(kind, op, address);
    r.at = at;
    r.exact = (at != 0);
    r.latency5 = latency5;
    r.screen = screen;
    ha_queue.push_back(r);
    return r.id;
  endfunction

  // Directed snoops leave the line in place unless an opcode is given,
  // because a snoop unique or make-invalid makes the slice drop it.
  function automatic int snoop(line_t line, int at = 0, bit latency5 = 0, bit screen = 0, int op = -1);
    return request(KIND_SNOOP, 3'(op < 0 ? pick(0, 1) : op), {line, 6'($urandom)}, at, latency5, screen);
  endfunction

  function automatic int config_write(int register_number, page_t page, int at = 0);
    return request(KIND_CONFIG, OP_CONFIG, config_address(register_number, page), at);
  endfunction

  function automatic void fill(int s, line_t line, int at = 0);
    line_state[s][line] = ST_READ;
    queue_event(s, EVENT_FILL, line, at, at != 0);
  endfunction

  function automatic void evict(int s, line_t line, int at = 0);
    if (line_state[s].exists(line) && line_state[s][line] != ST_READ) begin
      drop_resident(s, line);
      line_state[s][line] = ST_DROP;
    end
    queue_event(s, EVENT_EVICT, line, at, at != 0);
  endfunction

  function automatic bit request_done(int id);
    return finished.exists(id) && !requests.exists(id) && !id_queued(id);
  endfunction

  function automatic bit request_sent(int id);
    return requests.exists(id) || finished.exists(id);
  endfunction

  task automatic wait_done(int id);
    int start;
    start = cycle;
    while (!request_done(id)) begin
      tick();
      if (cycle - start > 6000) begin
        fail($sformatf("request id %0d never answered", id));
        report_and_finish();
      end
    end
  endtask

  function automatic bit quiet_now();
    if (ha_queue.size() != 0 || requests.num() != 0)
      return 0;
    if (read_data.size() != 0 || write_back_ack.size() != 0 || completions.size() != 0)
      return 0;
    for (int s = 0; s < 8; s++)
      if (ev_queue[s].size() != 0 || ev_accepts[s].size() != 0 || fwd_queue[s].size() != 0 ||
          bogus_queue[s].size() != 0)
        return 0;
    return ha_credits == CREDITS;
  endfunction

  task automatic wait_quiet(int limit = 6000);
    int start;
    start = cycle;
    while (!quiet_now()) begin
      tick();
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        report_and_finish();
      end
    end
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      tick();
  endtask

  // ranges for the listed groups, limit first so a pair is never half open
  task automatic configure_groups(bit [4:0] groups);
    int id;
    for (int g = 0; g < 5; g++)
      if (groups[g]) begin
        id = config_write(2 * g + 1, group_last_page(g));
        id = config_write(2 * g, group_first_page(g));
      end
    wait_done(id);
  endtask

  task automatic start_run(int limit);
    cycle_limit = limit;
    model = new();
    clear_agents();
    for (int s = 0; s < 8; s++) begin
      hold_answers[s] = 1'b0;
      answer_after_events[s] = 1'b0;
      events_sent[s] = 0;
    end
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    while (in_reset_phase || initial_left > 0)
      tick();
  endtask

  task automatic stop_traffic();
    random_home = 1'b0;
    random_slices = 1'b0;
    for (int s = 0; s < 8; s++) begin
      hold_answers[s] = 1'b0;
      answer_after_events[s] = 1'b0;
    end
  endtask

  task automatic report_and_finish();
    string report;
    int mismatches;
    mismatches = model.check_invariant(report);
    if (mismatches != 0)
      fail($sformatf("reference model lost the presence invariant:%s", report));
    $display("%s: %0d responses, %0d forwards, %0d event credits checked, %0d cycles, at most %0d tags busy",
             test_name, checked_responses, checked_forwards, checked_events, cycle, tags_busy_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) begin
      $display("BENCH FAIL %0d checks failed in %s", errors, test_name);
      $error("%0d bench checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic finish_run(int min_responses);
    stop_traffic();
    wait_quiet();
    tick(4);
    if (ha_credits != CREDITS)
      fail($sformatf("home agent ends with %0d request credits", ha_credits));
    for (int s = 0; s < 8; s++)
      if (ev_credits[s] != CREDITS)
        fail($sformatf("slice %0d ends with %0d event credits", s, ev_credits[s]));
    if (checked_responses < min_responses)
      fail($sformatf("only %0d responses checked, at least %0d expected", checked_responses, min_responses));
    report_and_finish();
  endtask

  // shared sequences

  function automatic void build_pool();
    pool.delete();
    for (int g = 0; g < 6; g++)
      for (int row = 8'h21; row <= 8'h22; row++)
        for (int bank = 0; bank < 2; bank++)
          foreach (pool_offsets[i])
            pool.push_back(make_line(g, row, bank, pool_offsets[i]));
  endfunction

  task automatic random_knobs(int profile);
    random_home = 1'b1;
    random_slices = 1'b1;
    p_request = (profile == 2) ? 450 : 650;
    p_config = 6;
    p_reserved = 6;
    p_read = 45;
    p_evict = 25;
    p_write = 20;
    p_bad_event = 3;
    p_error_answer = (profile == 2) ? 10 : 3;
    slice_capacity = 24;
    answer_min = 1;
    answer_max = (profile == 2) ? 30 : 10;
  endtask

  // Random traffic in periods: events for a while, then snoops only, so
  // that quiet slices are checked exactly against the presence model.
  task automatic random_traffic(int cycles, int profile);
    int stop;
    stop = cycle + cycles;
    random_knobs(profile);
    while (cycle < stop) begin
      random_slices = 1'b1;
      tick(pick(150, 350));
      random_slices = 1'b0;
      tick(pick(80, 200));
    end
    random_home = 1'b0;
    random_slices = 1'b0;
  endtask

  // One line held by the helper slice makes every snoop of its page go to
  // that slice, which misses, so the snooped line is allocated.
  task automatic allocate_lines(int helper, line_t held, line_t lines [$]);
    int id;
    if (!line_state[helper].exists(held))
      fill(helper, held);
    wait_quiet();
    foreach (lines[i])
      id = snoop(lines[i]);
    wait_done(id);
    wait_quiet();
    tick(10);
  endtask

  // Snoops one page line at a time, waiting for each outcome, until one is
  // not forwarded. The tracker is then full, and the last snoop waits in the
  // forward queue.
  task automatic fill_tracker(line_t lines [$], output int entries, output int queued_id);
    int id;
    entries = 0;
    queued_id = -1;
    foreach (lines[i]) begin
      id = snoop(lines[i]);
      while (!request_sent(id))
        tick();
      wait_until((requests.exists(id) ? requests[id].sent : finished[id].sent) + LATENCY + 1);
      if (requests.exists(id) && requests[id].forwarded == 0) begin
        queued_id = id;
        return;
      end
      entries++;
    end
  endtask

  // tests

  task automatic test_workload();
    line_t hits [$];
    line_t misses [$];
    line_t outside [$];
    int sent;

    start_run(16000);
    build_pool();
    configure_groups(5'b11111);

    random_traffic(2600, 1);
    stop_traffic();
    wait_quiet();

    // lines for the window: exclusion hits, presence misses, out of range
    for (int i = 1; i <= 48; i++)
      hits.push_back(make_line(3, 8'h33, 0, i));
    allocate_lines(0, make_line(3, 8'h33, 0, 0), hits);
    for (int i = 0; i < 32; i++) begin
      misses.push_back(make_line(1, 8'h60 + i, i % 2, i));
      outside.push_back(make_line(5, 8'h40 + i, i % 2, i));
    end
    tick(20);

    // update-free window, a snoop offered every cycle
    screen_open = 1'b1;
    screen_start = -1;
    sent = 0;
    while (screen_start < 0 || cycle < screen_start + SCREEN_WINDOW) begin
      while (ha_queue.size() < 2) begin
        line_t line;
        case (sent % 3)
          0: line = hits[(sent / 3) % hits.size()];
          1: line = misses[(sent / 3) % misses.size()];
          default: line = outside[(sent / 3) % outside.size()];
        endcase
        void'(snoop(line, 0, 1, 1, pick(0, 3)));
        sent++;
      end
      tick();
    end
    screen_open = 1'b0;
    ha_queue.delete();
    wait_quiet();
    $display("screen window: %0d responses in %0d cycles from cycle %0d",
             screen_count, SCREEN_WINDOW, screen_start);
    $display("FIGURE screen_rate_pct %0d", (100 * screen_count) / SCREEN_WINDOW);
    if (screen_count != SCREEN_WINDOW)
      fail($sformatf("screen rate %0d of %0d cycles", screen_count, SCREEN_WINDOW));

    random_traffic(1200, 1);
    finish_run(3000);
  endtask

  task automatic latency_check(int id);
    wait_done(id);
    wait_quiet();
  endtask

  task automatic test_latency();
    int id;
    line_t x;
    line_t lines [$];

    start_run(8000);
    configure_groups(5'b01111);
    wait_quiet();

    // configuration write and reserved opcodes
    id = request(KIND_CONFIG, OP_CONFIG, config_address(9, group_last_page(4)), 0, 1);
    latency_check(id);
    id = request(KIND_CONFIG, OP_CONFIG, config_address(8, group_first_page(4)), 0, 1);
    latency_check(id);
    id = request(KIND_CONFIG, OP_CONFIG, config_address(40, group_first_page(5)), 0, 1);
    latency_check(id);
    for (int op = 5; op < 8; op++) begin
      id = request(KIND_RESERVED, 3'(op), {make_line(1, 8'h10, 0, op), 6'h0}, 0, 1);
      latency_check(id);
    end

    for (int bank = 0; bank < 2; bank++) begin
      // out of range and presence miss
      id = snoop(make_line(5, 8'h10, bank, bank), 0, 1, 1);
      latency_check(id);
      id = snoop(make_line(1, 8'h11, bank, bank), 0, 1, 1);
      latency_check(id);

      // forwarded to one slice, then to all eight
      x = make_line(2, 8'h12, bank, 8 + bank);
      fill(2 + bank, x);
      wait_quiet();
      id = snoop(x, 0, 1);
      latency_check(id);
      x = make_line(2, 8'h13, bank, 9 - bank);
      for (int s = 0; s < 8; s++)
        fill(s, x);
      wait_quiet();
      id = snoop(x, 0, 1);
      latency_check(id);

      // exclusion hit, on both exclusion banks
      lines.delete();
      lines.push_back(make_line(2, 8'h12, bank, 20));
      lines.push_back(make_line(2, 8'h12, bank, 21));
      allocate_lines(2 + bank, make_line(2, 8'h12, bank, 8 + bank), lines);
      foreach (lines[i]) begin
        id = snoop(lines[i], 0, 1, 1);
        latency_check(id);
      end

      // saturated set
      for (int g = 0; g < 3; g++)
        fill(5, make_line(g, 8'h14, bank, 3));
      wait_quiet();
      id = snoop(make_line(3, 8'h14, bank, 3), 0, 1);
      latency_check(id);
    end

    // back-to-back screened snoops
    for (int i = 0; i < 24; i++) begin
      case (i % 3)
        0: id = snoop(make_line(5, 8'h20 + i, i % 2, i), 0, 1, 1);
        1: id = snoop(make_line(1, 8'h20 + i, i % 2, i), 0, 1, 1);
        default: id = snoop(make_line(2, 8'h12, (i / 3) % 2, 20 + (i / 6) % 2), 0, 1, 1);
      endcase
    end
    wait_done(id);
    wait_quiet();

    $display("uncontended requests: %0d, worst latency %0d cycles", latency5_count, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency5_count < 40)
      fail("too few uncontended requests measured");
    finish_run(50);
  endtask

  // A fill of x on one slice in cycle f, and a snoop of x in f + offset.
  task automatic race_one(int variant, int depth, int offset, int iteration);
    int s;
    int helper;
    int group;
    int row;
    int bank;
    int exclusion;
    int f;
    int id;
    line_t x;
    line_t held;
    line_t lines [$];
    bit use_helper;

    s = iteration % 8;
    helper = (s + 3) % 8;
    group = iteration % 4;
    row = 8'h80 + iteration;
    bank = (iteration / 2) % 2;
    exclusion = iteration % 2;
    x = make_line(group, row, bank, 16 + exclusion);
    held = make_line(group, row, bank, 32 + (1 - exclusion));
    use_helper = (variant == 1) || (offset % 2 == 0);

    if (use_helper)
      fill(helper, held);
    wait_quiet();
    if (variant == 1) begin
      lines.delete();
      lines.push_back(x);
      allocate_lines(helper, held, lines);
      id = snoop(x, 0, 0, 1);
      wait_done(id);
      wait_quiet();
    end

    f = cycle + 12;
    for (int k = 0; k < depth; k++)
      fill(s, make_line(group, (row + 1 + k) % 256, bank, k), f - depth + k);
    fill(s, x, f);
    id = snoop(x, f + offset);
    wait_done(id);

    // the filling slice must be reached from now on
    wait_quiet();
    id = snoop(x);
    wait_done(id);
    if (!finished[id].forwarded[s])
      fail($sformatf("line %h filled by slice %0d not forwarded to it afterwards", x, s));

    evict(s, x);
    for (int k = 0; k < depth; k++)
      evict(s, make_line(group, (row + 1 + k) % 256, bank, k));
    if (use_helper)
      evict(helper, held);
    wait_quiet();
  endtask

  // A fill of x while the snoop of x waits in the forward queue, with the
  // tracker entry freed around it.
  task automatic queue_race();
    line_t fillers [$];
    int entries;
    int queued;
    int next_filler;
    int waited;
    int iteration;

    hold_answers[7] = 1'b1;
    fill(7, make_line(3, 8'hE0, 0, 0));
    wait_quiet();
    for (int i = 1; i < 64; i++)
      fillers.push_back(make_line(3, 8'hE0, 0, i));
    fill_tracker(fillers, entries, queued);
    $display("tracker read back as %0d entries", entries);
    if (entries < 16 || entries > 32 || queued < 0) begin
      fail($sformatf("tracker took %0d snoops, expected 16 to 32", entries));
      return;
    end
    release_count[7] = 1;
    wait_until(cycle + 10);
    next_filler = entries + 1;

    waited = 0;
    iteration = 0;
    for (int k = 0; k < 4; k++)
      for (int j = -2; j <= 3; j++) begin
        int s;
        int helper;
        int t;
        int id;
        line_t x;
        line_t held;

        s = iteration % 7;
        helper = (s + 2) % 7;
        x = make_line(iteration % 4, 8'hC0 + iteration, iteration % 2, 5);
        held = make_line(iteration % 4, 8'hC0 + iteration, iteration % 2, 40);
        fill(helper, held);
        while (ev_queue[helper].size() != 0 || ev_accepts[helper].size() != 0)
          tick();
        tick(2);

        t = cycle + 2;
        id = snoop(x, t);
        fill(s, x, t + LATENCY + k);
        release_at[7].push_back(t + LATENCY + k + j);
        wait_done(id);
        if (finished[id].forward_cycle > finished[id].sent + LATENCY)
          waited++;

        id = snoop(x);
        wait_done(id);
        if (!finished[id].forwarded[s])
          fail($sformatf("line %h filled by slice %0d while queued, not forwarded to it afterwards", x, s));

        // refill the tracker and tidy up
        id = snoop(fillers[next_filler++]);
        evict(s, x);
        evict(helper, held);
        tick(LATENCY + 2);
        while (ev_queue[s].size() != 0 || ev_accepts[s].size() != 0 ||
               ev_queue[helper].size() != 0 || ev_accepts[helper].size() != 0)
          tick();
        iteration++;
      end
    $display("forward queue race: %0d of %0d snoops waited in the forward queue", waited, iteration);
    if (waited < iteration / 2)
      fail("bench: too few snoops waited in the forward queue");
    hold_answers[7] = 1'b0;
    wait_quiet();
  endtask

  task automatic test_fill_race();
    int iteration;
    start_run(20000);
    configure_groups(5'b01111);
    iteration = 0;
    for (int variant = 0; variant < 2; variant++)
      for (int depth = 0; depth <= 3; depth += 3)
        for (int offset = -3; offset <= 8 + 2 * depth; offset++) begin
          race_one(variant, depth, offset, iteration);
          iteration++;
        end
    queue_race();
    finish_run(200);
  endtask

  // Allocates x, then snoops it again in the cycle after the response, while
  // the first allocation may not be written yet.
  task automatic dup_after_response(int iteration);
    int s;
    int id;
    int again;
    line_t x;
    line_t held;
    line_t lines [$];

    s = 1 + iteration % 7;
    x = make_line(iteration % 4, 8'h90 + iteration, iteration % 2, 2 * iteration + (iteration / 4) % 2);
    held = make_line(iteration % 4, 8'h90 + iteration, iteration % 2, 62);
    fill(0, held);
    wait_quiet();

    id = snoop(x);
    wait_done(id);
    again = snoop(x, cycle + 1);
    wait_done(again);
    if (finished[again].forwarded != 0 && finished[again].status == MISS)
      dup_allocations++;
    tick(10);
    id = snoop(x, 0, 0, 1);
    wait_done(id);

    // one fill must clear every copy
    fill(s, x);
    id = snoop(x, cycle + 3 + iteration % 4);
    wait_done(id);
    wait_quiet();
    id = snoop(x);
    wait_done(id);
    evict(s, x);
    evict(0, held);
    wait_quiet();
  endtask

  // The second lookup of x meets the allocation write of y in its bank.
  task automatic dup_displaced(int offset, int iteration);
    int s;
    int id;
    int release_cycle;
    line_t x;
    line_t y;
    line_t held;
    line_t lines [$];

    s = 1 + iteration % 7;
    x = make_line(iteration % 4, 8'hA0 + iteration, 1, 2 * (iteration % 16) + iteration / 16);
    y = x ^ 42'h2;
    held = make_line(iteration % 4, 8'hA0 + iteration, 1, 63);
    lines.push_back(x);
    allocate_lines(0, held, lines);
    id = snoop(x, 0, 0, 1);
    wait_done(id);
    wait_quiet();

    hold_answers[0] = 1'b1;
    id = snoop(y);
    wait_until(cycle + LATENCY + 4);
    release_cycle = cycle + 8;
    release_at[0].push_back(release_cycle);
    id = snoop(x, release_cycle + offset);
    wait_until(release_cycle + 1);
    hold_answers[0] = 1'b0;
    wait_done(id);
    if (finished[id].forwarded != 0 && finished[id].status == MISS)
      dup_allocations++;
    wait_quiet();
    tick(10);

    fill(s, x);
    wait_quiet();
    id = snoop(x);
    wait_done(id);
    evict(s, x);
    evict(0, held);
    wait_quiet();
  endtask

  // The allocation of x meets the invalidation of z in one bank.
  task automatic allocation_meets_invalidation(int offset, int iteration);
    int s;
    int id;
    int release_cycle;
    line_t x;
    line_t z;
    line_t held_x;
    line_t held_z;
    line_t lines [$];

    s = 1 + iteration % 7;
    z = make_line(0, 8'hB0 + iteration, 0, 8 + 2 * (iteration % 8));
    x = (iteration % 2 == 0) ? make_line(1, 8'hB0 + iteration, 0, 8 + 2 * (iteration % 8))
                             : make_line(0, 8'hB0 + iteration, 0, 40 + 2 * (iteration % 8));
    held_z = make_line(0, 8'hB0 + iteration, 0, 63);
    held_x = make_line(1, 8'hB0 + iteration, 0, 63);
    fill(0, held_x);
    lines.push_back(z);
    allocate_lines(0, held_z, lines);
    id = snoop(z, 0, 0, 1);
    wait_done(id);
    wait_quiet();

    hold_answers[0] = 1'b1;
    id = snoop(x);
    wait_until(cycle + LATENCY + 4);
    release_cycle = cycle + 8;
    release_at[0].push_back(release_cycle);
    fill(s, z, release_cycle + offset);
    wait_until(release_cycle + 1);
    hold_answers[0] = 1'b0;
    wait_quiet();

    id = snoop(z);
    wait_done(id);
    if (!finished[id].forwarded[s])
      fail($sformatf("line %h filled by slice %0d beside an allocation, not forwarded afterwards", z, s));
    id = snoop(x);
    wait_done(id);
    evict(s, z);
    evict(0, held_x);
    evict(0, held_z);
    wait_quiet();
  endtask

  // Eight lines of one exclusion set, one after another: the four newest
  // must stay, since each replacement takes the next round-robin way.
  task automatic replacement(int bank);
    line_t lines [$];
    int id;
    int lost;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(make_line(1, 8'h81 + 4 * i, 1, 10 + bank));
      fill(2, make_line(1, 8'h81 + 4 * i, 1, 40));
    end
    wait_quiet();
    foreach (lines[i]) begin
      id = snoop(lines[i]);
      wait_done(id);
      tick(10);
    end
    lost = 0;
    for (int i = 4; i < 8; i++) begin
      id = snoop(lines[i]);
      wait_done(id);
      if (finished[id].forwarded != 0)
        lost++;
    end
    if (lost != 0)
      fail($sformatf("exclusion bank %0d lost %0d of the four newest lines of a set", bank, lost));
    for (int i = 0; i < 8; i++)
      evict(2, make_line(1, 8'h81 + 4 * i, 1, 40));
    wait_quiet();
  endtask

  task automatic test_exclusion_dup();
    int iteration;
    start_run(20000);
    configure_groups(5'b01111);
    for (int i = 0; i < 8; i++)
      dup_after_response(i);
    iteration = 0;
    for (int offset = -3; offset <= 10; offset++)
      dup_displaced(offset, iteration++);
    iteration = 0;
    for (int offset = -4; offset <= 8; offset++)
      allocation_meets_invalidation(offset, iteration++);
    replacement(0);
    replacement(1);
    $display("lines allocated a second time: %0d", dup_allocations);
    if (dup_allocations == 0)
      fail("no line was allocated twice, so the duplicate case was not reached");
    finish_run(150);
  endtask

  // Keeps every slice sending events to the banks that the snoop stream
  // needs, so updates and snoops compete on one presence and one exclusion
  // bank.
  task automatic starve_phase(int stride, int cycles, bit outside = 0);
    int stream [$];
    int worst;
    int stop;
    int step_count;
    int sent_before [8];

    for (int s = 0; s < 8; s++)
      sent_before[s] = events_sent[s];
    stop = cycle + cycles;
    step_count = 0;
    while (cycle < stop) begin
      while (ha_queue.size() < 2) begin
        page_t page;
        line_t line;
        page = group_first_page(outside ? 5 : 1) + 36'((step_count * stride) % 512);
        line = {page, 6'h00};
        if (line_request.exists(line))
          break;
        stream.push_back(snoop(line, 0, outside, outside));
        step_count++;
      end
      for (int s = 0; s < 8; s++)
        if (ev_queue[s].size() < 4) begin
          line_t line;
          line = make_line(2, 8'h10 + s, 0, 2 * (starve_index[s] % 16));
          if ((starve_index[s] / 16) % 2 == 0)
            fill(s, line);
          else
            evict(s, line);
          starve_index[s]++;
        end
      tick();
    end
    // Every head of the ingress queue waits at most three cycles for its
    // banks, so a snoop behind seven others issues within 24 cycles.
    ha_queue.delete();
    while (requests.num() != 0)
      tick();
    worst = 0;
    foreach (stream[i])
      if (finished.exists(stream[i])) begin
        request_t r;
        r = finished[stream[i]];
        if ((r.forwarded != 0 ? r.forward_cycle : r.response_cycle) - r.sent > worst)
          worst = (r.forwarded != 0 ? r.forward_cycle : r.response_cycle) - r.sent;
      end
    $display("snoop stream with page stride %0d: %0d snoops, worst latency %0d cycles", stride, stream.size(), worst);
    if (worst > LATENCY + 3 * CREDITS)
      fail($sformatf("a snoop waited %0d cycles under the update stream", worst));
    for (int s = 0; s < 8; s++) begin
      if (events_sent[s] - sent_before[s] < cycles / 32 - CREDITS)
        fail($sformatf("slice %0d sent only %0d events under the snoop stream", s, events_sent[s] - sent_before[s]));
    end
  endtask

  // Tracker and forward queue full, in-range snoops waiting, and slices that
  // answer only once their events are sent.
  task automatic starve_full_tracker();
    for (int s = 0; s < 8; s++) begin
      fill(s, make_line(3, 8'h70, 0, 2 * s));
      hold_answers[s] = 1'b1;
    end
    wait_quiet();
    for (int i = 16; i < 64; i++)
      void'(snoop(make_line(3, 8'h70, 0, i)));
    tick(120);
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 12; i++)
        fill(s, make_line(2, 8'h40 + i, 0, 2 * s));
      answer_after_events[s] = 1'b1;
      hold_answers[s] = 1'b0;
    end
    wait_quiet(4000);
    for (int s = 0; s < 8; s++) begin
      answer_after_events[s] = 1'b0;
      for (int i = 0; i < 12; i++)
        evict(s, make_line(2, 8'h40 + i, 0, 2 * s));
    end
    wait_quiet();
  endtask

  task automatic test_event_starve();
    start_run(12000);
    configure_groups(5'b01111);
    answer_min = 1;
    answer_max = 4;
    starve_phase(1, 1500);
    stop_traffic();
    wait_quiet();
    starve_phase(2, 1500);
    stop_traffic();
    wait_quiet();
    $display("snoop stream: worst event credit return %0d cycles, bound %0d", event_age_max, EVENT_CREDIT_BOUND);

    // out-of-range snoops read no table, so they keep their latency
    starve_phase(2, 400, 1);
    stop_traffic();
    wait_quiet();
    starve_full_tracker();
    $display("full tracker: worst event credit return %0d cycles, bound %0d", event_age_max, EVENT_CREDIT_BOUND);
    finish_run(900);
  endtask

  // Slices 1 and 0 evict and refill x in turn, spacing cycles apart and
  // every six cycles, so that some bank of a snoop of x is written in nearly
  // every cycle. Cycle 0 is base. The first snoop of x is at cycle 1 and the
  // first evict at cycle 6 + phase, after one fill by each slice in the same
  // rhythm. Each later snoop of x follows the previous answer, in a cycle in
  // which neither slice has a read of x open.
  task automatic two_slice_pattern(line_t x, int phase, int spacing, int cycles,
                                   output int snoops, output int worst, output int held);
    int slice_pair [2] = '{1, 0};
    bit holds [2] = '{0, 0};
    int ids [$];
    int base;
    int start;
    int stop;

    base = cycle + 8;
    start = base + 6 + phase;
    stop = start + cycles;
    ids.push_back(snoop(x, base + 1));

    while (cycle < stop) begin
      int next;
      int slot;
      next = cycle + 1;
      for (int i = 0; i < 2; i++) begin
        int s;
        int r;
        s = slice_pair[i];
        r = next - (start + spacing * i);
        if (r < -5 || next >= stop)
          continue;
        r = (r + 6) % 6;
        if (r == 1 && !holds[i]) begin
          fill(s, x, next);
          holds[i] = 1'b1;
        end else if (r == 0 && holds[i]) begin
          if (ev_credits[s] >= 2 && ev_queue[s].size() == 0) begin
            evict(s, x, next);
            holds[i] = 1'b0;
            pattern_pairs++;
          end else begin
            pattern_skipped++;
          end
        end
      end

      // a read is open from its evict to its fill
      slot = ((next - start) % 6 + 6) % 6;
      if (slot > 1 && slot != spacing && slot != spacing + 1 && next < stop - 6 && !line_busy(x))
        ids.push_back(snoop(x, next));
      tick();
    end

    for (int i = 0; i < 2; i++)
      if (holds[i])
        evict(slice_pair[i], x);
    wait_quiet();

    // cycles at the head beyond the uncontended issue cycle
    snoops = ids.size();
    worst = 0;
    held = 0;
    foreach (ids[i]) begin
      request_t r;
      int head_wait;
      r = finished[ids[i]];
      head_wait = (r.forwarded != 0 ? r.forward_cycle : r.response_cycle) - r.sent - LATENCY;
      if (head_wait > worst)
        worst = head_wait;
      if (head_wait >= 2)
        held++;
    end
  endtask

  task automatic test_two_slice_starve();
    int iteration;

    start_run(30000);
    configure_groups(5'b01111);
    answer_min = 1;
    answer_max = 4;

    iteration = 0;
    for (int banks = 0; banks < 4; banks++) begin
      int bank_held;
      bank_held = 0;
      for (int spacing = 2; spacing <= 4; spacing++) begin
        int snoops;
        int worst;
        int worst_phase;
        int held;
        snoops = 0;
        worst = -1;
        worst_phase = 0;
        held = 0;
        for (int phase = -3; phase <= 3; phase++) begin
          line_t x;
          int case_snoops;
          int case_worst;
          int case_held;
          x = make_line(1 + iteration % 3, 8'h40 + iteration, banks / 2, 2 * iteration + banks % 2);
          two_slice_pattern(x, phase, spacing, 240, case_snoops, case_worst, case_held);
          snoops += case_snoops;
          held += case_held;
          if (case_worst > worst) begin
            worst = case_worst;
            worst_phase = phase;
          end
          iteration++;
        end
        $display("two-slice pattern, PA[12] %0d PA[6] %0d, spacing %0d: %0d snoops, %0d held 2 cycles or more, worst head wait %0d cycles (phase %0d)",
                 banks / 2, banks % 2, spacing, snoops, held, worst, worst_phase);
        if (worst > HEAD_WAIT_BOUND)
          fail($sformatf("snoop with PA[12] %0d PA[6] %0d waited %0d cycles at the head under the two-slice pattern (spacing %0d, phase %0d), bound %0d",
                         banks / 2, banks % 2, worst, spacing, worst_phase, HEAD_WAIT_BOUND));
        bank_held += held;
      end
      if (bank_held == 0)
        fail($sformatf("bench: two-slice pattern never held a snoop with PA[12] %0d PA[6] %0d at the head",
                       banks / 2, banks % 2));
    end

    $display("two-slice pattern: %0d evict and fill pairs, %0d left out for want of credits", pattern_pairs, pattern_skipped);
    if (pattern_skipped * 10 > pattern_pairs)
      fail("bench: two-slice pattern lost more than a tenth of its pairs to event credits");
    $display("two-slice pattern: worst event credit return %0d cycles, bound %0d", event_age_max, EVENT_CREDIT_BOUND);
    finish_run(1000);
  endtask

  task automatic test_tracker_full();
    line_t hits [$];
    line_t fillers [$];
    int entries;
    int queued;
    int start;
    int count;
    int sent;

    start_run(8000);
    configure_groups(5'b01111);

    for (int i = 1; i <= 40; i++)
      hits.push_back(make_line(3, 8'h33, 1, i));
    allocate_lines(0, make_line(3, 8'h33, 1, 0), hits);

    hold_answers[1] = 1'b1;
    fill(1, make_line(2, 8'h55, 0, 0));
    wait_quiet();
    for (int i = 1; i < 64; i++)
      fillers.push_back(make_line(2, 8'h55, 0, i));
    fill_tracker(fillers, entries, queued);
    $display("tracker read back as %0d entries, tags seen %b", entries, tags_seen);
    if (entries < 16 || entries > 32 || queued < 0)
      fail($sformatf("tracker took %0d snoops, expected 16 to 32", entries));
    if (tags_seen != TAGS'((64'd1 << entries) - 1))
      fail($sformatf("tags %b are not 0 to %0d", tags_seen, entries - 1));

    // the queued snoop takes the entry freed by one answer
    release_count[1] = 1;
    start = cycle;
    while (requests.exists(queued) && requests[queued].forwarded == 0 && cycle < start + 40)
      tick();
    if (!requests.exists(queued) || requests[queued].forwarded == 0)
      fail("queued snoop did not take the freed tracker entry");
    tick(20);

    // every entry busy, forward queue empty: screened snoops at one a cycle
    for (int phase = 0; phase < 2; phase++) begin
      start = -1;
      count = 0;
      sent = 0;
      while (start < 0 || cycle < start + 600) begin
        while (ha_queue.size() < 2) begin
          line_t line;
          if (phase == 0 || sent % 2 == 0)
            line = hits[sent % hits.size()];
          else
            line = make_line(5, 8'h40 + sent % 32, 0, sent % 64);
          void'(snoop(line, 0, 1, 1));
          sent++;
        end
        tick();
        if (snp_rsp_valid_seen) begin
          if (start < 0)
            start = cycle;
          count++;
        end
      end
      ha_queue.delete();
      while (requests.num() != entries)
        tick();
      $display("tracker full, phase %0d: %0d responses in 600 cycles", phase, count);
      if (count < 600)
        fail($sformatf("screened %0d snoops in 600 cycles with the tracker full", count));
    end

    // forward queue full too: out-of-range snoops still flow
    for (int i = 0; i < 4; i++)
      void'(snoop(fillers[entries + 1 + i]));
    tick(20);
    start = -1;
    count = 0;
    sent = 0;
    while (start < 0 || cycle < start + 300) begin
      while (ha_queue.size() < 2) begin
        void'(snoop(make_line(5, 8'h60 + sent % 32, 1, sent % 64), 0, 1, 1));
        sent++;
      end
      tick();
      if (snp_rsp_valid_seen) begin
        if (start < 0)
          start = cycle;
        count++;
      end
    end
    ha_queue.delete();
    $display("tracker and forward queue full: %0d out-of-range responses in 300 cycles", count);
    if (count < 300)
      fail($sformatf("screened %0d out-of-range snoops in 300 cycles with the forward queue full", count));

    finish_run(300);
  endtask

  task automatic test_responses();

    start_run(12000);
    configure_groups(5'b11111);
    p_error_answer = 0;

    // every slice holds lines of two shared pages and of two pages of its own
    for (int s = 0; s < 8; s++) begin
      fill(s, make_line(0, 8'h90, 0, s));
      fill(s, make_line(0, 8'h91, 0, s));
      fill(s, make_line(1, 8'h90 + s, 1, 0));
      fill(s, make_line(1, 8'h90 + s, 1, 1));
      fill(s, make_line(1, 8'hA0 + s, 1, 0));
    end
    wait_quiet();
    for (int s = 0; s < 8; s++)
      line_state[s][make_line(1, 8'h90 + s, 1, 1)] = ST_DIRTY;

    // answers and completions meeting at the port
    for (int round = 0; round < 4; round++) begin
      int stop;
      int sent;
      for (int s = 0; s < 8; s++)
        hold_answers[s] = 1'b1;
      for (int i = 0; i < 40; i++) begin
        if (i % 3 == 0)
          void'(snoop(make_line(0, 8'h90, 0, 8 + (i + 14 * round) % 56)));
        else if (i % 10 == 1)
          void'(snoop(make_line(1, 8'h90 + (2 * round + i / 10) % 8, 1, 1)));
        else
          void'(snoop(make_line(1, 8'h90 + i % 8, 1, 2 + (i + 7 * round) % 62)));
      end
      tick(150);
      answer_min = 1;
      answer_max = 1;
      p_error_answer = (round == 3) ? 100 : 0;
      wait_measure_from = cycle;
      for (int s = 0; s < 8; s++)
        hold_answers[s] = 1'b0;
      stop = cycle + 250;
      sent = 0;
      while (cycle < stop) begin
        while (ha_queue.size() < 2) begin
          void'(snoop(make_line(5, 8'h10 + sent % 64, sent % 2, sent % 64)));
          sent++;
        end
        tick();
      end
      ha_queue.delete();
      wait_quiet();
      p_error_answer = 0;
    end
    $display("worst wait at the response port: answers %0d, completions %0d cycles",
             answer_wait_max, completion_wait_max);
    if (answer_wait_max > 150 || completion_wait_max > 150)
      fail("a response waited more than 150 cycles at the response port");

    // slice responses that no snoop is waiting for
    answer_min = 1;
    answer_max = 8;
    for (int s = 0; s < 8; s++)
      hold_answers[s] = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(snoop(make_line(0, 8'h91, 0, 20 + i)));
    for (int i = 0; i < 4; i++)
      void'(snoop(make_line(1, 8'hA6, 1, 20 + i)));
    tick(40);
    for (int s = 0; s < 4; s++)
      release_count[s] = 6;
    tick(12);
    for (int t = 0; t < TAGS; t++) begin
      bogus_t b;
      b.tag = t;
      b.status = ERROR;
      if (tag_owner[t] == -1)
        bogus_queue[1].push_back(b);
      else begin
        if (!tag_pending[t][0])
          bogus_queue[0].push_back(b);
        if (!tag_pending[t][2])
          bogus_queue[2].push_back(b);
      end
    end
    tick(40);
    for (int s = 0; s < 8; s++)
      hold_answers[s] = 1'b0;
    wait_quiet();

    stray_answers();
    finish_run(400);
  endtask

  // slice answers around a forward

  localparam int STRAY_ID = 'hA86;
  localparam int STRAY_SLICE = 6;

  function automatic request_t request_record(int id);
    return requests.exists(id) ? requests[id] : finished[id];
  endfunction

  // One snoop shared of the line, forwarded to slice 6 alone. With offset 0
  // or less, an ERROR answer with the coming tag is driven that many cycles
  // from the forward. The real answer follows delay cycles after the forward.
  task automatic stray_case(line_t line, int latency, int tag, int offset, int delay);
    int id;
    int forward;
    string note;
    request_t r;

    hold_answers[STRAY_SLICE] = 1'b1;
    next_id = STRAY_ID;
    id = snoop(line, cycle + 3, 1'b0, 1'b0, 0);
    forward = cycle + 3 + latency;
    release_at[STRAY_SLICE].push_back(forward + delay);

    if (offset <= 0) begin
      bogus_t stray;
      stray.tag = tag;
      stray.status = ERROR;
      wait_until(forward + offset - 1);
      bogus_queue[STRAY_SLICE].push_back(stray);
      wait_until(forward + offset);
      if (!slc_rsp_valid[STRAY_SLICE] || slc_rsp_tag[STRAY_SLICE] != 5'(tag) || slc_rsp_status[STRAY_SLICE] != ERROR)
        fail($sformatf("bench: stray answer not driven in cycle %0d", forward + offset));
    end

    // the stray answer must have been placed against the real forward
    wait_until(forward);
    r = request_record(id);
    if (id != STRAY_ID || r.forwarded != 8'b0100_0000 || r.forward_cycle != forward || r.tag != tag)
      fail($sformatf("bench: snoop id %0d forwarded to %b in cycle %0d with tag %0d, planned for slice %0d in cycle %0d with tag %0d",
                     id, r.forwarded, r.forward_cycle, r.tag, STRAY_SLICE, forward, tag));

    wait_until(forward + delay);
    while (!request_done(id) && cycle < forward + delay + 40)
      tick();
    if (!request_done(id)) begin
      fail($sformatf("snoop id %0d has no response 40 cycles after its slice answer in cycle %0d",
                     id, forward + delay));
      report_and_finish();
    end
    r = finished[id];
    case (offset)
      -1: note = "stray ERROR answer in the cycle before the forward";
      0: note = "stray ERROR answer in the cycle of the forward";
      default: note = "no stray answer";
    endcase
    if (r.status != CLEAN)
      fail($sformatf("snoop id %0d answered with status %0d, slice %0d answered CLEAN in cycle %0d (%s)",
                     id, r.status, STRAY_SLICE, forward + delay, note));
    if (r.response_cycle <= forward + delay)
      fail($sformatf("snoop id %0d answered in cycle %0d, not after its slice answer in cycle %0d (%s)",
                     id, r.response_cycle, forward + delay, note));

    hold_answers[STRAY_SLICE] = 1'b0;
    wait_quiet();
  endtask

  task automatic stray_answers();
    line_t line;
    int id;
    int latency;
    int tag;

    id = config_write(1, '1);
    id = config_write(0, '0);
    wait_done(id);
    line = make_line(5, 8'h3C, 1, 6);
    fill(STRAY_SLICE, line);
    wait_quiet();

    // forward latency and tag with every tracker entry free
    id = snoop(line, 0, 1'b1, 1'b0, 0);
    wait_done(id);
    wait_quiet();
    if (finished[id].forwarded != 8'b0100_0000) begin
      fail($sformatf("snoop id %0d line %h forwarded to %b, expected slice %0d alone",
                     id, line, finished[id].forwarded, STRAY_SLICE));
      report_and_finish();
    end
    latency = finished[id].forward_cycle - finished[id].sent;
    tag = finished[id].tag;
    $display("forward to slice %0d after %0d cycles with tag %0d", STRAY_SLICE, latency, tag);

    // stray answer in the cycle before the forward, in its cycle, and none
    stray_case(line, latency, tag, -1, 4);
    stray_case(line, latency, tag, 0, 4);
    stray_case(line, latency, tag, 1, 1);
  endtask

  // An out-of-range snoop o whose banks are free may read the tables. Slice
  // s holds o's page, and o is sent around the allocation of x in o's
  // exclusion bank while slice t fills u in o's presence bank. o must still
  // be answered MISS, x must hit its allocation and u must reach slice t.
  task automatic outside_beside_allocation(int offset, int iteration);
    int s;
    int t;
    int id;
    int outside_id;
    int release_cycle;
    line_t x;
    line_t o;
    line_t u;
    line_t held;

    s = 1 + iteration % 7;
    t = 1 + (iteration + 3) % 7;
    x = make_line(0, 8'hC0 + iteration, 0, 2 * (iteration % 16));
    o = make_line(1, 8'hC0 + iteration, 0, 2 * (iteration % 16));
    u = make_line(0, 8'hC0 + iteration, 0, 33);
    held = make_line(0, 8'hC0 + iteration, 0, 63);
    fill(s, o);
    fill(0, held);
    wait_quiet();

    hold_answers[0] = 1'b1;

    id = snoop(x);
    wait_until(cycle + LATENCY + 4);
    release_cycle = cycle + 8;
    release_at[0].push_back(release_cycle);
    outside_id = snoop(o, release_cycle + offset);
    fill(t, u, release_cycle + offset - iteration % 6);
    wait_until(release_cycle + 1);
    hold_answers[0] = 1'b0;
    wait_done(id);
    wait_done(outside_id);
    wait_quiet();
    tick(10);

    id = snoop(x, 0, 0, 1);
    wait_done(id);
    id = snoop(u);
    wait_done(id);
    evict(t, u);
    evict(s, o);
    evict(0, held);
    wait_quiet();
  endtask

  task automatic test_config();
    page_t base_page;
    line_t held [7];
    int id;

    start_run(10000);
    base_page = {group_tag(0), 8'h50, 1'b0};
    for (int i = 0; i < 7; i++) begin
      held[i] = {base_page + 36'(i) - 36'd1, 6'(i)};
      fill(1, held[i]);
      fill(4, held[i] ^ 42'h20);
    end
    wait_quiet();

    // after reset nothing is shared
    for (int i = 0; i < 7; i++)
      id = snoop(held[i]);
    wait_quiet();

    // out-of-range snoops beside an allocation and an update
    configure_groups(5'b00001);
    for (int offset = -3; offset <= 10; offset++)
      outside_beside_allocation(offset, offset + 3);
    id = config_write(0, '1);
    id = config_write(1, '0);
    wait_quiet();

    // each pair, bounds inclusive, written and snooped at once
    for (int k = 0; k < 16; k++) begin
      id = config_write(2 * k + 1, base_page + 36'd2);
      id = snoop(held[2]);
      wait_done(id);
      id = config_write(2 * k, base_page);
      for (int i = 0; i < 5; i++)
        id = snoop(held[i]);
      wait_quiet();
      id = config_write(2 * k, base_page + 36'd3);
      id = snoop(held[1]);
      id = snoop(held[3]);
      wait_quiet();
    end

    // reserved registers and reserved opcodes change nothing
    for (int k = 0; k < 16; k++) begin
      id = config_write(33 + 2 * k, base_page + 36'd4);
      id = config_write(32 + 2 * k, base_page - 36'd1);
    end
    for (int op = 5; op < 8; op++) begin
      id = request(KIND_RESERVED, 3'(op), config_address(1, base_page + 36'd4));
      id = request(KIND_RESERVED, 3'(op), config_address(0, base_page - 36'd1));
      id = request(KIND_RESERVED, 3'(op), {held[1], 6'h00});
    end
    for (int i = 0; i < 7; i++)
      id = snoop(held[i]);
    wait_quiet();

    // bits 11:6 of a write and 5:0 of a snoop are ignored
    id = request(KIND_CONFIG, OP_CONFIG, {base_page + 36'd1, 6'h2A, 6'd7});
    id = request(KIND_CONFIG, OP_CONFIG, {base_page + 36'd1, 6'h15, 6'd6});
    for (int i = 0; i < 7; i++)
      id = request(KIND_SNOOP, 3'(i % 4), {held[i], 6'(8 * i + 3)});
    wait_quiet();

    // every bit of every base and limit compare, with single-page ranges
    for (int k = 0; k < 16; k++)
      id = config_write(2 * k, '1);
    wait_quiet();
    // Pages differing above bit 8 share the row, which three tags saturate,
    // so only the nine lower neighbours need lines of their own.
    for (int batch = 0; batch < 8; batch++) begin
      page_t pages [4];
      line_t lines [$];
      lines.delete();
      for (int j = 0; j < 4; j++) begin
        pages[j] = {4'($urandom), 32'($urandom)};
        if (batch >= 4)
          pages[j] = ~pages[j];
        lines.push_back({pages[j], 6'(j)});
        for (int i = 0; i < 36; i++)
          lines.push_back({pages[j] ^ (36'd1 << i), 6'(j)});
        for (int i = 0; i < 37; i++)
          if (i <= 9 || i == 21 || i == 31)
            fill((batch + j) % 8, lines[37 * j + i]);
      end
      wait_quiet();
      for (int j = 0; j < 4; j++) begin
        id = config_write(2 * (4 * (batch % 4) + j) + 1, pages[j]);
        id = config_write(2 * (4 * (batch % 4) + j), pages[j]);
      end
      foreach (lines[i])
        id = snoop(lines[i]);
      for (int j = 0; j < 4; j++)
        id = config_write(2 * (4 * (batch % 4) + j), '1);
      wait_quiet();
    end

    // random writes, each followed at once by a snoop
    for (int i = 0; i < 300; i++) begin
      int index;
      int register_number;
      page_t value;
      register_number = chance(200) ? pick(32, 63) : pick(0, 7);
      case (pick(0, 4))
        0: value = '1;
        1: value = '0;
        default: value = base_page + 36'(pick(-2, 6));
      endcase
      index = pick(0, 6);
      while (line_busy(held[index]) || ha_queue.size() > 2)
        tick();
      id = config_write(register_number, value);
      id = snoop(held[index]);
      if (chance(100))
        id = request(KIND_RESERVED, 3'(pick(5, 7)), config_address(pick(0, 63), value));
    end
    wait_quiet();
    finish_run(600);
  endtask

  task automatic reset_pulse(int length);
    real offset;
    offset = 0.1 + 0.8 * real'(pick(0, 100)) / 100.0;
    @(posedge clk);
    #(period_ns * offset) rst_n = 1'b0;
    #(period_ns * length) rst_n = 1'b1;
  endtask

  // The first requests after a reset go in the first cycle with a credit.
  task automatic after_reset_check(int round);
    int id;
    line_t x;
    x = make_line(2, 8'h30 + round, round % 2, 5);
    while (in_reset_phase)
      tick();
    id = config_write(5, group_last_page(2));
    for (int s = 0; s < 8; s++)
      fill(s, x ^ 42'(s + 1));
    tick();
    if (!request_sent(id) || (requests.exists(id) ? requests[id].sent : finished[id].sent) != first_credit_cycle + 1)
      fail("first request after reset not sent in the first cycle after the credits returned");
    wait_done(id);
    id = config_write(4, group_first_page(2));
    wait_quiet();
    for (int s = 0; s < 8; s++) begin
      id = snoop(x ^ 42'(s + 1));
      wait_done(id);
      if (!finished[id].forwarded[s])
        fail($sformatf("fill sent by slice %0d in the first cycle after reset was lost", s));
    end
    configure_groups(5'b11111);
  endtask

  // Fills every way of one set in each exclusion bank, so that a way the
  // clearing missed would still hit after reset.
  function automatic line_t stale_line(int bank, int way);
    return make_line(1, 8'h81 + 4 * way, 1, 12 + bank);
  endfunction

  function automatic line_t stale_page_line(int way);
    return make_line(1, 8'h81 + 4 * way, 1, 40);
  endfunction

  task automatic fill_all_ways();
    line_t lines [$];
    int id;
    for (int way = 0; way < 4; way++) begin
      fill(3, stale_page_line(way));
      for (int bank = 0; bank < 2; bank++)
        lines.push_back(stale_line(bank, way));
    end
    wait_quiet();
    foreach (lines[i]) begin
      id = snoop(lines[i]);
      wait_done(id);
      tick(10);
    end
    foreach (lines[i]) begin
      id = snoop(lines[i], 0, 0, 1);
      wait_done(id);
    end
  endtask

  task automatic check_cleared_ways();
    int id;
    for (int way = 0; way < 4; way++)
      fill(3, stale_page_line(way));
    wait_quiet();
    for (int way = 0; way < 4; way++)
      for (int bank = 0; bank < 2; bank++) begin
        id = snoop(stale_line(bank, way));
        wait_done(id);
        if (finished[id].forwarded == 0)
          fail($sformatf("line %h allocated before reset still hits after it", stale_line(bank, way)));
      end
    for (int way = 0; way < 4; way++)
      evict(3, stale_page_line(way));
    wait_quiet();
  endtask

  task automatic test_reset();
    start_run(16000);
    build_pool();
    reset_garbage = 1'b1;
    configure_groups(5'b11111);

    for (int round = 0; round < 4; round++) begin
      if (round == 0 || round == 3) begin
        wait_quiet();
        fill_all_ways();
      end
      random_knobs(1);
      tick(pick(150, 450));
      case (round)
        0: reset_pulse(4);
        1: reset_pulse(pick(5, 40));
        2: begin
          // a second reset during the table clearing restarts it
          reset_pulse(4);
          tick(pick(20, 200));
          reset_pulse(4);
        end
        default: reset_pulse(4);
      endcase
      stop_traffic();
      after_reset_check(round);
      if (round == 0 || round == 3)
        check_cleared_ways();
    end
    reset_garbage = 1'b0;
    random_traffic(600, 1);
    $display("resets: %0d, first credit after release: %p", reset_count, credit_delay);
    finish_run(500);
  endtask

  // The 128th line of aliased pages in one way goes to the overflow count,
  // and the set forwards everything until both drain.
  task automatic count_overflow();
    line_t other;
    int id;
    other = make_line(1, 8'h21, 0, 0);
    for (int i = 0; i < 64; i++) begin
      fill(4, make_line(0, 8'h21, 0, i));
      fill(4, make_line(4, 8'h21, 0, i));
    end
    wait_quiet();
    if (!model.saturated(4, other))
      fail("bench: overflow count not reached");
    id = snoop(other);
    wait_done(id);
    for (int i = 0; i < 64; i++)
      evict(4, make_line(4, 8'h21, 0, i));
    wait_quiet();
    id = snoop(other);
    wait_done(id);
    for (int i = 0; i < 64; i++)
      evict(4, make_line(0, 8'h21, 0, i));
    wait_quiet();
    id = snoop(other);
    wait_done(id);
    if (finished[id].forwarded != 0)
      fail("drained set still forwards");
  endtask

  task automatic test_random(int seed);
    start_run(20000);
    build_pool();
    configure_groups(5'b11111);
    if (seed % 2 == 0)
      count_overflow();
    random_traffic(seed % 2 == 0 ? 5500 : 7000, seed % 2 == 0 ? 2 : 1);
    finish_run(2000);
  endtask

  // test selection
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    model = new();
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = -1;
      tag_pending[t] = '0;
    end
    for (int s = 0; s < 8; s++) begin
      hold_answers[s] = 1'b0;
      answer_after_events[s] = 1'b0;
      ev_credits[s] = 0;
      release_count[s] = 0;
      events_sent[s] = 0;
    end

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "fill_race": test_fill_race();
      "exclusion_dup": test_exclusion_dup();
      "event_starve": test_event_starve();
      "two_slice_starve": test_two_slice_starve();
      "tracker_full": test_tracker_full();
      "responses": test_responses();
      "config": test_config();
      "reset": test_reset();
      "random": test_random(seed);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        report_and_finish();
      end
    endcase
  end

endmodule
