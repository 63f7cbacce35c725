// Four-state run of the RTL from an all-X start, with a little traffic after reset
module four_state_tb;

  localparam int SLICES = 8;
  localparam int OPERATIONS = 40;
  localparam int TIMEOUT = 1500;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // Data inputs are driven X whenever their valid is low.
  logic        snp_req_valid = 1'b0;
  logic [2:0]  snp_req_op = 'x;
  logic [11:0] snp_req_id = 'x;
  logic [47:0] snp_req_addr = 'x;
  wire         snp_req_credit;
  wire         snp_rsp_valid;
  wire  [11:0] snp_rsp_id;
  wire  [1:0]  snp_rsp_status;

  wire  [SLICES-1:0]       snp_valid;
  wire  [SLICES-1:0][1:0]  snp_op;
  wire  [SLICES-1:0][4:0]  snp_tag;
  wire  [SLICES-1:0][47:6] snp_addr;
  logic [SLICES-1:0]       rsp_valid = '0;
  logic [SLICES-1:0][4:0]  rsp_tag = 'x;
  logic [SLICES-1:0][1:0]  rsp_status = 'x;
  logic [SLICES-1:0]       evt_valid = '0;
  logic [SLICES-1:0][1:0]  evt_op = 'x;
  logic [SLICES-1:0][47:6] evt_addr = 'x;
  wire  [SLICES-1:0]       evt_credit;

