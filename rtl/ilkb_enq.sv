module ilkb_enq #(
  parameter int NCH = 64,
  parameter int QW = 7
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           slice_valid,
  input  logic [QW-1:0]  slice_queue,
  input  logic [127:0]   slice_data,
  input  logic           slice_two_words,
  input  logic           slice_first,
  input  logic           slice_sop,
  input  logic           end_valid,
  input  logic [QW-1:0]  end_queue,
  input  logic           end_eop,
  input  logic           end_err,
  input  logic [3:0]     end_last_bytes,
  input  logic           close_valid,
  input  logic [NCH-1:0] close_queues,

  input  logic           free_valid,
  input  logic [7:0]     free_segment,
  output logic           allocate,

  output logic [QW-1:0]  lookup_queue,
  input  logic [7:0]     lookup_tail,
  input  logic [3:0]     lookup_fill,
  input  logic           lookup_open,
  input  logic           lookup_empty,
  input  logic           lookup_discard,

  output logic           commit_valid,
  output logic [QW-1:0]  commit_queue,
  output logic           commit_stored,
  output logic           commit_continued,
  output logic [7:0]     commit_first_segment,
  output logic [7:0]     commit_last_segment,
  output logic [1:0]     commit_new_segments,
  output logic [7:0]     commit_tail_count,
  output logic [1:0]     commit_ready_add,
  output logic           commit_end,
  output logic           commit_error,
  output logic           commit_discard,
  output logic [NCH-1:0] close_apply,

  output logic           bank_write_valid,
  output logic [2:0]     bank_write_slice,
  output logic [7:0]     bank_write_segment,
  output logic [127:0]   bank_write_data,

  output logic           link_fill_valid,
  output logic [7:0]     link_fill_segment,
  output logic [17:0]    link_fill_word,

  output logic [1:0]     count_lost_burst
);

  // records of the burst in progress (current) and the one before it (previous)
  logic          current_valid;
  logic          current_committed;
  logic [QW-1:0] current_queue;
  logic [7:0]    current_segment;
  logic [3:0]    current_fill;
  logic          current_continued;
  logic [7:0]    current_first_segment;
  logic [1:0]    current_new_segments;
  logic          current_stored;
  logic          current_lost;
  logic          current_dropping;
  logic          current_one_word;

  logic          previous_valid;
  logic          previous_committed;
  logic [QW-1:0] previous_queue;
  logic [7:0]    previous_segment;
  logic [3:0]    previous_fill;
  logic          previous_continued;
  logic [7:0]    previous_first_segment;
  logic [1:0]    previous_new_segments;
  logic          previous_stored;
  logic          previous_lost;
  logic          previous_one_word;

  assign lookup_queue = slice_queue;

  // where a continuing burst starts: newest record of the queue first
  logic          hit_current;
  logic          hit_previous;
  logic          hit_commit;
  logic          source_drop;
  logic          source_continue;
  logic [7:0]    source_segment;
  logic [3:0]    source_fill;

  assign hit_current = current_valid & (current_queue == slice_queue);
  assign hit_previous = previous_valid & (previous_queue == slice_queue);
  assign hit_commit = commit_valid & (commit_queue == slice_queue);

  always_comb begin
    if (hit_current) begin
      source_drop = current_lost;
      source_continue = current_stored & (current_fill != 4'd8);
      source_segment = current_segment;
      source_fill = current_fill;
    end else if (hit_previous) begin
      source_drop = previous_lost;
      source_continue = previous_stored & (previous_fill != 4'd8);
      source_segment = previous_segment;
      source_fill = previous_fill;
    end else if (hit_commit) begin
      source_drop = commit_discard;
      if (commit_stored) begin
        source_continue = !commit_end & (commit_tail_count != 8'd128);
        source_segment = commit_last_segment;
        source_fill = commit_tail_count[7:4];
      end else begin
        source_continue = !commit_end & lookup_open & !lookup_empty & (lookup_fill != 4'd8);
        source_segment = lookup_tail;
        source_fill = lookup_fill;
      end
    end else begin
      source_drop = lookup_discard;
      source_continue = lookup_open & !lookup_empty & (lookup_fill != 4'd8);
      source_segment = lookup_tail;
      source_fill = lookup_fill;
    end
  end

  // slice placement
  logic          start_drop;
  logic          start_continue;
  logic          need_segment;
  logic          slice_dropped;
  logic          slice_stored;
  logic [7:0]    place_segment;
  logic [3:0]    place_fill;

  assign start_drop = !slice_sop & source_drop;
  assign start_continue = !slice_sop & source_continue;

  always_comb begin
    need_segment = 1'b0;
    slice_dropped = 1'b0;
    place_segment = current_segment;
    place_fill = current_fill;
    if (slice_valid) begin
      if (slice_first) begin
        if (start_drop) begin
          slice_dropped = 1'b1;
        end else if (start_continue) begin
          place_segment = source_segment;
          place_fill = source_fill;
        end else begin
          need_segment = 1'b1;
        end
      end else if (current_dropping) begin
        slice_dropped = 1'b1;
      end else if (current_fill == 4'd8) begin
        need_segment = 1'b1;
      end
      if (need_segment) begin
        place_segment = free_segment;
        place_fill = 4'd0;
        slice_dropped = !free_valid;
      end
    end
  end

  assign allocate = need_segment & free_valid;
  assign slice_stored = slice_valid & !slice_dropped;

  // commit matching, one cycle after the end arrives so the record holds the last slice
  logic          end_held_valid;
  logic [QW-1:0] end_held_queue;
  logic          end_held_eop;
  logic          end_held_err;
  logic [3:0]    end_held_last_bytes;
  logic [NCH-1:0] close_held;
  logic          match_previous;
  logic          match_current;

  assign match_previous = end_held_valid & previous_valid & !previous_committed
                        & (previous_queue == end_held_queue);
  assign match_current = end_held_valid & !match_previous & current_valid & !current_committed
                       & (current_queue == end_held_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_held_valid <= 1'b0;
      end_held_queue <= '0;
      end_held_eop <= 1'b0;
      end_held_err <= 1'b0;
      end_held_last_bytes <= '0;
      close_held <= '0;
    end else begin
      end_held_valid <= end_valid;
      end_held_queue <= end_queue;
      end_held_eop <= end_eop;
      end_held_err <= end_err;
      end_held_last_bytes <= end_last_bytes;
      close_held <= close_valid ? close_queues : '0;
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_committed <= 1'b0;
      current_queue <= '0;
      current_segment <= '0;
      current_fill <= '0;
      current_continued <= 1'b0;
      current_first_segment <= '0;
      current_new_segments <= '0;
      current_stored <= 1'b0;
      current_lost <= 1'b0;
      current_dropping <= 1'b0;
      current_one_word <= 1'b0;
      previous_valid <= 1'b0;
      previous_committed <= 1'b0;
      previous_queue <= '0;
      previous_segment <= '0;
      previous_fill <= '0;
      previous_continued <= 1'b0;
      previous_first_segment <= '0;
      previous_new_segments <= '0;
      previous_stored <= 1'b0;
      previous_lost <= 1'b0;
      previous_one_word <= 1'b0;
    end else if (slice_valid && slice_first) begin
      previous_valid <= current_valid;
      previous_committed <= current_committed | match_current;
      previous_queue <= current_queue;
      previous_segment <= current_segment;
      previous_fill <= current_fill;
      previous_continued <= current_continued;
      previous_first_segment <= current_first_segment;
      previous_new_segments <= current_new_segments;
      previous_stored <= current_stored;
      previous_lost <= current_lost;
      previous_one_word <= current_one_word;
      current_valid <= 1'b1;
      current_committed <= 1'b0;
      current_queue <= slice_queue;
      current_segment <= place_segment;
      current_fill <= slice_stored ? place_fill + 4'd1 : 4'd0;
      current_continued <= slice_stored & !need_segment;
      current_first_segment <= free_segment;
      current_new_segments <= {1'b0, allocate};
      current_stored <= slice_stored;
      current_lost <= slice_dropped;
      current_dropping <= slice_dropped;
      current_one_word <= !slice_two_words;
    end else begin
      previous_committed <= previous_committed | match_previous;
      current_committed <= current_committed | match_current;
      if (slice_valid) begin
        if (slice_stored) begin
          current_segment <= place_segment;
          current_fill <= place_fill + 4'd1;
        end
        if (allocate && current_new_segments == 2'd0) begin
          current_first_segment <= free_segment;
        end
        current_new_segments <= current_new_segments + {1'b0, allocate};
        current_stored <= current_stored | slice_stored;
        current_lost <= current_lost | slice_dropped;
        current_dropping <= current_dropping | slice_dropped;
        if (slice_stored) begin
          current_one_word <= !slice_two_words;
        end
      end
    end
  end

  // commit fields
  logic          matched;
  logic          record_stored;
  logic          record_lost;
  logic          record_continued;
  logic [7:0]    record_first_segment;
  logic [7:0]    record_segment;
  logic [1:0]    record_new_segments;
  logic [3:0]    record_fill;
  logic          record_one_word;
  logic          good_end;
  logic [4:0]    last_slice_bytes;
  logic [7:0]    tail_count;
  logic          ends_packet;
  logic          last_full;
  logic [1:0]    ready_add;

  assign matched = match_previous | match_current;
  assign record_stored = matched & (match_previous ? previous_stored : current_stored);
  assign record_lost = matched & (match_previous ? previous_lost : current_lost);
  assign record_continued = match_previous ? previous_continued : current_continued;
  assign record_first_segment = match_previous ? previous_first_segment : current_first_segment;
  assign record_segment = match_previous ? previous_segment : current_segment;
  assign record_new_segments = match_previous ? previous_new_segments : current_new_segments;
  assign record_fill = match_previous ? previous_fill : current_fill;
  assign record_one_word = match_previous ? previous_one_word : current_one_word;

  assign good_end = end_held_eop & !end_held_err & !record_lost;
  assign ends_packet = end_held_eop | record_lost;

  always_comb begin
    if (good_end) begin
      last_slice_bytes = {1'b0, end_held_last_bytes} + (record_one_word ? 5'd0 : 5'd8);
    end else begin
      last_slice_bytes = record_one_word ? 5'd8 : 5'd16;
    end
  end

  assign tail_count = {record_fill - 4'd1, 4'd0} + {3'd0, last_slice_bytes};
  assign last_full = (record_fill == 4'd8) & !record_one_word;
  assign ready_add = {1'b0, record_continued} + record_new_segments - 2'd1 + {1'b0, last_full | ends_packet};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_queue <= '0;
      commit_stored <= 1'b0;
      commit_continued <= 1'b0;
      commit_first_segment <= '0;
      commit_last_segment <= '0;
      commit_new_segments <= '0;
      commit_tail_count <= '0;
      commit_ready_add <= '0;
      commit_end <= 1'b0;
      commit_error <= 1'b0;
      commit_discard <= 1'b0;
      close_apply <= '0;
      count_lost_burst <= '0;
    end else begin
      commit_valid <= end_held_valid;
      commit_queue <= end_held_queue;
      commit_stored <= record_stored;
      commit_continued <= record_continued;
      commit_first_segment <= record_first_segment;
      commit_last_segment <= record_segment;
      commit_new_segments <= record_new_segments;
      commit_tail_count <= tail_count;
      commit_ready_add <= record_stored ? ready_add : 2'd0;
      commit_end <= ends_packet;
      commit_error <= end_held_err | record_lost;
      commit_discard <= record_lost & !end_held_eop;
      close_apply <= close_held;
      count_lost_burst <= {1'b0, record_lost};
    end
  end

  // slice write and in-burst link word
  logic          data_clock;
  logic          reset_active;

  assign reset_active = !rst_n;

  ilkb_cg u_cg_data (
    .clk          (clk),
    .enable       (slice_stored),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (data_clock)
  );

  always_ff @(posedge data_clock) begin
    bank_write_data <= slice_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_valid <= 1'b0;
      bank_write_slice <= '0;
      bank_write_segment <= '0;
      link_fill_valid <= 1'b0;
      link_fill_segment <= '0;
      link_fill_word <= '0;
    end else begin
      bank_write_valid <= slice_stored;
      bank_write_slice <= place_fill[2:0];
      bank_write_segment <= place_segment;
      // a full segment inside a burst is linked at once: count 128 (coded 0), no flags
      link_fill_valid <= allocate & !slice_first;
      link_fill_segment <= current_segment;
      link_fill_word <= {10'd0, free_segment};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (slice_valid & slice_first) |-> !(previous_valid & !previous_committed & !match_previous));

endmodule
