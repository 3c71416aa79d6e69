// ============================================================================
// ilb_counter64.v: 64-bit event counter
// ============================================================================

module ilb_counter64 (
  input             clk,
  input             reset_n,
  input             increment,
  output reg [63:0] value
);

  always @(posedge clk) begin
    if (!reset_n) begin
      value <= 64'd0;
    end else if (increment) begin
      value <= value + 64'd1;
    end
  end

endmodule
