module channel_invariants #(
  parameter int NCH = 32
) (
  input logic           clk,
  input logic           rst_n,
  input logic [1:0]     channel_state [NCH],
  input logic [NCH-1:0] check_remap_hot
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

  // channel states are CLOSED, OPEN or DISCARD, and a remap write names at most one channel
  always_comb begin
    if (started) begin
      for (int index = 0; index < NCH; index++) begin
        assert (channel_state[index] != 2'b11);
      end
      assert ((check_remap_hot & (check_remap_hot - 1'b1)) == '0);
    end
  end

endmodule

bind ilkb_rx channel_invariants #(.NCH(NCH)) rx_invariants (
  .clk             (clk_a),
  .rst_n           (rst_a_n),
  .channel_state   (channel_state),
  .check_remap_hot (check_remap_hot)
);
