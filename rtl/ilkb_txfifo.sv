module ilkb_txfifo #(
  parameter int NCH = 64,
  parameter int QW  = 7
) (
  input  logic           clk_a,
  input  logic           scan_en,
  input  logic           rst_a_n,
  input  logic           wr_valid,
  input  logic [145:0]   wr_entry,
  output logic [4:0]     wr_space,
  output logic           link_up,
  output logic           flush,
  output logic [NCH-1:0] flush_queues,

  input  logic           clk_b,
  input  logic           rst_b_n,
  output logic           rd_valid,
  output logic [145:0]   rd_entry,
  input  logic           rd_pop,
  input  logic [3:0]     unsent,
  output logic           a_reset_seen
);

  localparam int ENTRY_W = 146;
  localparam int DEPTH   = 16;

  localparam int QUEUE_LSB = 138;
  localparam int FIRST_BIT = 136;
  localparam int LAST_BIT  = 135;

  // each side exports its link state as {ready, linked}, coded 00 fresh,
  // 10 waiting, 11 linked and 01 flushing, so every step changes one bit.
  // a side is fresh after its own reset or a flush, and waits there until the
  // far side is not linked. a linked side that sees the far side not ready
  // flushes. clk_b first finishes the burst it has started, then drops the rest
  // and pulses a_reset_seen. clk_a reports the unread queues with flush.
  // clk_a publishes a gray count of whole bursts rather than its write
  // pointer, so the count steps by one per burst and clk_b never sees part of
  // a burst. the gray pointers have no domain reset. a side clears its own pointer as
  // it leaves fresh, while the far side is not linked, so a pointer never jumps
  // while the far side reads it.

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  logic a_ready;
  logic a_linked;
  logic b_ready;
  logic b_linked;

  logic [4:0] burst_gray;
  logic [4:0] read_gray;

  // clk_a side

  logic b_seen_ready;
  logic b_seen_linked;
  logic [4:0] read_gray_seen;

  ilkb_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync_b_state (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     ({b_ready, b_linked}),
    .q     ({b_seen_ready, b_seen_linked})
  );

  ilkb_sync #(.WIDTH(5), .RESET_VALUE(5'd0)) u_sync_read_gray (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  logic a_fresh;
  logic a_waiting;
  logic a_exchanging;
  logic a_flushing;

  assign a_fresh      = !a_ready && !a_linked;
  assign a_waiting    = a_ready && !a_linked;
  assign a_exchanging = a_ready && a_linked;
  assign a_flushing   = !a_ready && a_linked;

  assign link_up = a_exchanging;

  logic       write;
  logic [4:0] write_ptr;
  logic [4:0] burst_count;
  logic [4:0] read_ptr_seen;
  logic       scan_done;

  assign write     = wr_valid && a_exchanging;
  assign scan_done = read_ptr_seen == write_ptr;

  // a state
  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      a_ready  <= 1'b0;
      a_linked <= 1'b0;
    end else if (a_fresh) begin
      if (!(b_seen_ready && b_seen_linked)) begin
        a_ready <= 1'b1;
      end
    end else if (a_waiting) begin
      if (b_seen_ready) begin
        a_linked <= 1'b1;
      end
    end else if (a_exchanging) begin
      if (!b_seen_ready) begin
        a_ready <= 1'b0;
      end
    end else if (scan_done) begin
      a_linked <= 1'b0;
    end
  end

  always_ff @(posedge clk_a) begin
    if (a_fresh && !(b_seen_ready && b_seen_linked)) begin
      burst_gray <= 5'd0;
    end else if (write && wr_entry[LAST_BIT]) begin
      burst_gray <= to_gray(burst_count + 5'd1);
    end
  end

  // write side pointers
  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      write_ptr   <= 5'd0;
      burst_count <= 5'd0;
    end else if (a_flushing && scan_done) begin
      write_ptr   <= 5'd0;
      burst_count <= 5'd0;
    end else if (write) begin
      write_ptr <= write_ptr + 5'd1;
      if (wr_entry[LAST_BIT]) begin
        burst_count <= burst_count + 5'd1;
      end
    end
  end

  // clk_b publishes as read only the slices that have left the transmit pins
  // whole, so the space and the flush both count a slice in the transmit unit
  // as unread. while flushing, the seen read pointer walks up to the write
  // pointer and collects the queue of every entry that clk_a still counts as
  // unread. entries sent whose pointer had not crossed yet are included, so a
  // queue can be closed whose packet was in fact sent whole.
  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      read_ptr_seen <= 5'd0;
    end else if (a_exchanging && b_seen_ready) begin
      read_ptr_seen <= from_gray(read_gray_seen);
    end else if (a_flushing) begin
      if (scan_done) begin
        read_ptr_seen <= 5'd0;
      end else begin
        read_ptr_seen <= read_ptr_seen + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      wr_space <= 5'd0;
    end else begin
      wr_space <= 5'd16 - (write_ptr - read_ptr_seen);
    end
  end

  // storage
  logic [DEPTH*ENTRY_W-1:0] storage;

  // the storage has no reset and its clock gates stay shut during a clk_a
  // reset, so clk_b can finish the burst that it has started
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    ilkb_cg u_cg (
      .clk          (clk_a),
      .enable       (write && write_ptr[3:0] == 4'(entry)),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gclk         (entry_clk)
    );

    logic [ENTRY_W-1:0] row;

    always_ff @(posedge entry_clk) begin
      row <= wr_entry;
    end

    assign storage[entry*ENTRY_W +: ENTRY_W] = row;
  end

  // flush report
  logic [QW-1:0] scan_queue;

  assign scan_queue = storage[read_ptr_seen[3:0]*ENTRY_W + QUEUE_LSB +: QW];

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      flush <= 1'b0;
    end else begin
      flush <= a_flushing && scan_done;
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_a_n || a_exchanging) begin
      flush_queues <= '0;
    end else if (a_flushing && !scan_done) begin
      for (int queue = 0; queue < NCH; queue++) begin
        if (scan_queue == QW'(queue)) begin
          flush_queues[queue] <= 1'b1;
        end
      end
    end
  end

  // clk_b side

  logic a_seen_ready;
  logic a_seen_linked;
  logic [4:0] burst_gray_seen;

  ilkb_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_sync_a_state (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     ({a_ready, a_linked}),
    .q     ({a_seen_ready, a_seen_linked})
  );

  ilkb_sync #(.WIDTH(5), .RESET_VALUE(5'd0)) u_sync_burst_gray (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (burst_gray),
    .q     (burst_gray_seen)
  );

  logic b_fresh;
  logic b_waiting;
  logic b_exchanging;
  logic b_flushing;

  assign b_fresh      = !b_ready && !b_linked;
  assign b_waiting    = b_ready && !b_linked;
  assign b_exchanging = b_ready && b_linked;
  assign b_flushing   = !b_ready && b_linked;

  logic [4:0] read_ptr;
  logic [4:0] burst_taken;
  logic       in_burst;
  logic       burst_ready;

  assign burst_ready = b_exchanging && a_seen_ready && from_gray(burst_gray_seen) != burst_taken;
  assign rd_valid    = in_burst || burst_ready;
  assign rd_entry    = storage[read_ptr[3:0]*ENTRY_W +: ENTRY_W];

  // b state
  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      b_ready  <= 1'b0;
      b_linked <= 1'b0;
    end else if (b_fresh) begin
      if (!(a_seen_ready && a_seen_linked)) begin
        b_ready <= 1'b1;
      end
    end else if (b_waiting) begin
      if (a_seen_ready) begin
        b_linked <= 1'b1;
      end
    end else if (b_exchanging) begin
      if (!a_seen_ready) begin
        b_ready <= 1'b0;
      end
    end else if (!in_burst) begin
      b_linked <= 1'b0;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      a_reset_seen <= 1'b0;
    end else begin
      a_reset_seen <= b_flushing && !in_burst;
    end
  end

  // read side pointers. slices still in the transmit unit when the pointers
  // clear are counted in unsent until they leave, which only delays sent_ptr.
  logic [4:0] sent_ptr;
  logic       sent_step;

  assign sent_step = read_ptr - sent_ptr > {1'b0, unsent};

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      sent_ptr <= 5'd0;
    end else if (b_flushing && !in_burst) begin
      sent_ptr <= 5'd0;
    end else if (sent_step) begin
      sent_ptr <= sent_ptr + 5'd1;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      read_ptr    <= 5'd0;
      burst_taken <= 5'd0;
      in_burst    <= 1'b0;
    end else if (b_flushing && !in_burst) begin
      read_ptr    <= 5'd0;
      burst_taken <= 5'd0;
    end else if (rd_pop) begin
      read_ptr <= read_ptr + 5'd1;
      in_burst <= !rd_entry[LAST_BIT];
      if (rd_entry[FIRST_BIT]) begin
        burst_taken <= burst_taken + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_b) begin
    if (b_fresh && !(a_seen_ready && a_seen_linked)) begin
      read_gray <= 5'd0;
    end else if (sent_step) begin
      read_gray <= to_gray(sent_ptr + 5'd1);
    end
  end

  assert property (@(posedge clk_a) !rst_a_n || !write || write_ptr - read_ptr_seen < 5'd16);
  assert property (@(posedge clk_b) !rst_b_n || !rd_pop || rd_valid);

endmodule
