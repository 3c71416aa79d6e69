// ============================================================================
// reset_alignment_check.sv: partition resets lead the register block's by two
// ============================================================================

module reset_alignment_check (
  input clk_core,
  input clk_cfg,
  input rst_core_n,
  input rst_cfg_n
);

  wire [7:0] group_reset_n;
  wire       regs_reset_n;

  ilb_reset u_reset (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core_n        (rst_core_n),
    .rst_cfg_n         (rst_cfg_n),
    .group_reset_n     (group_reset_n),
    .selector_reset_n  (),
    .scheduler_reset_n (),
    .gather_reset_n    (),
    .regs_reset_n      (regs_reset_n),
    .cfg_reset_n       (),
    .handshake_reset_n ()
  );

  // The reset tree has no reset of its own, so the property holds from the
  // fourth edge after power-up on.
  reg [7:0] group_delay1;
  reg [7:0] group_delay2;
  reg [2:0] edges;

  initial edges = 3'd0;

  always @(posedge clk_core) begin
    group_delay1 <= group_reset_n;
    group_delay2 <= group_delay1;
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  always @(*) begin
    if (edges == 3'd4) begin
      assert (group_delay2 == {8{regs_reset_n}});
    end
  end

endmodule
