// ============================================================================
// ilb_reset.v: reset synchronizers and core reset distribution
// ============================================================================

module ilb_reset (
  input            clk_core,
  input            clk_cfg,
  input            rst_core_n,
  input            rst_cfg_n,
  output     [7:0] group_reset_n,
  output           selector_reset_n,
  output           scheduler_reset_n,
  output           gather_reset_n,
  output           regs_reset_n,
  output           cfg_reset_n,
  output           handshake_reset_n
);

  wire core_synced_n;
  wire cfg_synced_n;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  ilb_sync #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_synced_n)
  );

  ilb_sync #(.RESET_VALUE(1'b0)) u_cfg_sync (
    .clk   (clk_cfg),
    .rst_n (1'b1),
    .d     (rst_cfg_n),
    .q     (cfg_synced_n)
  );

  // The core side of the register port handshake takes the register port
  // reset after the clk_cfg side has taken it and leaves it after the clk_cfg
  // side has left it, so the core never sees a request left over from before
  // the reset.
  ilb_sync #(.RESET_VALUE(1'b0)) u_handshake_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (cfg_synced_n),
    .q     (handshake_reset_n)
  );

  assign cfg_reset_n = cfg_synced_n;

  // ==========================================================================
  // Core reset pipeline
  // ==========================================================================

  // Stages A and B run to the partitions' pins, and each partition adds its
  // own two stages. The top's blocks take four stages (A, B, early, final),
  // so every flip-flop of the cluster leaves reset on the same edge.
  reg       reset_trunk_west;
  reg       reset_trunk_east;
  reg       reset_trunk_top;
  reg [7:0] reset_group;
  reg       reset_top_stage_b;
  reg       reset_top_early;
  reg       reset_selector;
  reg       reset_scheduler;
  reg       reset_gather;
  reg       reset_regs;

  // stage A
  always @(posedge clk_core) begin
    reset_trunk_west <= core_synced_n;
    reset_trunk_east <= core_synced_n;
    reset_trunk_top  <= core_synced_n;
  end

  // stage B
  always @(posedge clk_core) begin
    reset_group[3:0]  <= {4{reset_trunk_west}};
    reset_group[7:4]  <= {4{reset_trunk_east}};
    reset_top_stage_b <= reset_trunk_top;
  end

  // top stages matching the partitions' two
  always @(posedge clk_core) begin
    reset_top_early <= reset_top_stage_b;
    reset_selector  <= reset_top_early;
    reset_scheduler <= reset_top_early;
    reset_gather    <= reset_top_early;
    reset_regs      <= reset_top_early;
  end

  assign group_reset_n     = reset_group;
  assign selector_reset_n  = reset_selector;
  assign scheduler_reset_n = reset_scheduler;
  assign gather_reset_n    = reset_gather;
  assign regs_reset_n      = reset_regs;

endmodule