`define SLICE(i) \
    .slc``i``_snp_valid (snp_valid[i]), .slc``i``_snp_op (snp_op[i]), .slc``i``_snp_tag (snp_tag[i]), \
    .slc``i``_snp_addr (snp_addr[i]), .slc``i``_rsp_valid (rsp_valid[i]), .slc``i``_rsp_tag (rsp_tag[i]), \
    .slc``i``_rsp_status (rsp_status[i]), .slc``i``_evt_valid (evt_valid[i]), .slc``i``_evt_op (evt_op[i]), \
    .slc``i``_evt_addr (evt_addr[i]), .slc``i``_evt_credit (evt_credit[i])

  apiary_sf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (),
    .snp_req_valid  (snp_req_valid),
    .snp_req_op     (snp_req_op),
    .snp_req_id     (snp_req_id),
    .snp_req_addr   (snp_req_addr),
    .snp_req_credit (snp_req_credit),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_status (snp_rsp_status),
    `SLICE(0), `SLICE(1), `SLICE(2), `SLICE(3), `SLICE(4), `SLICE(5), `SLICE(6), `SLICE(7)
  );

  // traffic
  // Slice 8 stands for the snoop channel. Range 0 covers pages 0x100
  // to 0x1ff, each slice fills lines of its own page, and the snoops go to
  // filled, unfilled and out-of-range lines.
  int          target [OPERATIONS];
  logic [2:0]  code [OPERATIONS];
  logic [47:0] address [OPERATIONS];
  int          operations = 0;

  function automatic logic [47:0] line(int page, int offset);
    return {24'h0, page[23:0]} << 12 | offset << 6;
  endfunction

  task automatic add(int slice, logic [2:0] op, logic [47:0] addr);
    target[operations] = slice;
    code[operations] = op;
    address[operations] = addr;
    operations++;
  endtask

  initial begin
    add(8, 3'b100, 48'h100 << 12 | 0);
    add(8, 3'b100, 48'h1ff << 12 | 1);
    for (int s = 0; s < SLICES; s += 2) add(s, 2'b00, line('h100 + s, s));
    for (int s = 0; s < SLICES; s++) add(8, 3'(s % 4), line('h100 + s, s));
    add(8, 3'b000, line('h5000, 3));
    add(8, 3'b101, line('h100, 0));
    add(1, 2'b00, line('h100, 0));
    add(8, 3'b010, line('h100, 0));
    add(2, 2'b01, line('h102, 2));
    add(8, 3'b001, line('h102, 2));
    add(8, 3'b000, line('h101, 1));
    add(8, 3'b000, line('h101, 1));
    add(3, 2'b10, line('h103, 0));
    add(8, 3'b100, 48'h7 << 12 | 40);
    for (int s = 0; s < SLICES; s++) add(s, 2'b00, line('h180, s));
    add(8, 3'b011, line('h180, 4));
  end

  // run
  int  reset_cycles = 4;
  int  cycle = 0;
  int  next = 0;
  int  snoop_credits = 0;
  int  event_credits [SLICES];
  int  credits_returned = 0;
  int  sent = 0;
  int  answered = 0;
  int  forwarded = 0;
  int  x_controls = 0;
  int  x_data = 0;
  logic [4:0] pending [SLICES][32];
  int  pending_count [SLICES];

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles)) $display("reset held %0d cycles", reset_cycles);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) if (rst_n) begin
    logic [2*SLICES+1:0] controls;

    // checks
    // Control outputs must be known in every cycle after reset. Data outputs
    // may be X while their valid is low, so they are checked only under it.
    controls = {snp_req_credit, snp_rsp_valid, snp_valid, evt_credit};
    if (^controls === 1'bx) begin
      x_controls++;
      if (x_controls <= 10)
        $display("cycle %0d: control output unknown: snp_req_credit %b snp_rsp_valid %b slc_snp_valid %b slc_evt_credit %b",
                 cycle, snp_req_credit, snp_rsp_valid, snp_valid, evt_credit);
    end
    if (snp_rsp_valid === 1'b1 && ^{snp_rsp_id, snp_rsp_status} === 1'bx) begin
      x_data++;
      $display("cycle %0d: snoop response with unknown id or status", cycle);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (snp_valid[s] === 1'b1 && ^{snp_op[s], snp_tag[s], snp_addr[s]} === 1'bx) begin
        x_data++;
        $display("cycle %0d: slice %0d snoop with unknown fields", cycle, s);
      end
    end

    // credits and answers
    if (snp_req_credit === 1'b1) begin
      snoop_credits++;
      credits_returned++;
    end
    if (snp_rsp_valid === 1'b1) answered++;
    for (int s = 0; s < SLICES; s++) begin
      if (evt_credit[s] === 1'b1) begin
        event_credits[s]++;
        credits_returned++;
      end
    end

    // slice responses, odd slices MISS and even ones CLEAN
    // A slice answers at the earliest in the cycle after the forward, so the
    // forwards of this cycle are queued after the answers are chosen.
    for (int s = 0; s < SLICES; s++) begin
      rsp_valid[s] = 1'b0;
      rsp_tag[s] = 'x;
      rsp_status[s] = 'x;
      if (pending_count[s] > 0 && (cycle + s) % 3 == 0) begin
        rsp_valid[s] = 1'b1;
        rsp_tag[s] = pending[s][0];
        for (int k = 1; k < 32; k++) pending[s][k - 1] = pending[s][k];
        pending_count[s]--;
        rsp_status[s] = s % 2 ? 2'b00 : 2'b01;
      end
      if (snp_valid[s] === 1'b1) begin
        forwarded++;
        pending[s][pending_count[s]] = snp_tag[s];
        pending_count[s]++;
      end
    end

    // requests and events, one every eight cycles once a credit is held
    snp_req_valid = 1'b0;
    {snp_req_op, snp_req_id, snp_req_addr} = 'x;
    evt_valid = '0;
    evt_op = 'x;
    evt_addr = 'x;
    if (next < operations && cycle % 8 == 0) begin
      if (target[next] == 8 && snoop_credits > 0) begin
        snp_req_valid = 1'b1;
        snp_req_op = code[next];
        snp_req_id = 12'(next);
        snp_req_addr = address[next];
        snoop_credits--;
        sent++;
        next++;
      end else if (target[next] < 8 && event_credits[target[next]] > 0) begin
        evt_valid[target[next]] = 1'b1;
        evt_op[target[next]] = code[next][1:0];
        evt_addr[target[next]] = address[next][47:6];
        event_credits[target[next]]--;
        next++;
      end
    end

    cycle++;
    if ((next == operations && answered == sent && cycle > 600) || cycle == TIMEOUT) begin
      $display("cycles checked %0d, operations %0d of %0d, requests %0d, answered %0d, forwarded %0d, credits returned %0d",
               cycle, next, operations, sent, answered, forwarded, credits_returned);
      $display("unknown control outputs in %0d cycles, unknown fields under a valid %0d", x_controls, x_data);
      if (x_controls == 0 && x_data == 0 && next == operations && answered == sent && forwarded > 0)
        $display("four_state: PASS");
      else
        $display("four_state: FAIL");
      $finish;
    end
  end

endmodule
