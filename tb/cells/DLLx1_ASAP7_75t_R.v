// ============================================================================
// DLLx1_ASAP7_75t_R.v: behavioural low-transparent latch for simulation
// ============================================================================

module DLLx1_ASAP7_75t_R (
  input      CLK,
  input      D,
  output reg Q
);

  // transparent while the clock is low
  /* verilator lint_off LATCH */
  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end
  /* verilator lint_on LATCH */

endmodule
