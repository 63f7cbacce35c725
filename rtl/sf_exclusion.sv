// Exclusion cache: two banks on PA[6], four 256x34 ways each, holding
// {valid, PA[47:15]} per set PA[14:7]. Each bank runs one fill invalidation at
// a time (read all ways, compare, clear every matching way) and reserves the
// bank for its read and write; a displaced access is retried in the next
// cycle. Allocations take the bank only when no invalidation holds it, and a
// snoop that loses its lookup to an allocation reads the bypass register.
module sf_exclusion (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            clearing,
  input  logic [7:0]      clear_address,

  input  logic            snoop_read,
  input  logic [14:6]     snoop_index,
  input  logic [47:7]     snoop_line,
  output logic            hit,
  output logic [3:0]      ways_valid,

  input  logic [1:0]      displace,
  output logic [1:0]      busy,

  input  logic [7:0]      request,
  input  logic [7:0][47:6] request_line,
  output logic [7:0]      grant,
  output logic [7:0]      done,

  input  logic            allocate,
  input  logic [47:6]     allocate_line,
  input  logic [3:0]      allocate_ways
);

  logic [1:0][3:0][33:0] read_data;
  logic [1:0][7:0]       bank_grant;
  logic [1:0][7:0]       bank_done;
  logic [1:0]            allocate_here;
  logic [1:0]            lookup_q;
  logic [1:0]            lookup_lost_q;
  logic [1:0]            lookup_hit;
  logic [1:0][3:0]       allocate_way;

  // bypass register, the last allocation written
  logic [7:0]  bypass_set;
  logic [32:0] bypass_tag;

  always_ff @(posedge clk) begin
    if (|allocate_here) begin
      bypass_set <= allocate_line[14:7];
      bypass_tag <= allocate_line[47:15];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        reading;
    logic        comparing;
    logic        writing;
    logic        read_ok;
    logic        write_ok;
    logic        idle_next;
    logic [2:0]  op_slice;
    logic [7:0]  op_set;
    logic [32:0] op_tag;
    logic [3:0]  op_mask;
    logic [3:0]  match;
    logic [7:0]  candidates;
    logic [2:0]  priority_pointer;
    logic [2:0]  pick;
    logic        pick_valid;
    logic [1:0]  victim;
    logic [3:0]  free_ways;
    logic [1:0]  way;

    assign read_ok = reading & ~displace[b];
    assign write_ok = writing & ~displace[b];
    assign idle_next = (~reading & ~comparing & ~writing) | write_ok;
    assign busy[b] = reading | writing;

    // round-robin grant among the slices whose fill is in this bank
    for (genvar s = 0; s < 8; s++) begin : g_candidate
      assign candidates[s] = request[s] & (request_line[s][6] == 1'(b));
    end

    always_comb begin
      pick = priority_pointer;
      pick_valid = 1'b0;
      for (int offset = 7; offset >= 0; offset--) begin
        if (candidates[3'(priority_pointer + 3'(offset))]) begin
          pick = 3'(priority_pointer + 3'(offset));
          pick_valid = 1'b1;
        end
      end
    end

    for (genvar s = 0; s < 8; s++) begin : g_grant
      assign bank_grant[b][s] = idle_next & pick_valid & (pick == 3'(s));
      assign bank_done[b][s] = write_ok & (op_slice == 3'(s));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        reading <= 1'b0;
        comparing <= 1'b0;
        writing <= 1'b0;
        priority_pointer <= 3'd0;
      end else begin
        reading <= (idle_next & pick_valid) | (reading & displace[b]);
        comparing <= read_ok;
        writing <= comparing | (writing & displace[b]);
        if (idle_next & pick_valid) begin
          priority_pointer <= pick + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (idle_next & pick_valid) begin
        op_slice <= pick;
        op_set <= request_line[pick][14:7];
        op_tag <= request_line[pick][47:15];
      end
      if (comparing) begin
        op_mask <= match;
      end
    end

    // allocation, an invalid way first, else the bank's round-robin victim
    assign allocate_here[b] = allocate & (allocate_line[6] == 1'(b)) & ~busy[b];
    assign free_ways = ~allocate_ways;

    always_comb begin
      if (free_ways[0]) begin
        way = 2'd0;
      end else if (free_ways[1]) begin
        way = 2'd1;
      end else if (free_ways[2]) begin
        way = 2'd2;
      end else if (free_ways[3]) begin
        way = 2'd3;
      end else begin
        way = victim;
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_select
      assign allocate_way[b][w] = allocate_here[b] & (way == 2'(w));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        victim <= 2'd0;
      end else if (allocate_here[b] & (free_ways == 4'd0)) begin
        victim <= victim + 2'd1;
      end
    end

    // snoop lookup, displaced by an allocation write in the same bank
    // An out-of-range snoop may read here too, and the snoop pipe then
    // ignores its hit.
    logic snoop_here;

    assign snoop_here = snoop_read & (snoop_index[6] == 1'(b));

    always_ff @(posedge clk) begin
      if (reset) begin
        lookup_q[b] <= 1'b0;
        lookup_lost_q[b] <= 1'b0;
      end else begin
        lookup_q[b] <= snoop_here & ~allocate_here[b];
        lookup_lost_q[b] <= snoop_here & allocate_here[b];
      end
    end

    logic [3:0] way_hit;

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic        inv_write;
      logic        enable;
      logic        write;
      logic [7:0]  address;
      logic [33:0] write_data;

      assign inv_write = write_ok & op_mask[w];
      assign enable = clearing | read_ok | inv_write | allocate_way[b][w] | (snoop_here & ~allocate_here[b]);
      assign write = clearing | inv_write | allocate_way[b][w];
      assign write_data = allocate_way[b][w] ? {1'b1, allocate_line[47:15]} : 34'd0;

      always_comb begin
        if (clearing) begin
          address = clear_address;
        end else if (read_ok | write_ok) begin
          address = op_set;
        end else if (allocate_here[b]) begin
          address = allocate_line[14:7];
        end else begin
          address = snoop_index[14:7];
        end
      end

      sf_sram_256x34 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[b][w])
      );

      // invalidation and lookup compares beside the macro
      assign match[w] = read_data[b][w][33] & (read_data[b][w][32:0] == op_tag);
      assign way_hit[w] = read_data[b][w][33] & (read_data[b][w][32:0] == snoop_line[47:15]);
    end

    assign lookup_hit[b] = lookup_q[b] & (|way_hit);

    always @(posedge clk) begin
      if (!reset && !clearing) begin
        assert (!(snoop_here && busy[b] && !displace[b]));
      end
    end
  end

  assign grant = bank_grant[0] | bank_grant[1];
  assign done = bank_done[0] | bank_done[1];

  // S2 result
  logic bypass_hit;

  assign bypass_hit = (|lookup_lost_q) & (bypass_set == snoop_line[14:7]) & (bypass_tag == snoop_line[47:15]);

  always_ff @(posedge clk) begin
    hit <= (|lookup_hit) | bypass_hit;
    if (lookup_q[0]) begin
      ways_valid <= {read_data[0][3][33], read_data[0][2][33], read_data[0][1][33], read_data[0][0][33]};
    end else if (lookup_q[1]) begin
      ways_valid <= {read_data[1][3][33], read_data[1][2][33], read_data[1][1][33], read_data[1][0][33]};
    end else begin
      ways_valid <= 4'hf;
    end
  end

endmodule
