# ============================================================================
# ilb_port_group.cfg.tcl: partition settings by stage
# ============================================================================

set top_module          ilb_port_group

# Lane budget outside the partition that synthesis and layout time against,
# the 390 ps that sign-off reads from the constraints. Release 1.0's layout
# (run 15) was closed at 360 ps, before the top's lane buffers moved the split,
# and met 390 ps with 28.8 ps to spare. The first gated layout, closed at
# 360 ps too, missed 390 ps by 11.9 ps at the lane inputs.
set ::lane_budget       390

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_effort        medium
set synth_leak_price    0.04

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# placed area over synthesized cell area, measured 1.27 at the first route
set target_utilization  0.63
set placed_growth       1.30
set least_aspect        1.20
set core_margin         0.54

# core of the outline frozen at RTL freeze (die 50.058 x 197.100 um)
set frozen_core         {48.978 196.020}

# register-file columns; the lane of a macro comes from its hierarchical name
set lane_pattern        {lane[^0-9]*([0-9]+)}
set macro_gap           1.08
set macro_halo_pins     1.00
set macro_halo          0.54
set hold_room           1.50

# pins
set pin_layers_ver      {M3 M5}
set pin_layers_hor      {M4 M6}
set north_lane_prefixes {grant_ queue_ egress_}
set middle_pins_span    16.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# M5 at half the M6 pitch: at 4.32 um the rails and their via stacks to M5
# dropped 0.42% against the partition's 0.4%, worst among the lane input buffers
set strap_pitch_m5      2.16
set strap_offset_m5     1.08
set strap_pitch_m6      4.32
set strap_offset_m6     1.08
set strap_pitch_macro   2.16
set strap_offset_macro  1.08

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains         4

# first stages of synchronizers, never on a chain; the partition has none
set scan_exclude        {}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.70

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

# Low-threshold tree: three levels of clock gates make it deep, and 5% OCV
# grows with its latency.
set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer    M5
set setup_margin        0
set hold_margin         10

# the estimates of placement and global routing read slews low against extraction
set slew_margin         10
set cap_margin          10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route_adjustment    0.25
