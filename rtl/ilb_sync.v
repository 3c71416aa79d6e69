// ============================================================================
// ilb_sync.v: three-stage synchronizer
// ============================================================================

module ilb_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg sync_stage1;
  reg sync_stage2;
  reg sync_stage3;

  // Stage 1 may go metastable, so it drives stage 2 alone and is kept out of
  // the scan chains.
  always @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
      sync_stage3 <= RESET_VALUE;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
      sync_stage3 <= sync_stage2;
    end
  end

  assign q = sync_stage3;

endmodule
