module reset_start (
  input logic clk_a,
  input logic rst_a_n,
  input logic clk_b,
  input logic rst_b_n
);

  logic started_a = 1'b0;
  logic started_b = 1'b0;

  always_ff @(posedge clk_a) begin
    started_a <= 1'b1;
  end

  always_ff @(posedge clk_b) begin
    started_b <= 1'b1;
  end

  // both copies start reset in both clock domains
  always_comb begin
    if (!started_a) begin
      assume (!rst_a_n);
    end
    if (!started_b) begin
      assume (!rst_b_n);
    end
  end

  // clk_a has an edge at every other step, so every step advances the pipelines
  clock_alternates clk_a_alternates (.clk(clk_a));

endmodule

bind ilkb_readpath reset_start readpath_start (
  .clk_a   (clk_a),
  .rst_a_n (rst_a_n),
  .clk_b   (clk_b),
  .rst_b_n (rst_b_n)
);
