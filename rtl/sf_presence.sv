// Presence table of one slice: two 256x64 banks split on PA[12], with the
// snoop lookup beside the macros and the in-order update of the slice's events.
// An update reads its row in cycle e, computes the new row in e+1 and writes it
// in e+2. The next event may read in e+1 and takes the computed row by bypass
// when it hits the same row. An aged snoop may displace one access: a displaced
// write is retried in the next cycle and the younger events are read again.
module sf_presence (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clearing,
  input  logic [7:0]   clear_address,

  input  logic         snoop_read,
  input  logic [20:12] snoop_page,
  input  logic [17:0]  snoop_tag,
  output logic         present,

  input  logic [1:0]   displace,
  output logic [1:0]   busy,

  output logic [2:0]   update_index,
  input  logic         update_valid,
  input  logic         update_skip,
  input  logic         update_fill,
  input  logic [47:12] update_page,
  output logic         written,
  output logic [2:0]   written_index
);

  // Row layout: count 0 [6:0], tag 0 [24:7], count 1 [31:25], tag 1 [49:32],
  // overflow count [63:50]. A way is valid while its count is non-zero.

  logic [1:0][63:0] read_data;

  // read stage
  logic        read_valid;
  logic [2:0]  read_index;
  logic        read_bank;
  logic [7:0]  read_row;
  logic [17:0] read_tag;
  logic        read_fill;

  // compute stage
  logic        compute_valid;
  logic [2:0]  compute_index;
  logic        compute_bank;
  logic [7:0]  compute_row;
  logic [17:0] compute_tag;
  logic        compute_fill;

  // write stage
  logic        write_valid;
  logic [2:0]  write_index;
  logic        write_bank;
  logic [7:0]  write_row;
  logic [63:0] pending_row;

  logic [2:0]  next_index;
  logic        write_displaced;
  logic        read_displaced;
  logic        write_done;
  logic        read_done;
  logic [2:0]  pointer;
  logic        next_write_valid;
  logic        next_write_bank;
  logic        reserve;
  logic        load_write;

  assign write_displaced = write_valid & displace[write_bank];
  assign read_displaced = read_valid & displace[read_bank];
  assign write_done = write_valid & ~write_displaced;
  assign read_done = read_valid & ~read_displaced & ~write_displaced;

  // next event to read
  // After a displaced write the events behind it are read again from the
  // oldest one in flight, so that they see the retried write.
  always_comb begin
    pointer = next_index;
    if (write_displaced & compute_valid) begin
      pointer = compute_index;
    end else if (read_valid & (write_displaced | read_displaced)) begin
      pointer = read_index;
    end
  end

  assign update_index = pointer;
  assign next_write_valid = write_displaced | compute_valid;
  assign next_write_bank = write_displaced ? write_bank : compute_bank;
  assign reserve = update_valid & ~(next_write_valid & (next_write_bank == update_page[12]));
  assign load_write = compute_valid & ~write_displaced;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 3'd0;
      read_valid <= 1'b0;
      compute_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      next_index <= (reserve | update_skip) ? pointer + 3'd1 : pointer;
      read_valid <= reserve;
      compute_valid <= read_done;
      write_valid <= next_write_valid;
    end
  end

  assign busy[0] = (read_valid & ~read_bank) | (write_valid & ~write_bank);
  assign busy[1] = (read_valid & read_bank) | (write_valid & write_bank);
  assign written = write_done;
  assign written_index = write_index;

  // stage registers
  logic read_clk;
  logic compute_clk;
  logic write_clk;

  sf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reserve),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sf_clock_gate u_compute_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
  );

  sf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge read_clk) begin
    read_index <= pointer;
    read_bank <= update_page[12];
    read_row <= update_page[20:13];
    read_tag <= update_page[38:21] ^ {9'd0, update_page[47:39]};
    read_fill <= update_fill;
  end

  always_ff @(posedge compute_clk) begin
    compute_index <= read_index;
    compute_bank <= read_bank;
    compute_row <= read_row;
    compute_tag <= read_tag;
    compute_fill <= read_fill;
  end

  // row update
  // The row in the write stage is older than the one being computed and is
  // not yet in the macro, so it replaces the read data when the rows match.
  logic [63:0] old_row;
  logic [63:0] new_row;
  logic [6:0]  count0;
  logic [6:0]  count1;
  logic [13:0] overflow;
  logic        match0;
  logic        match1;

  assign old_row = (write_valid & (write_bank == compute_bank) & (write_row == compute_row)) ? pending_row : read_data[compute_bank];
  assign count0 = old_row[6:0];
  assign count1 = old_row[31:25];
  assign overflow = old_row[63:50];
  assign match0 = (count0 != 7'd0) & (old_row[24:7] == compute_tag);
  assign match1 = (count1 != 7'd0) & (old_row[49:32] == compute_tag);

  always_comb begin
    new_row = old_row;
    if (compute_fill) begin
      if (match0 & (count0 != 7'h7f)) begin
        new_row[6:0] = count0 + 7'd1;
      end else if (match1 & (count1 != 7'h7f)) begin
        new_row[31:25] = count1 + 7'd1;
      end else if (~match0 & ~match1 & (overflow == 14'd0) & (count0 == 7'd0)) begin
        new_row[24:0] = {compute_tag, 7'd1};
      end else if (~match0 & ~match1 & (overflow == 14'd0) & (count1 == 7'd0)) begin
        new_row[49:25] = {compute_tag, 7'd1};
      end else begin
        new_row[63:50] = overflow + 14'd1;
      end
    end else begin
      if (match0) begin
        new_row[6:0] = count0 - 7'd1;
      end else if (match1) begin
        new_row[31:25] = count1 - 7'd1;
      end else if (overflow != 14'd0) begin
        new_row[63:50] = overflow - 14'd1;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    write_index <= compute_index;
    write_bank <= compute_bank;
    write_row <= compute_row;
    pending_row <= new_row;
  end

  // banks
  logic [1:0] snoop_read_q;
  logic [1:0] bank_hit;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_use;
    logic       read_use;
    logic       snoop_use;
    logic       enable;
    logic       write;
    logic [7:0] address;
    logic       way0_hit;
    logic       way1_hit;

    assign write_use = write_done & (write_bank == 1'(b));
    assign read_use = read_valid & ~displace[b] & (read_bank == 1'(b));
    assign snoop_use = snoop_read & (snoop_page[12] == 1'(b));
    assign enable = clearing | write_use | read_use | snoop_use;
    assign write = clearing | write_use;

    always_comb begin
      if (clearing) begin
        address = clear_address;
      end else if (write_use) begin
        address = write_row;
      end else if (read_use) begin
        address = read_row;
      end else begin
        address = snoop_page[20:13];
      end
    end

    sf_sram_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (clearing ? 64'd0 : pending_row),
      .read_data  (read_data[b])
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        snoop_read_q[b] <= 1'b0;
      end else begin
        snoop_read_q[b] <= snoop_use;
      end
    end

    // lookup compare, kept shallow behind the macro
    assign way0_hit = (read_data[b][6:0] != 7'd0) & (read_data[b][24:7] == snoop_tag);
    assign way1_hit = (read_data[b][31:25] != 7'd0) & (read_data[b][49:32] == snoop_tag);
    assign bank_hit[b] = snoop_read_q[b] & (way0_hit | way1_hit | (read_data[b][63:50] != 14'd0));

    always @(posedge clk) begin
      if (!reset && !clearing) begin
        assert (!(snoop_use && (write_use || read_use)));
      end
    end
  end

  // The read may be an out-of-range snoop's, which the snoop pipe ignores.
  always_ff @(posedge clk) begin
    present <= |bank_hit;
  end

endmodule
