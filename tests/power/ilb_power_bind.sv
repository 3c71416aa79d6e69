// ============================================================================
// ilb_power_bind.sv: register file monitor in every RTL lane
// ============================================================================

// every lane's macros watched at their own clock
bind ilb_lane ilb_power_monitor u_power_monitor (
  .clk                     (clk),
  .lane_clk                (lane_clk),
  .table_read_enable       ({table_bank[3].u_memory.u_macro.ren_in, table_bank[2].u_memory.u_macro.ren_in,
                             table_bank[1].u_memory.u_macro.ren_in, table_bank[0].u_memory.u_macro.ren_in}),
  .table_write_enable      ({table_bank[3].u_memory.u_macro.wen_in, table_bank[2].u_memory.u_macro.wen_in,
                             table_bank[1].u_memory.u_macro.wen_in, table_bank[0].u_memory.u_macro.wen_in}),
  .buffer_read_enable      ({u_buffer.u_memory_high.u_macro.ren_in, u_buffer.u_memory_low.u_macro.ren_in}),
  .buffer_write_enable     ({u_buffer.u_memory_high.u_macro.wen_in, u_buffer.u_memory_low.u_macro.wen_in}),
  .stage2_valid            (u_lookup.stage2_valid),
  .stage2_bank             (u_lookup.stage2_set[1:0]),
  .stage3_valid            (u_lookup.stage3_valid),
  .stage3_bank             (u_lookup.stage3_set[1:0]),
  .forwarded               (u_lookup.write_match | u_lookup.written_match |
                            (u_lookup.stage4_valid & (u_lookup.stage4_set == u_lookup.stage3_set))),
  .init_active             (u_lookup.init_active),
  .write_pending           (u_lookup.write_pending),
  .write_bank              (u_lookup.write_set[1:0]),
  .stage1_valid            (u_buffer.stage1_valid),
  .pop_valid               (u_buffer.pop_valid),
  .pop_queue_valid         (u_buffer.queue_valid[u_buffer.pop_pipe]),
  .read_stage_valid        (u_buffer.read_stage_valid),
  .lane_idle               (idle),
  .bist_active             (bist_active),
  .bist_table_read_enable  (bist_table_read_enable),
  .bist_table_write_enable (bist_table_write_enable),
  .bist_buffer_read_enable (bist_buffer_read_enable),
  .bist_buffer_write_enable(bist_buffer_write_enable)
);
