// ============================================================================
// ilb_latency_bind.sv: latency checker on the cluster ports
// ============================================================================

bind ilb_cluster ilb_latency_check u_latency_check (
  .clk_core        (clk_core),
  .rst_core_n      (rst_core_n),
  .lane_valid      (lane_valid),
  .lane_ready      (lane_ready),
  .lane_descriptor (lane_descriptor),
  .pipe_ready      (pipe_ready),
  .pipe_valid      (pipe_valid),
  .pipe_bus        (pipe_bus)
);
