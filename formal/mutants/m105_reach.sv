module drop_reach (
  input logic clk,
  input logic rst_n,
  input logic granted_single,
  input logic drop_decision
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the mutated select is taken from reset
  always_comb begin
    if (started) begin
      cover (rst_n & granted_single & drop_decision);
    end
  end

endmodule

bind ilkb_grantpath drop_reach queue_20_reach (
  .clk            (clk),
  .rst_n          (rst_n),
  .granted_single (u_qtab.g_row[20].granted_single_here),
  .drop_decision  (u_qtab.g_row[20].drop_decision)
);
