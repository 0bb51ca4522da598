module ilkb_qtab #(
  parameter int NCH = 64,
  parameter int QW = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [QW-1:0]    lookup_queue,
  output logic [7:0]       lookup_tail,
  output logic [3:0]       lookup_fill,
  output logic             lookup_open,
  output logic             lookup_empty,
  output logic             lookup_discard,

  input  logic             commit_valid,
  input  logic [QW-1:0]    commit_queue,
  input  logic             commit_stored,
  input  logic             commit_continued,
  input  logic [7:0]       commit_first_segment,
  input  logic [7:0]       commit_last_segment,
  input  logic [1:0]       commit_new_segments,
  input  logic [7:0]       commit_tail_count,
  input  logic [1:0]       commit_ready_add,
  input  logic             commit_end,
  input  logic             commit_error,
  input  logic             commit_discard,
  input  logic [NCH-1:0]   close_apply,

  input  logic             grant_valid,
  input  logic [QW-1:0]    grant_queue,
  input  logic [NCH-1:0]   grant_rows,
  output logic [NCH-1:0]   avail_one,
  output logic [NCH-1:0]   avail_two,
  output logic [NCH-1:0]   close_next,
  output logic [NCH-1:0]   resolve,

  output logic             info_valid,
  output logic [QW-1:0]    info_queue,
  output logic [7:0]       info_segment,
  output logic             info_close,
  output logic             info_single,
  output logic [6:0]       info_count,
  output logic             info_eop,
  output logic             info_err,
  output logic             info_drop,
  output logic             info_sop,

  input  logic             resolve_valid,
  input  logic [QW-1:0]    resolve_queue,
  input  logic [7:0]       resolve_head,
  input  logic             resolve_eop,
  input  logic             resolve_drop,
  input  logic             release_valid,
  input  logic [QW-1:0]    release_queue,
  input  logic [NCH-1:0]   mark,
  input  logic             mark_open,

  output logic             link_commit_valid,
  output logic [7:0]       link_commit_segment,
  output logic [17:0]      link_commit_word,

  output logic [NCH*9-1:0] held
);

  // per-queue rows, each behind its own clock gate
  logic [7:0] head [NCH];
  logic [7:0] tail [NCH];
  logic [7:0] count [NCH];
  logic [NCH-1:0] tail_eop;
  logic [NCH-1:0] tail_err;
  logic [NCH-1:0] empty;
  logic [8:0] ready [NCH];
  logic [NCH-1:0] ready_one;
  logic [NCH-1:0] ready_two;
  logic [NCH-1:0] ready_three;
  logic [NCH-1:0] single;
  logic [8:0] held_count [NCH];
  logic [NCH-1:0] close_pending;
  logic [NCH-1:0] open;
  logic [NCH-1:0] discard;
  logic [NCH-1:0] link_open;
  logic [NCH-1:0] rest_open;
  logic [NCH-1:0] drop;

  // row selects
  logic [NCH-1:0] grant_hit;
  logic [NCH-1:0] commit_hit;
  logic [NCH-1:0] resolve_hit;
  logic [NCH-1:0] release_hit;
  logic [NCH-1:0] lookup_hit;

  always_comb begin
    for (int queue = 0; queue < NCH; queue++) begin
      grant_hit[queue] = grant_rows[queue];
      commit_hit[queue] = commit_valid & (commit_queue == queue[QW-1:0]);
      resolve_hit[queue] = resolve_valid & (resolve_queue == queue[QW-1:0]);
      release_hit[queue] = release_valid & (release_queue == queue[QW-1:0]);
      lookup_hit[queue] = (lookup_queue == queue[QW-1:0]);
    end
  end

  // row of the granted queue
  logic [7:0] granted_head;
  logic [7:0] granted_tail;
  logic [7:0] granted_count;
  logic       granted_eop;
  logic       granted_err;
  logic       granted_close;
  logic       granted_drop;
  logic       granted_link_open;
  logic       granted_single;

  always_comb begin
    granted_head = '0;
    granted_tail = '0;
    granted_count = '0;
    granted_eop = 1'b0;
    granted_err = 1'b0;
    granted_close = 1'b0;
    granted_drop = 1'b0;
    granted_link_open = 1'b0;
    for (int queue = 0; queue < NCH; queue++) begin
      granted_head = granted_head | ({8{grant_hit[queue]}} & head[queue]);
      granted_tail = granted_tail | ({8{grant_hit[queue]}} & tail[queue]);
      granted_count = granted_count | ({8{grant_hit[queue]}} & count[queue]);
      granted_eop = granted_eop | (grant_hit[queue] & tail_eop[queue]);
      granted_err = granted_err | (grant_hit[queue] & tail_err[queue]);
      granted_close = granted_close | (grant_hit[queue] & close_pending[queue]);
      granted_drop = granted_drop | (grant_hit[queue] & drop[queue] & rest_open[queue]);
      granted_link_open = granted_link_open | (grant_hit[queue] & link_open[queue]);
    end
  end

  assign granted_single = |(grant_hit & single);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_queue <= '0;
      info_segment <= '0;
      info_close <= 1'b0;
      info_single <= 1'b0;
      info_count <= '0;
      info_eop <= 1'b0;
      info_err <= 1'b0;
      info_drop <= 1'b0;
      info_sop <= 1'b0;
    end else begin
      info_valid <= grant_valid;
      info_queue <= grant_queue;
      info_segment <= granted_head;
      info_close <= granted_close;
      info_single <= granted_single;
      info_count <= granted_count[6:0];
      info_eop <= granted_eop;
      info_err <= granted_err;
      info_drop <= granted_drop;
      info_sop <= !granted_link_open;
    end
  end

  // row of the committing queue, for the old tail's link word
  logic [7:0] committed_tail;
  logic [7:0] committed_count;
  logic       committed_eop;
  logic       committed_err;
  logic       committed_empty;
  logic       committed_granted_single;

  always_comb begin
    committed_tail = '0;
    committed_count = '0;
    committed_eop = 1'b0;
    committed_err = 1'b0;
    committed_empty = 1'b0;
    for (int queue = 0; queue < NCH; queue++) begin
      committed_tail = committed_tail | ({8{commit_hit[queue]}} & tail[queue]);
      committed_count = committed_count | ({8{commit_hit[queue]}} & count[queue]);
      committed_eop = committed_eop | (commit_hit[queue] & tail_eop[queue]);
      committed_err = committed_err | (commit_hit[queue] & tail_err[queue]);
      committed_empty = committed_empty | (commit_hit[queue] & empty[queue]);
    end
  end

  // a grant of head == tail in this cycle empties the queue before the commit
  assign committed_granted_single = |(grant_hit & commit_hit & single & ~close_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_commit_valid <= 1'b0;
      link_commit_segment <= '0;
      link_commit_word <= '0;
    end else begin
      link_commit_valid <= commit_valid & commit_stored & !commit_continued
                         & !committed_empty & !committed_granted_single;
      link_commit_segment <= committed_tail;
      link_commit_word <= {committed_err, committed_eop, 1'b0, committed_count[6:0], commit_first_segment};
    end
  end

  // lookup for the enqueue unit
  always_comb begin
    lookup_tail = '0;
    lookup_fill = '0;
    lookup_open = 1'b0;
    lookup_empty = 1'b0;
    lookup_discard = 1'b0;
    for (int queue = 0; queue < NCH; queue++) begin
      lookup_tail = lookup_tail | ({8{lookup_hit[queue]}} & tail[queue]);
      lookup_fill = lookup_fill | ({4{lookup_hit[queue]}} & count[queue][7:4]);
      lookup_open = lookup_open | (lookup_hit[queue] & open[queue]);
      lookup_empty = lookup_empty | (lookup_hit[queue] & empty[queue]);
      lookup_discard = lookup_discard | (lookup_hit[queue] & discard[queue]);
    end
  end

  logic reset_active;

  assign reset_active = !rst_n;

  for (genvar queue = 0; queue < NCH; queue++) begin : g_row
    logic       granted;
    logic       granted_close_here;
    logic       granted_segment;
    logic       granted_single_here;
    logic       drop_decision;
    logic       marked;
    logic       row_update;
    logic       row_clock;
    logic [7:0] row_head;
    logic [7:0] row_tail;
    logic [7:0] row_count;
    logic row_tail_eop;
    logic row_tail_err;
    logic row_empty;
    logic [8:0] row_ready;
    logic row_ready_one;
    logic row_ready_two;
    logic row_ready_three;
    logic row_single;
    logic [8:0] row_held_count;
    logic row_close_pending;
    logic row_open;
    logic row_discard;
    logic row_link_open;
    logic row_rest_open;
    logic row_drop;

    logic [7:0] head_after_grant;
    logic       empty_after_grant;
    logic       link_open_after_grant;
    logic       rest_open_after_grant;
    logic       drop_after_grant;

    logic       stored_here;
    logic       closing;
    logic [7:0] head_next;
    logic [7:0] tail_next;
    logic [7:0] count_next;
    logic       eop_after_commit;
    logic       err_after_commit;
    logic       empty_next;
    logic       open_after_commit;
    logic       tail_ready;
    logic       close_marks_tail;
    logic       close_ends_link;
    logic       close_sets_pending;
    logic [8:0] ready_next;
    logic       base_one;
    logic       base_two;
    logic       add_one;
    logic       add_two;
    logic       ready_one_next;
    logic       ready_two_next;
    logic [8:0] held_next;
    logic       close_pending_next;

    assign granted = grant_hit[queue];
    assign granted_close_here = granted & close_pending[queue];
    assign granted_segment = granted & !close_pending[queue];
    assign granted_single_here = granted_segment & single[queue];
    assign drop_decision = drop[queue] & rest_open[queue];
    assign marked = mark[queue] | (mark_open & link_open[queue]);

    // dequeue side: grant, then the head update of an earlier grant
    always_comb begin
      head_after_grant = head[queue];
      empty_after_grant = empty[queue] | granted_single_here;
      link_open_after_grant = link_open[queue];
      rest_open_after_grant = rest_open[queue];
      drop_after_grant = drop[queue];
      if (granted_close_here) begin
        link_open_after_grant = 1'b0;
      end else if (granted_single_here) begin
        link_open_after_grant = drop_decision ? link_open[queue] : !tail_eop[queue];
        rest_open_after_grant = !tail_eop[queue];
        drop_after_grant = drop_decision & !tail_eop[queue];
      end else if (granted_segment) begin
        drop_after_grant = drop_decision;
      end else if (resolve_hit[queue]) begin
        head_after_grant = resolve_head;
        link_open_after_grant = resolve_drop ? link_open[queue] : !resolve_eop;
        rest_open_after_grant = !resolve_eop;
        drop_after_grant = drop[queue] & !resolve_eop;
      end
    end

    // enqueue side: commit, then close
    assign stored_here = commit_hit[queue] & commit_stored;
    assign closing = close_apply[queue] | (commit_hit[queue] & !commit_stored & commit_end);

    assign head_next = (stored_here & !commit_continued & empty_after_grant) ? commit_first_segment : head_after_grant;
    assign tail_next = stored_here ? commit_last_segment : tail[queue];
    assign count_next = stored_here ? commit_tail_count : count[queue];
    assign eop_after_commit = stored_here ? commit_end : tail_eop[queue];
    assign err_after_commit = stored_here ? commit_error : tail_err[queue];
    assign empty_next = stored_here ? 1'b0 : empty_after_grant;
    assign open_after_commit = stored_here ? !commit_end : open[queue];
    assign tail_ready = (count_next == 8'd128) | eop_after_commit;

    // the open packet ends: mark a queued tail, or close-pending if all of it was granted.
    // a packet that a flush has already closed on the link and is dropping needs no second close.
    assign close_marks_tail = closing & open_after_commit & !empty_next;
    assign close_ends_link = closing & open_after_commit & empty_next;
    assign close_sets_pending = close_ends_link & !(drop_after_grant & !link_open_after_grant);

    assign ready_next = ready[queue] - {8'd0, granted_segment}
                      + (stored_here ? {7'd0, commit_ready_add} : 9'd0)
                      + {8'd0, close_marks_tail & !tail_ready};
    // thresholds of ready_next from registered flags, to keep the adder off the scheduler loop
    assign base_one = granted_segment ? ready_two[queue] : ready_one[queue];
    assign base_two = granted_segment ? ready_three[queue] : ready_two[queue];
    assign add_one = (stored_here & (commit_ready_add != 2'd0)) | (close_marks_tail & !tail_ready);
    assign add_two = (stored_here & commit_ready_add[1]) | (stored_here & commit_ready_add[0] & close_marks_tail & !tail_ready);
    assign ready_one_next = base_one | add_one;
    assign ready_two_next = base_two | (base_one & add_one) | add_two;

    assign held_next = held_count[queue] + (stored_here ? {7'd0, commit_new_segments} : 9'd0)
                     - {8'd0, release_hit[queue]};
    assign close_pending_next = (close_pending[queue] & !granted_close_here) | close_sets_pending | marked;

    assign row_update = granted | resolve_hit[queue] | release_hit[queue] | commit_hit[queue]
                      | close_apply[queue] | marked;

    ilkb_cg u_cg_row (
      .clk          (clk),
      .enable       (row_update),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gclk         (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!rst_n) begin
        row_head <= '0;
        row_tail <= '0;
        row_count <= '0;
        row_tail_eop <= 1'b0;
        row_tail_err <= 1'b0;
        row_empty <= 1'b1;
        row_ready <= '0;
        row_ready_one <= 1'b0;
        row_ready_two <= 1'b0;
        row_ready_three <= 1'b0;
        row_single <= 1'b1;
        row_held_count <= '0;
        row_close_pending <= 1'b0;
        row_open <= 1'b0;
        row_discard <= 1'b0;
        row_link_open <= 1'b0;
        row_rest_open <= 1'b0;
        row_drop <= 1'b0;
      end else begin
        row_head <= head_next;
        row_tail <= tail_next;
        row_count <= count_next;
        row_tail_eop <= eop_after_commit | close_marks_tail;
        row_tail_err <= err_after_commit | close_marks_tail;
        row_empty <= empty_next;
        row_ready <= ready_next;
        row_ready_one <= ready_one_next;
        row_ready_two <= ready_two_next;
        row_ready_three <= (ready_next > 9'd2);
        row_single <= (head_next == tail_next);
        row_held_count <= held_next;
        row_close_pending <= close_pending_next;
        row_open <= open_after_commit & !closing;
        row_discard <= close_apply[queue] ? 1'b0 : (commit_hit[queue] ? commit_discard : discard[queue]);
        row_link_open <= link_open_after_grant;
        row_rest_open <= rest_open_after_grant & !close_ends_link;
        row_drop <= drop_after_grant | marked;
      end
    end

    assign head[queue] = row_head;
    assign tail[queue] = row_tail;
    assign count[queue] = row_count;
    assign tail_eop[queue] = row_tail_eop;
    assign tail_err[queue] = row_tail_err;
    assign empty[queue] = row_empty;
    assign ready[queue] = row_ready;
    assign ready_one[queue] = row_ready_one;
    assign ready_two[queue] = row_ready_two;
    assign ready_three[queue] = row_ready_three;
    assign single[queue] = row_single;
    assign held_count[queue] = row_held_count;
    assign close_pending[queue] = row_close_pending;
    assign open[queue] = row_open;
    assign discard[queue] = row_discard;
    assign link_open[queue] = row_link_open;
    assign rest_open[queue] = row_rest_open;
    assign drop[queue] = row_drop;

    // state after this cycle's updates, for the scheduler
    assign avail_one[queue] = ready_one_next | close_pending_next;
    assign avail_two[queue] = ready_two_next | (ready_one_next & close_pending_next);
    assign close_next[queue] = close_pending_next;
    assign resolve[queue] = resolve_hit[queue] | granted_single_here;

    assign held[9*queue +: 9] = held_count[queue];

    assert property (@(posedge clk) disable iff (!rst_n)
      granted_segment |-> (ready[queue] != 9'd0));

    assert property (@(posedge clk) disable iff (!rst_n)
      release_hit[queue] |-> (held_count[queue] != 9'd0));

    assert property (@(posedge clk) disable iff (!rst_n)
      (ready_one[queue] == (ready[queue] != 9'd0)) && (ready_two[queue] == (ready[queue] > 9'd1))
      && (single[queue] == (head[queue] == tail[queue])));
  end

endmodule
