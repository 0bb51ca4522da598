module table_start (
  input logic clk,
  input logic rst_n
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

endmodule

bind ilkb_qtab table_start queue_table_start (
  .clk   (clk),
  .rst_n (rst_n)
);
