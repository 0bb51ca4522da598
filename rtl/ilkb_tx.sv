module ilkb_tx #(
  parameter int NCH = 64,
  parameter int QW  = 7
) (
  input  logic         clk_b,
  input  logic         scan_en,
  input  logic         rst_b_n,
  input  logic         rd_valid,
  input  logic [145:0] rd_entry,
  output logic         rd_pop,
  input  logic         a_reset_seen,
  input  logic         rst_a_status,
  input  logic [NCH-1:0] xon_b,
  input  logic [6:0]   burst_short,
  output logic [3:0]   unsent,
  output logic         tx_valid,
  output logic [1:0]   tx_ctrl,
  output logic [127:0] tx_data,
  input  logic         tx_ready
);

  localparam logic [63:0]  IDLE_WORD = 64'h8000_0000_0000_0000;
  localparam logic [63:0]  IDLE_WORD_WITH_CRC = 64'h8000_0000_00d6_3dba;
  localparam logic [23:0]  CRC_SEED = 24'hFFFFFF;

  // entry fields
  logic          entry_close;
  logic [QW-1:0] entry_queue;
  logic          entry_sop;
  logic          entry_last;
  logic          entry_eop;
  logic          entry_err;
  logic          entry_two_words;
  logic [3:0]    entry_last_bytes;
  logic [17:0]   entry_tag;

  // the fifo rows have no reset, so the tag reads zero without rd_valid. an
  // unwritten row would otherwise reach the channel decodes, where gate
  // models spread its unknown value into the close state after reset.
  assign entry_tag        = rd_valid ? rd_entry[145:128] : '0;
  assign entry_close      = entry_tag[17];
  assign entry_queue      = entry_tag[16:10];
  assign entry_sop        = entry_tag[9];
  assign entry_last       = entry_tag[7];
  assign entry_eop        = entry_tag[6];
  assign entry_err        = entry_tag[5];
  assign entry_two_words  = entry_tag[4];
  assign entry_last_bytes = entry_tag[3:0];

  // word builder state
  logic [1:0]    pending_count;
  logic [63:0]   pending_word0;
  logic [63:0]   pending_word1;
  logic          in_burst;
  logic          end_pending;
  logic [3:0]    end_format;
  logic [QW-1:0] end_channel;
  logic [3:0]    gap;
  logic [NCH-1:0] open_channels;
  logic          close_active;
  logic [QW-1:0] close_channel;
  logic          push;

  // packets open at the far end, kept through a clk_b reset alone
  logic          a_running;
  logic          both_reset;
  logic [NCH-1:0] far_open;
  logic [NCH-1:0] far_next;
  logic [NCH-1:0] far_after;

  // burst source, the fifo or the close sweep after a clk_a reset
  logic [NCH-1:0] close_owed;
  logic [2**QW-1:0] owed_padded;
  logic [2**QW-1:0] xon_padded;
  logic          close_ready;
  logic          fifo_held;
  logic          use_close;
  logic          head_valid;
  logic [QW-1:0] head_queue;
  logic          head_sop;
  logic          head_last;
  logic          head_single;
  logic          head_eop;
  logic [3:0]    head_format;
  logic [63:0]   head_word0;
  logic [63:0]   head_word1;

  // a close waits for its channel's xon, and a fifo burst waits for the close of its channel
  logic [2**QW-1:0] open_padded;
  logic          close_unwanted;
  logic          skip_close;
  logic          builder_pop;

  assign owed_padded = (2**QW)'(close_owed);
  assign xon_padded  = (2**QW)'(xon_b);
  assign open_padded = (2**QW)'(open_channels);
  assign close_ready = owed_padded[close_channel] && xon_padded[close_channel];
  assign fifo_held   = !in_burst && owed_padded[entry_queue];
  assign use_close   = close_ready && !in_burst;

  // a queue-side close for a channel with no open packet is popped unsent. it
  // counts as sent with the pair pushed beside it, so the fifo's sent count
  // stays in order.
  assign close_unwanted = rd_valid && !in_burst && !use_close && !fifo_held && entry_close
                       && !open_padded[entry_queue];
  assign skip_close     = push && close_unwanted;
  assign head_valid     = use_close || (rd_valid && !fifo_held && !close_unwanted);
  assign head_queue  = use_close ? close_channel : entry_queue;
  assign head_sop    = !use_close && !entry_close && entry_sop;
  assign head_last   = use_close || entry_last;
  assign head_single = use_close || entry_close || !entry_two_words;
  assign head_eop    = use_close || entry_close || entry_eop;
  // bytes past the valid count of a packet's last word go out as zero
  logic        trim_tail;
  logic [63:0] tail_mask;

  assign trim_tail  = entry_last && entry_eop && !entry_err && !entry_close;
  assign tail_mask  = ~(64'hFFFF_FFFF_FFFF_FFFF >> {entry_last_bytes, 3'b000});
  assign head_word0 = (use_close || entry_close) ? 64'd0 : (trim_tail && !entry_two_words) ? rd_entry[63:0] & tail_mask : rd_entry[63:0];
  assign head_word1 = (trim_tail && entry_two_words) ? rd_entry[127:64] & tail_mask : rd_entry[127:64];

  always_comb begin
    if (use_close || entry_close || entry_err) begin
      head_format = 4'b0001;
    end else if (entry_eop) begin
      head_format = {1'b1, entry_last_bytes[2:0]};
    end else begin
      head_format = 4'b0000;
    end
  end

  // control words, crc field left zero
  logic [3:0]  carried_format;
  logic [63:0] burst_word;
  logic [63:0] burst_word_plain;
  logic [63:0] idle_word;

  assign carried_format = end_pending ? end_format : 4'b0000;

  always_comb begin
    burst_word_plain = 64'd0;
    burst_word_plain[63] = 1'b1;
    burst_word_plain[62] = 1'b1;
    burst_word_plain[61] = head_sop;
    burst_word_plain[32 +: QW] = head_queue;
    burst_word = burst_word_plain;
    burst_word[60:57] = carried_format;
    idle_word = IDLE_WORD;
    idle_word[60:57] = carried_format;
  end

  // clk_b copy of BURST_SHORT, taken after two equal samples while no burst waits
  logic [6:0] short_seen;
  logic [6:0] short_previous;
  logic [6:0] short_active;

  ilkb_sync #(.WIDTH(7), .RESET_VALUE(7'd32)) u_sync_short (
    .clk   (clk_b),
    .rst_n (rst_b_n),
    .d     (burst_short),
    .q     (short_seen)
  );

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      short_previous <= 7'd32;
      short_active   <= 7'd32;
    end else begin
      short_previous <= short_seen;
      if (short_seen == short_previous && !in_burst && !head_valid && !close_active) begin
        short_active <= short_seen;
      end
    end
  end

  // gap counts words since the last burst control word
  logic       start_in_word0;
  logic       start_in_word1;
  logic [3:0] gap_after_two;

  assign start_in_word0 = {gap, 3'b000} >= 7'(short_active);
  assign start_in_word1 = {1'b0, gap, 3'b000} + 8'd8 >= {1'b0, short_active};
  assign gap_after_two  = gap >= 4'd6 ? 4'd8 : gap + 4'd2;

  // next pair of words
  logic [63:0] build_word0;
  logic [63:0] build_word1;
  logic        build_ctrl0;
  logic        build_ctrl1;
  logic        take_head;
  logic        start_burst;
  logic [1:0]  next_pending_count;
  logic [63:0] next_pending_word0;
  logic [63:0] next_pending_word1;
  logic        next_in_burst;
  logic        next_end_pending;
  logic [3:0]  next_end_format;
  logic [QW-1:0] next_end_channel;
  logic [3:0]  next_gap;

  always_comb begin
    build_word0        = idle_word;
    build_word1        = IDLE_WORD;
    build_ctrl0        = 1'b1;
    build_ctrl1        = 1'b1;
    take_head          = 1'b0;
    start_burst        = 1'b0;
    next_pending_count = 2'd0;
    next_pending_word0 = head_word1;
    next_pending_word1 = head_word1;
    next_in_burst      = in_burst;
    next_end_pending   = end_pending;
    next_end_format    = end_format;
    next_end_channel   = end_channel;
    next_gap           = gap_after_two;

    if (pending_count == 2'd2) begin
      build_word0 = pending_word0;
      build_word1 = pending_word1;
      build_ctrl0 = 1'b0;
      build_ctrl1 = 1'b0;
    end else if (pending_count == 2'd1) begin
      build_word0 = pending_word0;
      build_ctrl0 = 1'b0;
      if (in_burst) begin
        build_word1 = head_word0;
        build_ctrl1 = 1'b0;
        take_head = 1'b1;
        next_pending_count = head_single ? 2'd0 : 2'd1;
      end else if (head_valid && start_in_word1) begin
        // burst control word in word 1 ends the burst whose last word is word 0
        build_word1 = burst_word;
        take_head = 1'b1;
        start_burst = 1'b1;
        next_pending_count = head_single ? 2'd1 : 2'd2;
        next_pending_word0 = head_word0;
        next_gap = 4'd0;
      end else begin
        build_word1 = idle_word;
        next_end_pending = 1'b0;
      end
    end else if (in_burst) begin
      build_word0 = head_word0;
      build_ctrl0 = 1'b0;
      take_head = 1'b1;
      if (head_single) begin
        // a one-word last slice is closed at once by an idle word in word 1
        build_word1 = IDLE_WORD;
        build_word1[60:57] = head_format;
        next_in_burst = 1'b0;
        next_end_pending = 1'b0;
      end else begin
        build_word1 = head_word1;
        build_ctrl1 = 1'b0;
      end
    end else if (head_valid && start_in_word0) begin
      build_word0 = burst_word;
      build_word1 = head_word0;
      build_ctrl1 = 1'b0;
      take_head = 1'b1;
      start_burst = 1'b1;
      next_pending_count = head_single ? 2'd0 : 2'd1;
      next_gap = 4'd1;
    end else if (head_valid && start_in_word1) begin
      build_word0 = idle_word;
      build_word1 = burst_word_plain;
      take_head = 1'b1;
      start_burst = 1'b1;
      next_pending_count = head_single ? 2'd1 : 2'd2;
      next_pending_word0 = head_word0;
      next_end_pending = 1'b0;
      next_gap = 4'd0;
    end else begin
      next_end_pending = 1'b0;
    end

    // when this head ends the burst's data, its format goes in the next control word
    if (take_head && head_last && !(in_burst && pending_count == 2'd0 && head_single)) begin
      next_in_burst = 1'b0;
      next_end_pending = 1'b1;
      next_end_format = head_format;
      next_end_channel = head_queue;
    end else if (start_burst) begin
      next_in_burst = 1'b1;
      next_end_pending = 1'b0;
    end
  end

  assign builder_pop = push && take_head && !use_close;
  assign rd_pop      = builder_pop || skip_close;

  // fifo slices that end in this pair: a slice ends with its last data word,
  // or, as the last of its burst, with the control word that carries its format
  logic       immediate_end;
  logic       pending_counts;
  logic       end_counts;
  logic [1:0] pair_completes;

  assign immediate_end  = in_burst && pending_count == 2'd0 && head_single;
  assign pair_completes = 2'(pending_count != 2'd0 && pending_counts)
                        + 2'(builder_pop && next_pending_count == 2'd0 && (!head_last || immediate_end))
                        + 2'(skip_close)
                        + 2'(end_pending && pending_count != 2'd2 && end_counts);

  // burst starts and ends in this pair, for the record of packets open at the far end.
  // an end comes before a start in the same pair.
  localparam int EVENT_W = 2 * QW + 3;

  logic               pair_start;
  logic               pair_end;
  logic [QW-1:0]      pair_end_channel;
  logic               pair_end_eop;
  logic [EVENT_W-1:0] pair_events;

  assign pair_start       = start_burst;
  assign pair_end         = immediate_end || (end_pending && pending_count != 2'd2);
  assign pair_end_channel = immediate_end ? head_queue : end_channel;
  assign pair_end_eop     = immediate_end ? head_format != 4'b0000 : end_format != 4'b0000;
  assign pair_events      = {pair_start, head_queue, pair_end, pair_end_channel, pair_end_eop};

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      pending_counts <= 1'b0;
      end_counts     <= 1'b0;
    end else if (push) begin
      pending_counts <= next_pending_count != 2'd0 && builder_pop && !head_last;
      if (take_head && head_last && !immediate_end) begin
        end_counts <= !use_close;
      end else if (!next_end_pending) begin
        end_counts <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      pending_count <= 2'd0;
      in_burst      <= 1'b0;
      end_pending   <= 1'b0;
      end_format    <= 4'b0000;
      end_channel   <= '0;
      gap           <= 4'd8;
    end else if (push) begin
      pending_count <= next_pending_count;
      in_burst      <= next_in_burst;
      end_pending   <= next_end_pending;
      end_format    <= next_end_format;
      end_channel   <= next_end_channel;
      gap           <= next_gap;
    end
  end

  always_ff @(posedge clk_b) begin
    if (push) begin
      pending_word0 <= next_pending_word0;
      pending_word1 <= next_pending_word1;
    end
  end

  // open packets on the link, and the close sweep after a clk_a reset.
  // the sweep passes over channels held xoff and comes back to them.
  logic [NCH-1:0] open_next;
  logic [NCH-1:0] owed_next;
  logic           close_step;

  assign close_step = close_active && (use_close ? push && take_head : !close_ready);

  always_comb begin
    open_next = open_channels;
    owed_next = close_owed;
    for (int channel = 0; channel < NCH; channel++) begin
      if (push && take_head && head_last && head_queue == QW'(channel)) begin
        open_next[channel] = !head_eop;
        if (use_close) begin
          owed_next[channel] = 1'b0;
        end
      end
    end
    if (a_reset_seen) begin
      owed_next = open_next;
    end
  end

  // a clk_b reset alone reloads the open packets and the owed closes from the
  // far-end record, which only a reset of both domains clears
  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      open_channels <= both_reset ? '0 : far_after;
      close_owed    <= both_reset ? '0 : far_after;
      close_active  <= !both_reset && |far_after;
    end else begin
      open_channels <= open_next;
      close_owed    <= owed_next;
      close_active  <= |owed_next;
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      close_channel <= '0;
    end else if (a_reset_seen) begin
      close_channel <= '0;
    end else if (close_step) begin
      close_channel <= close_channel == QW'(NCH - 1) ? '0 : close_channel + 1'b1;
    end
  end

  // two-entry skid buffer. the builder pushes on registered occupancy only,
  // so tx_ready reaches no deeper than the output stage.
  logic [1:0]   occupancy;
  logic         write_select;
  logic         read_select;
  logic         take_output;
  localparam int PAIR_W = 132 + EVENT_W;

  logic [2*PAIR_W-1:0] skid;

  assign push        = !occupancy[1];
  assign take_output = tx_ready && occupancy != 2'd0;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      occupancy    <= 2'd0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      occupancy <= occupancy + 2'(push) - 2'(take_output);
      if (push) begin
        write_select <= !write_select;
      end
      if (take_output) begin
        read_select <= !read_select;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic slot_clk;
    logic [PAIR_W-1:0] slot_pair;

    ilkb_cg u_cg (
      .clk          (clk_b),
      .enable       (push && write_select == 1'(slot)),
      .reset_active (1'b0),
      .scan_en      (scan_en),
      .gclk         (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_pair <= {pair_events, pair_completes, build_ctrl1, build_ctrl0, build_word1, build_word0};
    end

    assign skid[slot*PAIR_W +: PAIR_W] = slot_pair;
  end

  // crc24 over the two words of the pair leaving the skid buffer
  logic [63:0] skid_word0;
  logic [63:0] skid_word1;
  logic        skid_ctrl0;
  logic        skid_ctrl1;
  logic [23:0] crc_state;
  logic [23:0] crc_after0;
  logic [23:0] crc_base1;
  logic [23:0] crc_after1;
  logic [63:0] out_word0;
  logic [63:0] out_word1;

  logic [1:0]  skid_completes;
  logic [EVENT_W-1:0] skid_events;

  assign {skid_events, skid_completes, skid_ctrl1, skid_ctrl0, skid_word1, skid_word0}
    = read_select ? skid[2*PAIR_W-1:PAIR_W] : skid[PAIR_W-1:0];

  ilkb_crc24 u_crc_word0 (
    .crc_in  (crc_state),
    .word    (skid_word0),
    .crc_out (crc_after0)
  );

  assign crc_base1 = skid_ctrl0 ? CRC_SEED : crc_after0;

  ilkb_crc24 u_crc_word1 (
    .crc_in  (crc_base1),
    .word    (skid_word1),
    .crc_out (crc_after1)
  );

  assign out_word0 = skid_ctrl0 ? {skid_word0[63:24], ~crc_after0} : skid_word0;
  assign out_word1 = skid_ctrl1 ? {skid_word1[63:24], ~crc_after1} : skid_word1;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      crc_state <= CRC_SEED;
    end else if (take_output) begin
      crc_state <= skid_ctrl1 ? CRC_SEED : crc_after1;
    end
  end

  // output registers, held while tx_ready is low. the reset value is a pair
  // of idle words, which may repeat until the skid buffer fills after reset.
  logic output_clk;

  ilkb_cg u_cg_output (
    .clk          (clk_b),
    .enable       (take_output),
    .reset_active (!rst_b_n),
    .scan_en      (scan_en),
    .gclk         (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_b_n) begin
      tx_ctrl <= 2'b11;
      tx_data <= {IDLE_WORD_WITH_CRC, IDLE_WORD_WITH_CRC};
    end else begin
      tx_ctrl <= {skid_ctrl1, skid_ctrl0};
      tx_data <= {out_word1, out_word0};
    end
  end

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= 1'b1;
    end
  end

  // packets open at the far end, from the control words through the pins.
  // a pair leaves at an edge where tx_valid and tx_ready are high, the first
  // edge of a clk_b reset included.
  logic [EVENT_W-1:0] output_events;
  logic               output_start;
  logic [QW-1:0]      output_start_channel;
  logic               output_end;
  logic [QW-1:0]      output_end_channel;
  logic               output_end_eop;

  ilkb_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_a_status (
    .clk   (clk_b),
    .rst_n (1'b1),
    .d     (rst_a_status),
    .q     (a_running)
  );

  assign both_reset = !rst_b_n && !a_running;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      output_events <= '0;
    end else if (take_output) begin
      output_events <= skid_events;
    end else if (tx_ready) begin
      output_events <= '0;
    end
  end

  assign {output_start, output_start_channel, output_end, output_end_channel, output_end_eop} = output_events;

  always_comb begin
    far_next = far_open;
    for (int channel = 0; channel < NCH; channel++) begin
      if (output_end && output_end_channel == QW'(channel)) begin
        far_next[channel] = !output_end_eop;
      end
      if (output_start && output_start_channel == QW'(channel)) begin
        far_next[channel] = 1'b1;
      end
    end
  end

  assign far_after = (tx_valid && tx_ready) ? far_next : far_open;

  always_ff @(posedge clk_b) begin
    if (both_reset) begin
      far_open <= '0;
    end else begin
      far_open <= far_after;
    end
  end

  // fifo slices read but not yet through the pins. the fifo publishes its
  // read pointer only as far as this allows, so a clk_b reset flushes every
  // slice that had not left whole.
  logic [1:0] output_completes;
  logic [1:0] sent;

  assign sent = tx_ready ? output_completes : 2'd0;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      output_completes <= 2'd0;
      unsent           <= 4'd0;
    end else begin
      if (take_output) begin
        output_completes <= skid_completes;
      end else if (tx_ready) begin
        output_completes <= 2'd0;
      end
      unsent <= unsent + 4'(rd_pop) - 4'(sent);
    end
  end

  assert property (@(posedge clk_b) !rst_b_n || (unsent <= 4'd8 && {2'd0, sent} <= unsent + 4'(rd_pop)));
  assert property (@(posedge clk_b) !rst_b_n || !in_burst || pending_count == 2'd2 || rd_valid);
  assert property (@(posedge clk_b) !rst_b_n || !rd_pop || in_burst || entry_tag[8]);
  assert property (@(posedge clk_b) !rst_b_n || !(rd_pop && entry_last && entry_eop && !entry_err && !entry_close) || (rd_entry[131:128] != 4'd0 && rd_entry[131:128] <= 4'd8));

endmodule
