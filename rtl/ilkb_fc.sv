module ilkb_fc #(
  parameter int NCH = 64,
  parameter int QW  = 7
) (
  input  logic              clk_b,
  input  logic              scan_en,
  input  logic              rst_b_n,
  input  logic              txfc_valid,
  input  logic              txfc_first,
  input  logic [15:0]       txfc_xon,

  input  logic              clk_a,
  input  logic              rst_a_n,
  output logic [NCH-1:0]    xon,
  output logic [NCH-1:0]    xon_b,
  input  logic [NCH*9-1:0]  held,
  input  logic [8:0]        free_count,
  input  logic [NCH-1:0]    remap_enable,
  input  logic [NCH*QW-1:0] remap_queue,
  input  logic [7:0]        xoff_level,
  input  logic [7:0]        xon_level,
  input  logic [8:0]        link_xoff_level,
  input  logic [8:0]        link_xon_level,
  output logic [NCH-1:0]    rxfc_xoff,
  output logic              rxfc_link_xoff
);

  localparam int ENTRIES     = (NCH + 15) / 16;
  localparam int ENTRY_W     = $clog2(ENTRIES + 1);

  // calendar input registers
  logic        calendar_valid;
  logic        calendar_first;
  logic [15:0] calendar_xon;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      calendar_valid <= 1'b0;
      calendar_first <= 1'b0;
      calendar_xon   <= 16'd0;
    end else begin
      calendar_valid <= txfc_valid;
      calendar_first <= txfc_first;
      calendar_xon   <= txfc_xon;
    end
  end

  // entry count from the last txfc_first. the count stops at ENTRIES, which
  // stands for an entry past channel NCH-1 or before the first txfc_first.
  logic [ENTRY_W-1:0] next_entry;
  logic [ENTRY_W-1:0] write_entry;

  assign write_entry = calendar_first ? ENTRY_W'(0) : next_entry;

  always_ff @(posedge clk_b) begin
    if (!rst_b_n) begin
      next_entry <= ENTRY_W'(ENTRIES);
    end else if (calendar_valid) begin
      if (write_entry != ENTRY_W'(ENTRIES)) begin
        next_entry <= write_entry + 1'b1;
      end
    end
  end

  // per-channel xon, reset to xoff

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    localparam int WIDTH = NCH - entry * 16 < 16 ? NCH - entry * 16 : 16;

    logic entry_clk;
    logic [WIDTH-1:0] entry_xon;

    ilkb_cg u_cg (
      .clk          (clk_b),
      .enable       (calendar_valid && write_entry == ENTRY_W'(entry)),
      .reset_active (!rst_b_n),
      .scan_en      (scan_en),
      .gclk         (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_b_n) begin
        entry_xon <= '0;
      end else begin
        entry_xon <= calendar_xon[WIDTH-1:0];
      end
    end

    assign xon_b[entry*16 +: WIDTH] = entry_xon;
  end

  ilkb_sync #(.WIDTH(NCH), .RESET_VALUE('0)) u_sync_xon (
    .clk   (clk_a),
    .rst_n (rst_a_n),
    .d     (xon_b),
    .q     (xon)
  );

  // queue thresholds with hysteresis
  logic [NCH-1:0] queue_xoff;

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      queue_xoff <= '0;
    end else begin
      for (int queue = 0; queue < NCH; queue++) begin
        if (held[queue*9 +: 9] >= {1'b0, xoff_level}) begin
          queue_xoff[queue] <= 1'b1;
        end else if (held[queue*9 +: 9] <= {1'b0, xon_level}) begin
          queue_xoff[queue] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_a) begin
    if (!rst_a_n) begin
      rxfc_link_xoff <= 1'b1;
    end else if (free_count <= link_xoff_level) begin
      rxfc_link_xoff <= 1'b1;
    end else if (free_count >= link_xon_level) begin
      rxfc_link_xoff <= 1'b0;
    end
  end

  // receive channel c carries the state of the queue it maps to. a full
  // crossbar would take NCH selectors of NCH inputs, so 16 channels are
  // refreshed per cycle and an output lags its queue state by at most
  // NCH/16 + 1 cycles. both outputs hold xoff during a clk_a reset, while
  // receive words are ignored.
  localparam int LANES  = 16;
  localparam int GROUPS = (NCH + LANES - 1) / LANES;
  localparam int GROUP_W = GROUPS > 1 ? $clog2(GROUPS) : 1;

  logic [2**QW-1:0]         queue_xoff_padded;
  logic [GROUPS*LANES-1:0]  enable_padded;
  logic [GROUPS*LANES*QW-1:0] queue_padded;
  logic [GROUP_W-1:0]       group;

  assign queue_xoff_padded = {{(2**QW - NCH){1'b1}}, queue_xoff};
  assign enable_padded     = (GROUPS*LANES)'(remap_enable);
  assign queue_padded      = (GROUPS*LANES*QW)'(remap_queue);

  always_ff @(posedge clk_a) begin
    if (!rst_a_n || group == GROUP_W'(GROUPS - 1)) begin
      group <= '0;
    end else begin
      group <= group + 1'b1;
    end
  end

  // the remap fields of the group are registered before the queue select
  logic [GROUP_W-1:0]  lane_group;
  logic [LANES-1:0]    lane_enable;
  logic [LANES*QW-1:0] lane_queue;
  logic [LANES-1:0]    lane_xoff;

  always_ff @(posedge clk_a) begin
    lane_group  <= group;
    lane_enable <= enable_padded[group*LANES +: LANES];
    lane_queue  <= queue_padded[group*LANES*QW +: LANES*QW];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_xoff[lane] = !lane_enable[lane] || queue_xoff_padded[lane_queue[lane*QW +: QW]];
    end
  end

  for (genvar index = 0; index < GROUPS; index++) begin : g_group
    localparam int WIDTH = NCH - index * LANES < LANES ? NCH - index * LANES : LANES;

    logic group_clk;
    logic [WIDTH-1:0] group_xoff;

    ilkb_cg u_cg (
      .clk          (clk_a),
      .enable       (lane_group == GROUP_W'(index)),
      .reset_active (!rst_a_n),
      .scan_en      (scan_en),
      .gclk         (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_a_n) begin
        group_xoff <= '1;
      end else begin
        group_xoff <= lane_xoff[WIDTH-1:0];
      end
    end

    assign rxfc_xoff[index*LANES +: WIDTH] = group_xoff;
  end

endmodule
