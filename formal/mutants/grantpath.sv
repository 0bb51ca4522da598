// queue table, scheduler and dequeue unit wired as in ilkb
module ilkb_grantpath #(
  parameter int NCH = 32,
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
  output logic             link_commit_valid,
  output logic [7:0]       link_commit_segment,
  output logic [17:0]      link_commit_word,
  output logic [NCH*9-1:0] held,

  input  logic [NCH-1:0]   xon,

  output logic             link_read_valid,
  output logic [7:0]       link_read_segment,
  input  logic             link_read_accept,
  input  logic [17:0]      link_read_word,
  output logic             read_valid,
  output logic             read_zero,
  output logic [2:0]       read_slice,
  output logic [7:0]       read_segment,
  input  logic             read_accept,
  input  logic [127:0]     read_data,
  output logic [7:0]       release_segment,

  output logic             wr_valid,
  output logic [145:0]     wr_entry,
  input  logic [4:0]       wr_space,
  input  logic             link_up,
  input  logic             flush,
  input  logic [NCH-1:0]   flush_queues
);

  logic [NCH-1:0] avail_one;
  logic [NCH-1:0] avail_two;
  logic [NCH-1:0] close_next;
  logic [NCH-1:0] resolve;
  logic           grant_valid;
  logic [QW-1:0]  grant_queue;
  logic [NCH-1:0] grant_rows;
  logic           grant_stop;

  logic           info_valid;
  logic [QW-1:0]  info_queue;
  logic [7:0]     info_segment;
  logic           info_close;
  logic           info_single;
  logic [6:0]     info_count;
  logic           info_eop;
  logic           info_err;
  logic           info_drop;
  logic           info_sop;

  logic           resolve_valid;
  logic [QW-1:0]  resolve_queue;
  logic [7:0]     resolve_head;
  logic           resolve_eop;
  logic           resolve_drop;
  logic           release_valid;
  logic [QW-1:0]  release_queue;
  logic [NCH-1:0] mark;
  logic           mark_open;

  ilkb_qtab #(.NCH(NCH), .QW(QW)) u_qtab (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lookup_queue         (lookup_queue),
    .lookup_tail          (lookup_tail),
    .lookup_fill          (lookup_fill),
    .lookup_open          (lookup_open),
    .lookup_empty         (lookup_empty),
    .lookup_discard       (lookup_discard),
    .commit_valid         (commit_valid),
    .commit_queue         (commit_queue),
    .commit_stored        (commit_stored),
    .commit_continued     (commit_continued),
    .commit_first_segment (commit_first_segment),
    .commit_last_segment  (commit_last_segment),
    .commit_new_segments  (commit_new_segments),
    .commit_tail_count    (commit_tail_count),
    .commit_ready_add     (commit_ready_add),
    .commit_end           (commit_end),
    .commit_error         (commit_error),
    .commit_discard       (commit_discard),
    .close_apply          (close_apply),
    .grant_valid          (grant_valid),
    .grant_queue          (grant_queue),
    .grant_rows           (grant_rows),
    .avail_one            (avail_one),
    .avail_two            (avail_two),
    .close_next           (close_next),
    .resolve              (resolve),
    .info_valid           (info_valid),
    .info_queue           (info_queue),
    .info_segment         (info_segment),
    .info_close           (info_close),
    .info_single          (info_single),
    .info_count           (info_count),
    .info_eop             (info_eop),
    .info_err             (info_err),
    .info_drop            (info_drop),
    .info_sop             (info_sop),
    .resolve_valid        (resolve_valid),
    .resolve_queue        (resolve_queue),
    .resolve_head         (resolve_head),
    .resolve_eop          (resolve_eop),
    .resolve_drop         (resolve_drop),
    .release_valid        (release_valid),
    .release_queue        (release_queue),
    .mark                 (mark),
    .mark_open            (mark_open),
    .link_commit_valid    (link_commit_valid),
    .link_commit_segment  (link_commit_segment),
    .link_commit_word     (link_commit_word),
    .held                 (held)
  );

  ilkb_sched #(.NCH(NCH), .QW(QW)) u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .xon         (xon),
    .avail_one   (avail_one),
    .avail_two   (avail_two),
    .close_next  (close_next),
    .resolve     (resolve),
    .stop        (grant_stop),
    .grant_valid (grant_valid),
    .grant_queue (grant_queue),
    .grant_rows  (grant_rows)
  );

  ilkb_deq #(.NCH(NCH), .QW(QW)) u_deq (
    .clk               (clk),
    .rst_n             (rst_n),
    .info_valid        (info_valid),
    .info_queue        (info_queue),
    .info_segment      (info_segment),
    .info_close        (info_close),
    .info_single       (info_single),
    .info_count        (info_count),
    .info_eop          (info_eop),
    .info_err          (info_err),
    .info_drop         (info_drop),
    .info_sop          (info_sop),
    .grant_valid       (grant_valid),
    .grant_stop        (grant_stop),
    .link_read_valid   (link_read_valid),
    .link_read_segment (link_read_segment),
    .link_read_accept  (link_read_accept),
    .link_read_word    (link_read_word),
    .read_valid        (read_valid),
    .read_zero         (read_zero),
    .read_slice        (read_slice),
    .read_segment      (read_segment),
    .read_accept       (read_accept),
    .read_data         (read_data),
    .resolve_valid     (resolve_valid),
    .resolve_queue     (resolve_queue),
    .resolve_head      (resolve_head),
    .resolve_eop       (resolve_eop),
    .resolve_drop      (resolve_drop),
    .release_valid     (release_valid),
    .release_queue     (release_queue),
    .release_segment   (release_segment),
    .mark              (mark),
    .mark_open         (mark_open),
    .wr_valid          (wr_valid),
    .wr_entry          (wr_entry),
    .wr_space          (wr_space),
    .link_up           (link_up),
    .flush             (flush),
    .flush_queues      (flush_queues)
  );

endmodule
