// buffer, dequeue and transmit FIFO wired as in ilkb, with scan_en held at 0 as in the sign-off configuration
module ilkb_readpath #(
  parameter int NCH = 32,
  parameter int QW = 7
) (
  input  logic           clk_a,
  input  logic           rst_a_n,
  input  logic           clk_b,
  input  logic           rst_b_n,

  input  logic           bank_write_valid,
  input  logic [2:0]     bank_write_slice,
  input  logic [7:0]     bank_write_segment,
  input  logic [127:0]   bank_write_data,
  input  logic           link_fill_valid,
  input  logic [7:0]     link_fill_segment,
  input  logic [17:0]    link_fill_word,
  input  logic           link_commit_valid,
  input  logic [7:0]     link_commit_segment,
  input  logic [17:0]    link_commit_word,

  input  logic           info_valid,
  input  logic [QW-1:0]  info_queue,
  input  logic [7:0]     info_segment,
  input  logic           info_close,
  input  logic           info_single,
  input  logic [6:0]     info_count,
  input  logic           info_eop,
  input  logic           info_err,
  input  logic           info_drop,
  input  logic           info_sop,
  input  logic           grant_valid,
  output logic           grant_stop,

  output logic           resolve_valid,
  output logic [QW-1:0]  resolve_queue,
  output logic [7:0]     resolve_head,
  output logic           resolve_eop,
  output logic           resolve_drop,
  output logic           release_valid,
  output logic [QW-1:0]  release_queue,
  output logic [7:0]     release_segment,
  output logic [NCH-1:0] mark,
  output logic           mark_open,

  output logic           rd_valid,
  output logic [145:0]   rd_entry,
  input  logic           rd_pop,
  input  logic [3:0]     unsent,
  output logic           a_reset_seen
);

  logic           read_valid;
  logic           read_zero;
  logic [2:0]     read_slice;
  logic [7:0]     read_segment;
  logic           read_accept;
  logic [127:0]   read_data;
  logic           link_read_valid;
  logic [7:0]     link_read_segment;
  logic           link_read_accept;
  logic [17:0]    link_read_word;
  logic           wr_valid;
  logic [145:0]   wr_entry;
  logic [4:0]     wr_space;
  logic           link_up;
  logic           flush;
  logic [NCH-1:0] flush_queues;

  ilkb_buf u_buf (
    .clk                 (clk_a),
    .rst_n               (rst_a_n),
    .scan_en             (1'b0),
    .bank_write_valid    (bank_write_valid),
    .bank_write_slice    (bank_write_slice),
    .bank_write_segment  (bank_write_segment),
    .bank_write_data     (bank_write_data),
    .read_valid          (read_valid),
    .read_zero           (read_zero),
    .read_slice          (read_slice),
    .read_segment        (read_segment),
    .read_accept         (read_accept),
    .read_data           (read_data),
    .link_fill_valid     (link_fill_valid),
    .link_fill_segment   (link_fill_segment),
    .link_fill_word      (link_fill_word),
    .link_commit_valid   (link_commit_valid),
    .link_commit_segment (link_commit_segment),
    .link_commit_word    (link_commit_word),
    .link_read_valid     (link_read_valid),
    .link_read_segment   (link_read_segment),
    .link_read_accept    (link_read_accept),
    .link_read_word      (link_read_word)
  );

  ilkb_deq #(.NCH(NCH), .QW(QW)) u_deq (
    .clk               (clk_a),
    .rst_n             (rst_a_n),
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

  ilkb_txfifo #(.NCH(NCH), .QW(QW)) u_txfifo (
    .scan_en      (1'b0),
    .clk_a        (clk_a),
    .rst_a_n      (rst_a_n),
    .wr_valid     (wr_valid),
    .wr_entry     (wr_entry),
    .wr_space     (wr_space),
    .link_up      (link_up),
    .flush        (flush),
    .flush_queues (flush_queues),
    .clk_b        (clk_b),
    .rst_b_n      (rst_b_n),
    .rd_valid     (rd_valid),
    .rd_entry     (rd_entry),
    .rd_pop       (rd_pop),
    .unsent       (unsent),
    .a_reset_seen (a_reset_seen)
  );

endmodule
