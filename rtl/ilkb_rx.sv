module ilkb_rx #(parameter int NCH = 64, parameter int QW = 7) (
  input  logic clk_a, input logic rst_a_n,
  input  logic [1:0] rx_valid, input logic [1:0] rx_ctrl, input logic [127:0] rx_data,
  input  logic [NCH-1:0] remap_enable, input logic [NCH*QW-1:0] remap_queue,
  input  logic remap_write_valid, input logic [QW-1:0] remap_write_channel,
  output logic slice_valid, output logic [QW-1:0] slice_queue, output logic [127:0] slice_data, output logic slice_two_words, output logic slice_first, output logic slice_sop,
  output logic end_valid, output logic [QW-1:0] end_queue, output logic end_eop, output logic end_err, output logic [3:0] end_last_bytes,
  output logic close_valid, output logic [NCH-1:0] close_queues,
  output logic [1:0] count_crc_error, output logic [1:0] count_protocol_error, output logic [1:0] count_disabled_burst, output logic [1:0] count_discarded_burst, output logic [1:0] count_rx_packet
);

  localparam int TABLE = 1 << QW;

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  // effect of a burst end on its channel
  localparam logic [1:0] END_KEEP = 2'd0;
  localparam logic [1:0] END_DISCARD = 2'd1;
  localparam logic [1:0] END_CLOSED = 2'd2;
  localparam logic [1:0] END_EOP = 2'd3;

  function automatic logic [1:0] after_end(input logic [1:0] state, input logic hit, input logic [1:0] kind);
    logic [1:0] result;
    result = state;
    if (hit) begin
      case (kind)
        END_DISCARD: result = DISCARD;
        END_CLOSED:  result = CLOSED;
        END_EOP:     result = (state == DISCARD) ? CLOSED : state;
        default:     result = state;
      endcase
    end
    return result;
  endfunction

  function automatic logic [1:0] after_fail(input logic [1:0] state, input logic hit);
    return (hit && state == OPEN) ? DISCARD : state;
  endfunction

  function automatic logic [1:0] after_open(input logic [1:0] state, input logic hit);
    return hit ? OPEN : state;
  endfunction

  // input registers

  logic [1:0]   in_valid;
  logic [1:0]   in_ctrl;
  logic [127:0] in_data;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= rx_valid;
    end
    in_ctrl <= rx_ctrl;
    in_data <= rx_data;
  end

  // crc24 columns
  // ilkb_crc24 on live data maps to a chain of about 80 xor gates, so it only sees
  // constant unit vectors here. the columns fold to constants and each checksum bit
  // becomes one balanced xor tree.

  logic [23:0] word_column [64];
  logic [23:0] pair_column [64];
  logic [23:0] state_column [24];
  logic [23:0] state_pair_column [24];
  logic [23:0] seed_column;

  for (genvar j = 0; j < 64; j++) begin : g_word_column
    ilkb_crc24 u_word (.crc_in(24'h0), .word(64'h1 << j), .crc_out(word_column[j]));
    ilkb_crc24 u_pair (.crc_in(word_column[j]), .word(64'h0), .crc_out(pair_column[j]));
  end

  for (genvar k = 0; k < 24; k++) begin : g_state_column
    ilkb_crc24 u_state (.crc_in(24'h1 << k), .word(64'h0), .crc_out(state_column[k]));
    ilkb_crc24 u_pair (.crc_in(state_column[k]), .word(64'h0), .crc_out(state_pair_column[k]));
  end

  ilkb_crc24 u_seed (.crc_in(24'hFFFFFF), .word(64'h0), .crc_out(seed_column));

  // word classes and data share of the crc

  logic         shift_word1;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_ctrl;
  logic [127:0] slot_value;
  logic [63:0]  covered [2];
  logic [23:0]  share_next [2];
  logic [23:0]  share_pair_next;

  // a lone word 1 moves to slot 0, so slot 1 is only used when slot 0 is
  assign shift_word1 = (in_valid == 2'b10);
  assign slot_valid = shift_word1 ? 2'b01 : in_valid;
  assign slot_ctrl = shift_word1 ? {1'b0, in_ctrl[1]} : in_ctrl;
  assign slot_value = shift_word1 ? {in_data[127:64], in_data[127:64]} : in_data;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      covered[slot] = slot_value[64*slot +: 64];
      if (slot_ctrl[slot]) begin
        covered[slot][23:0] = 24'h0;
      end
    end

    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      share_next[0][bit_index] = 1'b0;
      share_next[1][bit_index] = 1'b0;
      share_pair_next[bit_index] = 1'b0;
      for (int j = 0; j < 64; j++) begin
        share_next[0][bit_index] = share_next[0][bit_index] ^ (covered[0][j] & word_column[j][bit_index]);
        share_next[1][bit_index] = share_next[1][bit_index] ^ (covered[1][j] & word_column[j][bit_index]);
        share_pair_next[bit_index] = share_pair_next[bit_index] ^ (covered[0][j] & pair_column[j][bit_index]);
      end
    end
    share_pair_next = share_pair_next ^ share_next[1];
  end

  logic [1:0]   word_data;
  logic [1:0]   word_good;
  logic [1:0]   word_bad;
  logic [127:0] word_value;
  logic [23:0]  word_share [2];
  logic [23:0]  word_share_pair;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      word_data <= '0;
      word_good <= '0;
      word_bad <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        word_data[slot] <= slot_valid[slot] && !slot_ctrl[slot];
        word_good[slot] <= slot_valid[slot] && slot_ctrl[slot] && slot_value[64*slot+63];
        word_bad[slot] <= slot_valid[slot] && slot_ctrl[slot] && !slot_value[64*slot+63];
      end
    end
    word_value <= slot_value;
    word_share <= share_next;
    word_share_pair <= share_pair_next;
  end

  // running crc and check

  logic [23:0] crc_state;
  logic [23:0] state_share;
  logic [23:0] state_pair_share;
  logic [23:0] crc_word [2];
  logic [23:0] crc_state_next;
  logic [1:0]  crc_match;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      state_share[bit_index] = 1'b0;
      state_pair_share[bit_index] = 1'b0;
      for (int k = 0; k < 24; k++) begin
        state_share[bit_index] = state_share[bit_index] ^ (crc_state[k] & state_column[k][bit_index]);
        state_pair_share[bit_index] = state_pair_share[bit_index] ^ (crc_state[k] & state_pair_column[k][bit_index]);
      end
    end

    crc_word[0] = state_share ^ word_share[0];
    if (word_good[0]) begin
      crc_word[1] = seed_column ^ word_share[1];
    end else if (word_data[0]) begin
      crc_word[1] = state_pair_share ^ word_share_pair;
    end else begin
      crc_word[1] = state_share ^ word_share[1];
    end

    crc_state_next = crc_state;
    if (word_good[0]) begin
      crc_state_next = 24'hFFFFFF;
    end else if (word_data[0]) begin
      crc_state_next = crc_word[0];
    end
    if (word_good[1]) begin
      crc_state_next = 24'hFFFFFF;
    end else if (word_data[1]) begin
      crc_state_next = crc_word[1];
    end

    for (int slot = 0; slot < 2; slot++) begin
      crc_match[slot] = ((crc_word[slot] ^ 24'hFFFFFF) == word_value[64*slot +: 24]);
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      crc_state <= 24'hFFFFFF;
    end else begin
      crc_state <= crc_state_next;
    end
  end

  // remap lookup, padded to every channel number the field can name

  logic [TABLE-1:0] enable_table;
  logic [QW-1:0]    queue_table [TABLE];

  always_comb begin
    enable_table = '0;
    enable_table[NCH-1:0] = remap_enable;
    for (int channel = 0; channel < TABLE; channel++) begin
      queue_table[channel] = '0;
      if (channel < NCH) begin
        queue_table[channel] = remap_queue[QW*channel +: QW];
      end
    end
  end

  logic [7:0]    field_channel [2];
  logic [1:0]    lookup_enable;
  logic [QW-1:0] lookup_queue;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      field_channel[slot] = word_value[64*slot+32 +: 8];
      lookup_enable[slot] = enable_table[field_channel[slot][QW-1:0]] && ((9'(field_channel[slot]) >> QW) == 9'd0);
    end
    // only the last control word of a cycle can open a burst that receives data
    lookup_queue = queue_table[word_good[1] ? field_channel[1][QW-1:0] : field_channel[0][QW-1:0]];
  end

  logic [1:0]    check_data;
  logic [1:0]    check_good;
  logic [1:0]    check_bad;
  logic [1:0]    check_ok;
  logic [1:0]    check_eop;
  logic [1:0]    check_eop_err;
  logic [1:0]    check_code_bad;
  logic [1:0]    check_enable;
  logic          check_same_channel;
  logic [QW-1:0] check_queue;
  logic [127:0]  check_value;
  logic          check_remap;
  logic [NCH-1:0] check_remap_hot;
  logic [1:0]    check_remap_match;
  logic [NCH-1:0] check_hot [2];

  // the write pulse is registered once, so it lands ahead of the first bursts whose
  // lookup saw the new entry. regs must raise it in the cycle the new entry appears.
  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      check_data <= '0;
      check_good <= '0;
      check_bad <= '0;
      check_remap <= 1'b0;
    end else begin
      check_data <= word_data;
      check_good <= word_good;
      check_bad <= word_bad;
      check_remap <= remap_write_valid;
    end
    for (int slot = 0; slot < 2; slot++) begin
      check_ok[slot] <= crc_match[slot];
      check_eop[slot] <= word_value[64*slot+60] || (word_value[64*slot+57 +: 4] == 4'b0001);
      check_eop_err[slot] <= (word_value[64*slot+57 +: 4] == 4'b0001);
      check_code_bad[slot] <= !word_value[64*slot+60] && (word_value[64*slot+58 +: 2] != 2'b00);
    end
    check_enable <= lookup_enable;
    check_same_channel <= (field_channel[0] == field_channel[1]);
    check_queue <= lookup_queue;
    check_value <= word_value;
    for (int slot = 0; slot < 2; slot++) begin
      check_remap_match[slot] <= (remap_write_channel == field_channel[slot][QW-1:0]);
      for (int index = 0; index < NCH; index++) begin
        check_hot[slot][index] <= (field_channel[slot] == 8'(index));
      end
    end
    for (int index = 0; index < NCH; index++) begin
      check_remap_hot[index] <= (remap_write_channel == QW'(index));
    end
  end

  // burst state and packing

  logic [1:0]    channel_state [NCH];
  // packed, so that synthesis keeps one register name per bit and the netlist
  // pairs with the RTL bit for bit
  logic [NCH-1:0][QW-1:0] channel_queue;
  logic [NCH-1:0] queue_open;

  logic          current_active;
  logic          current_deliver;
  logic          current_track;
  logic          current_checked;
  logic [QW-1:0] current_channel;
  logic [NCH-1:0] current_hot;
  logic [1:0]    current_match;
  logic          remap_current;
  logic [QW-1:0] current_queue;
  logic          current_sop;
  logic [5:0]    current_count;
  logic          current_sent;
  logic          held_valid;
  logic [63:0]   held_data;

  logic [QW-1:0] slot_channel [2];
  logic [1:0]    slot_burst;
  logic [1:0]    slot_sop;
  logic [1:0]    state_read [2];
  logic [QW-1:0] queue_read [2];
  logic [1:0]    remap_state;
  logic [QW-1:0] remap_old_queue;

  // channel table reads through the one-hot channel registers
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_channel[slot] = check_value[64*slot+32 +: QW];
      slot_burst[slot] = check_value[64*slot+62];
      slot_sop[slot] = check_value[64*slot+61];
      state_read[slot] = CLOSED;
      queue_read[slot] = '0;
      for (int index = 0; index < NCH; index++) begin
        state_read[slot] = state_read[slot] | (check_hot[slot][index] ? channel_state[index] : CLOSED);
        queue_read[slot] = queue_read[slot] | (check_hot[slot][index] ? channel_queue[index] : '0);
      end
    end
    remap_state = CLOSED;
    remap_old_queue = '0;
    for (int index = 0; index < NCH; index++) begin
      remap_state = remap_state | (check_remap_hot[index] ? channel_state[index] : CLOSED);
      remap_old_queue = remap_old_queue | (check_remap_hot[index] ? channel_queue[index] : '0);
    end
  end

  logic          active;
  logic          deliver;
  logic          track;
  logic          checked;
  logic [QW-1:0] channel;
  logic [QW-1:0] queue;
  logic          sop;
  logic [5:0]    count;
  logic          sent;
  logic          held;
  logic [1:0]    held_source;
  logic          from_slot0;

  logic          slice_emit;
  logic          slice_pair;
  logic          end_emit;
  logic          end_with_eop;
  logic          end_with_err;
  logic [3:0]    end_bytes;
  logic          close_remap;
  logic [1:0]    close_slot;
  logic          close_current;
  logic          close_all;
  logic          queue_write;
  logic          queue_write_slot;
  logic [QW-1:0] queue_write_value;
  logic [1:0]    open_slot;

  logic [1:0]    end_event;
  logic [1:0]    end_kind [2];
  logic [1:0]    end_on_slot0;
  logic [1:0]    fail_event;
  logic [1:0]    open_accept;
  logic [1:0]    forward;
  logic          error_end;
  logic          protocol;

  logic [1:0]    add_crc;
  logic [1:0]    add_protocol;
  logic [1:0]    add_disabled;
  logic [1:0]    add_discarded;
  logic [1:0]    add_packet;

  always_comb begin
    active = current_active;
    deliver = current_deliver;
    track = current_track;
    checked = current_checked;
    channel = current_channel;
    queue = current_queue;
    sop = current_sop;
    count = current_count;
    sent = current_sent;
    held = held_valid;
    held_source = 2'd0;
    from_slot0 = 1'b0;

    slice_emit = 1'b0;
    slice_pair = 1'b0;
    end_emit = 1'b0;
    end_with_eop = 1'b0;
    end_with_err = 1'b0;
    end_bytes = 4'd8;
    close_remap = 1'b0;
    close_slot = '0;
    close_current = 1'b0;
    close_all = 1'b0;
    queue_write = 1'b0;
    queue_write_slot = 1'b0;
    queue_write_value = check_queue;
    open_slot = '0;

    end_event = '0;
    end_kind[0] = END_KEEP;
    end_kind[1] = END_KEEP;
    end_on_slot0 = '0;
    fail_event = '0;
    open_accept = '0;
    forward = CLOSED;

    add_crc = '0;
    add_protocol = '0;
    add_disabled = '0;
    add_discarded = '0;
    add_packet = '0;

    // remap write, taken ahead of this cycle's words
    if (check_remap) begin
      if (active && deliver && remap_current) begin
        if (held) begin
          slice_emit = 1'b1;
          sent = 1'b1;
          held = 1'b0;
        end
        if (sent) begin
          end_emit = 1'b1;
          end_with_eop = 1'b1;
          end_with_err = 1'b1;
        end else if (!sop) begin
          close_current = 1'b1;
        end
        deliver = 1'b0;
      end else if (remap_state == OPEN) begin
        close_remap = 1'b1;
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      error_end = 1'b0;
      protocol = 1'b0;

      if (check_data[slot] && active) begin
        if (count == 6'd32) begin
          if (checked) begin
            protocol = 1'b1;
            error_end = deliver;
            end_event[slot] = deliver;
            end_kind[slot] = END_DISCARD;
            checked = 1'b0;
          end
        end else begin
          count = count + 6'd1;
          if (deliver) begin
            if (held) begin
              slice_emit = 1'b1;
              slice_pair = 1'b1;
              sent = 1'b1;
              held = 1'b0;
              held_source = 2'd0;
            end else begin
              held = 1'b1;
              held_source = 2'(slot + 1);
            end
          end
        end
      end

      if (check_bad[slot]) begin
        protocol = 1'b1;
        if (active) begin
          error_end = deliver;
          end_event[slot] = deliver;
          end_kind[slot] = END_DISCARD;
          end_on_slot0[slot] = from_slot0;
          checked = 1'b0;
        end
      end

      if (check_good[slot]) begin
        // end of the burst in progress
        if (active) begin
          end_event[slot] = 1'b1;
          end_on_slot0[slot] = from_slot0;
          if (!check_ok[slot]) begin
            error_end = deliver;
            end_kind[slot] = deliver ? END_DISCARD : END_KEEP;
          end else if (checked && (count == 6'd0 || (count[0] && !check_eop[slot]) || check_code_bad[slot])) begin
            protocol = 1'b1;
            error_end = deliver;
            end_kind[slot] = deliver ? END_DISCARD : END_KEEP;
          end else if (deliver) begin
            if (held) begin
              slice_emit = 1'b1;
              sent = 1'b1;
              held = 1'b0;
            end
            end_emit = 1'b1;
            end_with_eop = check_eop[slot];
            end_with_err = check_eop_err[slot];
            end_bytes = {check_value[64*slot+57 +: 3] == 3'd0, check_value[64*slot+57 +: 3]};
            end_kind[slot] = check_eop[slot] ? END_CLOSED : END_KEEP;
            add_packet[slot] = check_eop[slot];
          end else if (track && check_eop[slot]) begin
            end_kind[slot] = END_EOP;
          end
        end else if (check_ok[slot] && (check_eop[slot] || check_code_bad[slot])) begin
          protocol = 1'b1;
        end
      end

      // a burst cut or ended with an error keeps what was sent and carries the error
      if (error_end) begin
        if (held) begin
          slice_emit = 1'b1;
          sent = 1'b1;
          held = 1'b0;
        end
        if (sent) begin
          end_emit = 1'b1;
          end_with_eop = 1'b1;
          end_with_err = 1'b1;
        end else if (!sop) begin
          // enq takes no end and close on one queue in one cycle, so a close of the packet
          // whose burst ended earlier in the cycle turns that end into an error end
          if (from_slot0 && end_emit && !end_with_eop && current_match[0]) begin
            end_with_eop = 1'b1;
            end_with_err = 1'b1;
          end else if (from_slot0) begin
            close_slot[0] = 1'b1;
          end else begin
            close_current = 1'b1;
          end
        end
        deliver = 1'b0;
      end

      if (check_good[slot]) begin
        if (!check_ok[slot]) begin
          // with the channel field untrusted, every open packet is closed and the new burst dropped
          fail_event[slot] = 1'b1;
          add_crc[slot] = 1'b1;
          close_all = 1'b1;
          if (end_emit && !end_with_eop) begin
            end_with_eop = 1'b1;
            end_with_err = 1'b1;
          end
          active = 1'b1;
          deliver = 1'b0;
          track = 1'b0;
          checked = 1'b0;
          from_slot0 = 1'b0;
        end else if (slot_burst[slot]) begin
          forward = after_fail(state_read[slot], check_remap && check_remap_match[slot]);
          if (slot == 1) begin
            forward = after_end(forward, end_event[0] && current_match[1], end_kind[0]);
            forward = after_fail(forward, fail_event[0]);
            forward = after_open(forward, open_accept[0] && check_same_channel);
            forward = after_end(forward, end_event[1] && (end_on_slot0[1] ? check_same_channel : current_match[1]), end_kind[1]);
          end else begin
            forward = after_end(forward, end_event[0] && current_match[0], end_kind[0]);
          end

          active = 1'b1;
          deliver = 1'b0;
          track = check_enable[slot];
          checked = 1'b1;
          channel = slot_channel[slot];
          open_slot = 2'(slot + 1);
          sop = slot_sop[slot];
          count = 6'd0;
          sent = 1'b0;
          from_slot0 = (slot == 0);

          if (!check_enable[slot]) begin
            add_disabled[slot] = 1'b1;
          end else if (forward == OPEN || slot_sop[slot]) begin
            deliver = 1'b1;
            open_accept[slot] = 1'b1;
            queue = slot_sop[slot] ? check_queue : queue_read[slot];
            if (forward == OPEN && slot_sop[slot]) begin
              protocol = 1'b1;
              if (end_emit && !end_with_eop && current_match[slot]) begin
                end_with_eop = 1'b1;
                end_with_err = 1'b1;
              end else begin
                close_slot[slot] = 1'b1;
              end
            end
            if (slot_sop[slot]) begin
              queue_write = 1'b1;
              queue_write_slot = (slot == 1);
            end
          end else begin
            add_discarded[slot] = 1'b1;
            protocol = protocol || (forward == CLOSED);
          end
        end else begin
          active = 1'b0;
          deliver = 1'b0;
          from_slot0 = 1'b0;
        end
      end

      add_protocol[slot] = protocol;
    end
  end

  // channel states after this cycle's events, in word order

  logic [1:0]     state_next [NCH];
  logic [NCH-1:0] close_next;
  logic [NCH-1:0] queue_open_next;
  logic           close_any;

  always_comb begin
    for (int index = 0; index < NCH; index++) begin
      state_next[index] = after_fail(channel_state[index], check_remap && check_remap_hot[index]);
      for (int slot = 0; slot < 2; slot++) begin
        state_next[index] = after_end(state_next[index], end_event[slot] && (end_on_slot0[slot] ? check_hot[0][index] : current_hot[index]), end_kind[slot]);
        state_next[index] = after_fail(state_next[index], fail_event[slot]);
        state_next[index] = after_open(state_next[index], open_accept[slot] && check_hot[slot][index]);
      end
    end
  end

  // closes and the packets open in enq

  always_comb begin
    close_any = close_remap || close_slot[0] || close_slot[1] || close_current
             || (close_all && (queue_open & ~(current_deliver ? NCH'(1) << current_queue : '0)) != '0);
    for (int index = 0; index < NCH; index++) begin
      close_next[index] = (close_remap && remap_old_queue == QW'(index))
                       || (close_slot[0] && queue_read[0] == QW'(index))
                       || (close_slot[1] && queue_read[1] == QW'(index))
                       || (close_current && current_queue == QW'(index))
                       || (close_all && queue_open[index] && !(current_deliver && current_queue == QW'(index)));
      queue_open_next[index] = (queue_open[index] || (slice_emit && current_sop && !current_sent && current_queue == QW'(index)))
                            && !(end_emit && end_with_eop && current_queue == QW'(index))
                            && !close_next[index];
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      for (int index = 0; index < NCH; index++) begin
        channel_state[index] <= CLOSED;
      end
      queue_open <= '0;
      current_active <= 1'b0;
      current_deliver <= 1'b0;
      current_track <= 1'b0;
      current_checked <= 1'b0;
      current_hot <= '0;
      current_count <= '0;
      current_sent <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      channel_state <= state_next;
      queue_open <= queue_open_next;
      current_active <= active;
      current_deliver <= deliver;
      current_track <= track;
      current_checked <= checked;
      if (open_slot == 2'd1) begin
        current_hot <= check_hot[0];
      end else if (open_slot == 2'd2) begin
        current_hot <= check_hot[1];
      end
      current_count <= count;
      current_sent <= sent;
      held_valid <= held;
    end
    current_channel <= channel;
    for (int slot = 0; slot < 2; slot++) begin
      current_match[slot] <= (channel == field_channel[slot][QW-1:0]);
    end
    remap_current <= (channel == remap_write_channel);
    current_queue <= queue;
    current_sop <= sop;
    if (held_source == 2'd1) begin
      held_data <= check_value[63:0];
    end else if (held_source == 2'd2) begin
      held_data <= check_value[127:64];
    end
    for (int index = 0; index < NCH; index++) begin
      if (queue_write && check_hot[queue_write_slot][index]) begin
        channel_queue[index] <= queue_write_value;
      end
    end
  end

  // outputs to enq

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      slice_valid <= 1'b0;
      end_valid <= 1'b0;
      close_valid <= 1'b0;
      close_queues <= '0;
      count_crc_error <= '0;
      count_protocol_error <= '0;
      count_disabled_burst <= '0;
      count_discarded_burst <= '0;
      count_rx_packet <= '0;
    end else begin
      slice_valid <= slice_emit;
      end_valid <= end_emit;
      close_valid <= close_any;
      close_queues <= close_next;
      count_crc_error <= 2'(add_crc[0]) + 2'(add_crc[1]);
      count_protocol_error <= 2'(add_protocol[0]) + 2'(add_protocol[1]);
      count_disabled_burst <= 2'(add_disabled[0]) + 2'(add_disabled[1]);
      count_discarded_burst <= 2'(add_discarded[0]) + 2'(add_discarded[1]);
      count_rx_packet <= 2'(add_packet[0]) + 2'(add_packet[1]);
    end
    slice_queue <= current_queue;
    slice_data <= held_valid ? {check_value[63:0], held_data} : check_value;
    slice_two_words <= slice_pair;
    slice_first <= !current_sent;
    slice_sop <= current_sop && !current_sent;
    end_queue <= current_queue;
    end_eop <= end_with_eop;
    end_err <= end_with_err;
    end_last_bytes <= end_bytes;
  end

  // an end and a close never name the same queue in one cycle
  assert property (@(posedge clk_a) !end_valid || (close_queues & (NCH'(1) << end_queue)) == '0);

endmodule
