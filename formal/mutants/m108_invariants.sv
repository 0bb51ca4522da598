module row_invariants (
  input logic       clk,
  input logic       rst_n,
  input logic [8:0] ready,
  input logic       ready_three,
  input logic [7:0] head,
  input logic [7:0] tail,
  input logic       single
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

  // flags that every row update loads beside their source
  always_comb begin
    if (started) begin
      assert (ready_three == (ready > 9'd2));
      assert (single == (head == tail));
    end
  end

endmodule

bind ilkb_qtab row_invariants row_4_invariants (
  .clk         (clk),
  .rst_n       (rst_n),
  .ready       (g_row[4].row_ready),
  .ready_three (g_row[4].row_ready_three),
  .head        (g_row[4].row_head),
  .tail        (g_row[4].row_tail),
  .single      (g_row[4].row_single)
);
