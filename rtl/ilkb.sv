module ilkb #(
  parameter int NCH = 32
) (
  input  logic           clk_a,
  input  logic           rst_a_n,
  input  logic [1:0]     rx_valid,
  input  logic [1:0]     rx_ctrl,
  input  logic [127:0]   rx_data,
  output logic [NCH-1:0] rxfc_xoff,
  output logic           rxfc_link_xoff,

  input  logic           clk_b,
  input  logic           rst_b_n,
  output logic           tx_valid,
  output logic [1:0]     tx_ctrl,
  output logic [127:0]   tx_data,
  input  logic           tx_ready,
  input  logic           txfc_valid,
  input  logic           txfc_first,
  input  logic [15:0]    txfc_xon,

  input  logic           pclk,
  input  logic           presetn,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  input  logic           scan_en,
  input  logic           test_mode,
  // the chains are stitched in layout, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]    scan_out
);

  localparam int QW = 7;

  assign scan_out = '0;

  // resets
  logic rst_a_sync_n;
  logic rst_b_sync_n;
  logic presetn_sync;

  ilkb_rst_sync u_rst_a (
    .clk       (clk_a),
    .rst_pin_n (rst_a_n),
    .test_mode (test_mode),
    .rst_n     (rst_a_sync_n)
  );

  ilkb_rst_sync u_rst_b (
    .clk       (clk_b),
    .rst_pin_n (rst_b_n),
    .test_mode (test_mode),
    .rst_n     (rst_b_sync_n)
  );

  ilkb_rst_sync u_rst_p (
    .clk       (pclk),
    .rst_pin_n (presetn),
    .test_mode (test_mode),
    .rst_n     (presetn_sync)
  );

  // registers and remap
  logic [NCH-1:0]    remap_enable;
  logic [NCH*QW-1:0] remap_queue;
  logic              remap_write_valid;
  logic [QW-1:0]     remap_write_channel;
  logic [6:0]        burst_short;
  logic [7:0]        xoff_level;
  logic [7:0]        xon_level;
  logic [8:0]        link_xoff_level;
  logic [8:0]        link_xon_level;
  logic [1:0]        count_crc_error;
  logic [1:0]        count_protocol_error;
  logic [1:0]        count_disabled_burst;
  logic [1:0]        count_discarded_burst;
  logic [1:0]        count_rx_packet;
  logic [1:0]        count_lost_burst;
  logic [8:0]        free_count;

  ilkb_regs #(.NCH(NCH), .QW(QW)) u_regs (
    .scan_en              (scan_en),
    .pclk                  (pclk),
    .presetn_sync          (presetn_sync),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk_a                 (clk_a),
    .rst_a_n               (rst_a_sync_n),
    .remap_enable          (remap_enable),
    .remap_queue           (remap_queue),
    .remap_write_valid     (remap_write_valid),
    .remap_write_channel   (remap_write_channel),
    .burst_short           (burst_short),
    .xoff_level            (xoff_level),
    .xon_level             (xon_level),
    .link_xoff_level       (link_xoff_level),
    .link_xon_level        (link_xon_level),
    .count_crc_error       (count_crc_error),
    .count_protocol_error  (count_protocol_error),
    .count_disabled_burst  (count_disabled_burst),
    .count_discarded_burst (count_discarded_burst),
    .count_rx_packet       (count_rx_packet),
    .count_lost_burst      (count_lost_burst),
    .free_count            (free_count),
    .link_xoff             (rxfc_link_xoff)
  );

  // receive
  logic              slice_valid;
  logic [QW-1:0]     slice_queue;
  logic [127:0]      slice_data;
  logic              slice_two_words;
  logic              slice_first;
  logic              slice_sop;
  logic              end_valid;
  logic [QW-1:0]     end_queue;
  logic              end_eop;
  logic              end_err;
  logic [3:0]        end_last_bytes;
  logic              close_valid;
  logic [NCH-1:0]    close_queues;

  ilkb_rx #(.NCH(NCH), .QW(QW)) u_rx (
    .clk_a                 (clk_a),
    .rst_a_n               (rst_a_sync_n),
    .rx_valid              (rx_valid),
    .rx_ctrl               (rx_ctrl),
    .rx_data               (rx_data),
    .remap_enable          (remap_enable),
    .remap_queue           (remap_queue),
    .remap_write_valid     (remap_write_valid),
    .remap_write_channel   (remap_write_channel),
    .slice_valid           (slice_valid),
    .slice_queue           (slice_queue),
    .slice_data            (slice_data),
    .slice_two_words       (slice_two_words),
    .slice_first           (slice_first),
    .slice_sop             (slice_sop),
    .end_valid             (end_valid),
    .end_queue             (end_queue),
    .end_eop               (end_eop),
    .end_err               (end_err),
    .end_last_bytes        (end_last_bytes),
    .close_valid           (close_valid),
    .close_queues          (close_queues),
    .count_crc_error       (count_crc_error),
    .count_protocol_error  (count_protocol_error),
    .count_disabled_burst  (count_disabled_burst),
    .count_discarded_burst (count_discarded_burst),
    .count_rx_packet       (count_rx_packet)
  );

  // enqueue
  logic              allocate;
  logic              free_valid;
  logic [7:0]        free_segment;
  logic [QW-1:0]     lookup_queue;
  logic [7:0]        lookup_tail;
  logic [3:0]        lookup_fill;
  logic              lookup_open;
  logic              lookup_empty;
  logic              lookup_discard;
  logic              commit_valid;
  logic [QW-1:0]     commit_queue;
  logic              commit_stored;
  logic              commit_continued;
  logic [7:0]        commit_first_segment;
  logic [7:0]        commit_last_segment;
  logic [1:0]        commit_new_segments;
  logic [7:0]        commit_tail_count;
  logic [1:0]        commit_ready_add;
  logic              commit_end;
  logic              commit_error;
  logic              commit_discard;
  logic [NCH-1:0]    close_apply;
  logic              bank_write_valid;
  logic [2:0]        bank_write_slice;
  logic [7:0]        bank_write_segment;
  logic [127:0]      bank_write_data;
  logic              link_fill_valid;
  logic [7:0]        link_fill_segment;
  logic [17:0]       link_fill_word;

  ilkb_enq #(.NCH(NCH), .QW(QW)) u_enq (
    .clk                  (clk_a),
    .rst_n                (rst_a_sync_n),
    .scan_en              (scan_en),
    .slice_valid          (slice_valid),
    .slice_queue          (slice_queue),
    .slice_data           (slice_data),
    .slice_two_words      (slice_two_words),
    .slice_first          (slice_first),
    .slice_sop            (slice_sop),
    .end_valid            (end_valid),
    .end_queue            (end_queue),
    .end_eop              (end_eop),
    .end_err              (end_err),
    .end_last_bytes       (end_last_bytes),
    .close_valid          (close_valid),
    .close_queues         (close_queues),
    .free_valid           (free_valid),
    .free_segment         (free_segment),
    .allocate             (allocate),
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
    .bank_write_valid     (bank_write_valid),
    .bank_write_slice     (bank_write_slice),
    .bank_write_segment   (bank_write_segment),
    .bank_write_data      (bank_write_data),
    .link_fill_valid      (link_fill_valid),
    .link_fill_segment    (link_fill_segment),
    .link_fill_word       (link_fill_word),
    .count_lost_burst     (count_lost_burst)
  );

  // free segments
  logic              release_valid;
  logic [QW-1:0]     release_queue;
  logic [7:0]        release_segment;

  ilkb_free u_free (
    .clk             (clk_a),
    .rst_n           (rst_a_sync_n),
    .allocate        (allocate),
    .free_valid      (free_valid),
    .free_segment    (free_segment),
    .release_valid   (release_valid),
    .release_segment (release_segment),
    .free_count      (free_count)
  );

  // queue table
  logic              grant_valid;
  logic [QW-1:0]     grant_queue;
  logic [NCH-1:0]    grant_rows;
  logic [NCH-1:0]    avail_one;
  logic [NCH-1:0]    avail_two;
  logic [NCH-1:0]    close_next;
  logic [NCH-1:0]    resolve;
  logic              info_valid;
  logic [QW-1:0]     info_queue;
  logic [7:0]        info_segment;
  logic              info_close;
  logic              info_single;
  logic [6:0]        info_count;
  logic              info_eop;
  logic              info_err;
  logic              info_drop;
  logic              info_sop;
  logic              resolve_valid;
  logic [QW-1:0]     resolve_queue;
  logic [7:0]        resolve_head;
  logic              resolve_eop;
  logic              resolve_drop;
  logic [NCH-1:0]    mark;
  logic              mark_open;
  logic              link_commit_valid;
  logic [7:0]        link_commit_segment;
  logic [17:0]       link_commit_word;
  logic [NCH*9-1:0]  held;

  ilkb_qtab #(.NCH(NCH), .QW(QW)) u_qtab (
    .clk                  (clk_a),
    .rst_n                (rst_a_sync_n),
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

  // scheduler
  logic [NCH-1:0]    xon;
  logic [NCH-1:0]    xon_b;
  logic              grant_stop;

  ilkb_sched #(.NCH(NCH), .QW(QW)) u_sched (
    .clk         (clk_a),
    .rst_n       (rst_a_sync_n),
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

  // buffer
  logic              read_valid;
  logic              read_zero;
  logic [2:0]        read_slice;
  logic [7:0]        read_segment;
  logic              read_accept;
  logic [127:0]      read_data;
  logic              link_read_valid;
  logic [7:0]        link_read_segment;
  logic              link_read_accept;
  logic [17:0]       link_read_word;

  ilkb_buf u_buf (
    .clk                 (clk_a),
    .rst_n               (rst_a_sync_n),
    .scan_en             (scan_en),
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

  // dequeue
  logic              wr_valid;
  logic [145:0]      wr_entry;
  logic [4:0]        wr_space;
  logic              link_up;
  logic              flush;
  logic [NCH-1:0]    flush_queues;

  ilkb_deq #(.NCH(NCH), .QW(QW)) u_deq (
    .clk               (clk_a),
    .rst_n             (rst_a_sync_n),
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

  // transmit
  logic              rd_valid;
  logic [145:0]      rd_entry;
  logic              rd_pop;
  logic [3:0]        unsent;
  logic              a_reset_seen;

  ilkb_txfifo #(.NCH(NCH), .QW(QW)) u_txfifo (
    .scan_en              (scan_en),
    .clk_a        (clk_a),
    .rst_a_n      (rst_a_sync_n),
    .wr_valid     (wr_valid),
    .wr_entry     (wr_entry),
    .wr_space     (wr_space),
    .link_up      (link_up),
    .flush        (flush),
    .flush_queues (flush_queues),
    .clk_b        (clk_b),
    .rst_b_n      (rst_b_sync_n),
    .rd_valid     (rd_valid),
    .rd_entry     (rd_entry),
    .rd_pop       (rd_pop),
    .unsent       (unsent),
    .a_reset_seen (a_reset_seen)
  );

  ilkb_tx #(.NCH(NCH), .QW(QW)) u_tx (
    .scan_en              (scan_en),
    .clk_b        (clk_b),
    .rst_b_n      (rst_b_sync_n),
    .rd_valid     (rd_valid),
    .rd_entry     (rd_entry),
    .rd_pop       (rd_pop),
    .a_reset_seen (a_reset_seen),
    .rst_a_status (rst_a_sync_n),
    .xon_b        (xon_b),
    .burst_short  (burst_short),
    .unsent       (unsent),
    .tx_valid     (tx_valid),
    .tx_ctrl      (tx_ctrl),
    .tx_data      (tx_data),
    .tx_ready     (tx_ready)
  );

  // flow control
  ilkb_fc #(.NCH(NCH), .QW(QW)) u_fc (
    .scan_en              (scan_en),
    .clk_b           (clk_b),
    .rst_b_n         (rst_b_sync_n),
    .txfc_valid      (txfc_valid),
    .txfc_first      (txfc_first),
    .txfc_xon        (txfc_xon),
    .clk_a           (clk_a),
    .rst_a_n         (rst_a_sync_n),
    .xon             (xon),
    .xon_b           (xon_b),
    .held            (held),
    .free_count      (free_count),
    .remap_enable    (remap_enable),
    .remap_queue     (remap_queue),
    .xoff_level      (xoff_level),
    .xon_level       (xon_level),
    .link_xoff_level (link_xoff_level),
    .link_xon_level  (link_xon_level),
    .rxfc_xoff       (rxfc_xoff),
    .rxfc_link_xoff  (rxfc_link_xoff)
  );

endmodule
