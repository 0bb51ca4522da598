module drop_invariants #(
  parameter int QW = 7,
  parameter int QUEUE = 20
) (
  input logic          clk,
  input logic          rst_n,

  input logic          link_open,
  input logic          drop,
  input logic          rest_open,
  input logic          close_pending,
  input logic          grant_rows,
  input logic          busy,
  input logic          eligible,
  input logic          empty,
  input logic          single,
  input logic [7:0]    head,
  input logic [7:0]    tail,

  input logic          info_valid,
  input logic [QW-1:0] info_queue,
  input logic          info_close,
  input logic          info_single,
  input logic          info_drop,

  input logic [1:0]    queued_count,
  input logic [QW-1:0] queued0_queue,
  input logic          queued0_close,
  input logic          queued0_single,
  input logic          queued0_drop,
  input logic          queued0_aborted,
  input logic [QW-1:0] queued1_queue,
  input logic          queued1_close,
  input logic          queued1_single,
  input logic          queued1_drop,
  input logic          queued1_aborted,

  input logic          link_valid,
  input logic [1:0]    link_phase,
  input logic [QW-1:0] link_queue,
  input logic          link_close,
  input logic          link_single,
  input logic          link_drop,
  input logic          link_aborted,

  input logic          resolve_valid,
  input logic [QW-1:0] resolve_queue,
  input logic          resolve_drop
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // both copies start reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // grants of this queue that wait for their resolve, one per stage
  logic at_info;
  logic at_queued0;
  logic at_queued1;
  logic at_link;
  logic at_resolve;
  logic [4:0] waiting;
  logic dropping;

  assign at_info = info_valid & (info_queue == QUEUE[QW-1:0]) & !info_close & !info_single;
  assign at_queued0 = (queued_count != 2'd0) & (queued0_queue == QUEUE[QW-1:0]) & !queued0_close & !queued0_single;
  assign at_queued1 = queued_count[1] & (queued1_queue == QUEUE[QW-1:0]) & !queued1_close & !queued1_single;
  assign at_link = link_valid & (link_phase != 2'd3) & (link_queue == QUEUE[QW-1:0]);
  assign at_resolve = resolve_valid & (resolve_queue == QUEUE[QW-1:0]);
  assign waiting = {at_info, at_queued0, at_queued1, at_link, at_resolve};
  assign dropping = drop & !close_pending;

  always_comb begin
    if (started) begin
      // pipeline shape
      assert (queued_count != 2'd3);
      assert (!(link_valid & (link_phase != 2'd3) & (link_close | link_single)));

      // the scheduler holds a busy queue back until its resolve
      assert (!(busy & eligible));
      assert (!(grant_rows & !close_pending) | busy);
      assert ((waiting & (waiting - 5'd1)) == 5'd0);
      assert ((waiting == 5'd0) | (busy & !grant_rows));

      // single flag beside head and tail
      assert (single == (head == tail));

      // a segment grant leaves its successors queued until its resolve
      assert ((waiting == 5'd0) | !empty);
      assert (!empty | single);

      // a grant made while the packet drops carries the drop to its resolve
      assert (!(at_info & dropping) | (rest_open & info_drop));
      assert (!(at_queued0 & dropping) | (rest_open & (queued0_drop | queued0_aborted)));
      assert (!(at_queued1 & dropping) | (rest_open & (queued1_drop | queued1_aborted)));
      assert (!(at_link & dropping) | (rest_open & (link_drop | link_aborted)));
      assert (!(at_resolve & dropping) | (rest_open & resolve_drop));

      // no open link while a drop is decided
      assert (!(link_open & dropping & rest_open));
    end
  end

endmodule

bind ilkb_grantpath drop_invariants #(.QW(QW), .QUEUE(20)) queue_20_invariants (
  .clk             (clk),
  .rst_n           (rst_n),
  .link_open       (u_qtab.g_row[20].row_link_open),
  .drop            (u_qtab.g_row[20].row_drop),
  .rest_open       (u_qtab.g_row[20].row_rest_open),
  .close_pending   (u_qtab.g_row[20].row_close_pending),
  .grant_rows      (grant_rows[20]),
  .busy            (u_sched.busy[20]),
  .eligible        (u_sched.eligible[20]),
  .empty           (u_qtab.g_row[20].row_empty),
  .single          (u_qtab.g_row[20].row_single),
  .head            (u_qtab.g_row[20].row_head),
  .tail            (u_qtab.g_row[20].row_tail),
  .info_valid      (info_valid),
  .info_queue      (info_queue),
  .info_close      (info_close),
  .info_single     (info_single),
  .info_drop       (info_drop),
  .queued_count    (u_deq.queued_count),
  .queued0_queue   (u_deq.queued[0].queue_number),
  .queued0_close   (u_deq.queued[0].close),
  .queued0_single  (u_deq.queued[0].single),
  .queued0_drop    (u_deq.queued[0].drop),
  .queued0_aborted (u_deq.queued[0].aborted),
  .queued1_queue   (u_deq.queued[1].queue_number),
  .queued1_close   (u_deq.queued[1].close),
  .queued1_single  (u_deq.queued[1].single),
  .queued1_drop    (u_deq.queued[1].drop),
  .queued1_aborted (u_deq.queued[1].aborted),
  .link_valid      (u_deq.link_valid),
  .link_phase      (u_deq.link_phase),
  .link_queue      (u_deq.link_entry.queue_number),
  .link_close      (u_deq.link_entry.close),
  .link_single     (u_deq.link_entry.single),
  .link_drop       (u_deq.link_entry.drop),
  .link_aborted    (u_deq.link_entry.aborted),
  .resolve_valid   (resolve_valid),
  .resolve_queue   (resolve_queue),
  .resolve_drop    (resolve_drop)
);
