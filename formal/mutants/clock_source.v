module clock_alternates (input clk);

  reg previous = 1'b1;

  always @($global_clock) begin
    previous <= clk;
  end

  always @* begin
    assume (clk != previous);
  end

endmodule
