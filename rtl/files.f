// ============================================================================
// files.f: RTL file list in compile order
// ============================================================================

// shared leaf modules
rtl/ilb_sync.v
rtl/ilb_clock_gate.v
rtl/ilb_sram_128x64.v
rtl/ilb_sram_64x64.v

// partition
rtl/ilb_crc32.v
rtl/ilb_lane_lookup.v
rtl/ilb_lane_buffer.v
rtl/ilb_lane.v
rtl/ilb_tick.v
rtl/ilb_bist.v
rtl/ilb_counter64.v
rtl/ilb_group_regs.v
rtl/ilb_port_group.v

// top
rtl/ilb_selector.v
rtl/ilb_scheduler_count.v
rtl/ilb_scheduler_pick.v
rtl/ilb_scheduler_queue.v
rtl/ilb_scheduler.v
rtl/ilb_gather_half.v
rtl/ilb_gather.v
rtl/ilb_reset.v
rtl/ilb_cfg_port.v
rtl/ilb_regs.v
rtl/ilb_lockup.v
rtl/ilb_cluster.v

// Behavioural models of the register file macros, for simulation and lint
// only. Synthesis takes the macros as black boxes from their Liberty views.
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
