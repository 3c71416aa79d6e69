# ============================================================================
# ilb_cluster.cfg.tcl: cluster top settings by stage
# ============================================================================

set top_module          ilb_cluster

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------

# The partition is a hardened block: its LEF and one Liberty view a corner,
# written from the partition's database by abstract.tcl.
set partition_module    ilb_port_group
set partition_views     $::env(PARTITION_VIEWS)
set partition_lef       $partition_views/$partition_module.lef

lappend macro_names     $partition_module
lappend macro_lefs      $partition_lef

# each corner's partition view joins the kit's libraries of that corner
rename kit_cell_libs kit_standard_cell_libs
proc kit_cell_libs {corner} {
    global partition_views partition_module
    concat [kit_standard_cell_libs $corner] [list $partition_views/${partition_module}_$corner.lib]
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set synth_effort        medium
set synth_leak_price    0.04

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# partitions, west to east
set partition_count     8
set partition_prefix    u_group

# A partition's origin stays on the common grid of the sites and the M3 and M5
# tracks, so its pins lie on the top's tracks.
set partition_grid      0.432
set least_channel       2.0
set core_margin         1.08

# Band north of the partitions for the gather's east-west wires on M2, M4 and
# M6. Up to 5,378 nets cross one line of the band, because both halves' slot
# buses meet at the middle register and the output buses leave it again: at
# 110 um, global routing overflowed (run top-02); at 151 um it does not.
set band_height         151.20

# top's logic kept out of the channels and off the partitions
set partition_halo      0.54

# The band's rows start this far above the partitions, where the tap cell
# command's default halo of 2 um left them in runs up to top-10.
set band_clearance      2.16

# Strip of rows between the south core edge and the partition row, with one
# buffer for each lane port under its pin. Its 16 rows hold 14 rows of
# buffers and the partitions' halo, and the die stays inside its 148,500 um2
# goal. The buffers of one partition take the rows in turn, in the order of
# their pins, so that a row's buffers stand 14 pins apart (about 0.57 um where
# the M3 and M5 pins interleave). The input buffers are SLVT: with RVT ones,
# the lane inputs of the two partitions whose flip-flops see the clock 17 to
# 18 ps before the top's mean missed setup by 7 ps at SS (trial for run
# top-11).
set strip_rows          16
set strip_buffer_rows   14
set lane_input_buffer   BUFx2_ASAP7_75t_SL
set lane_output_buffer  BUFx3_ASAP7_75t_R

# pin layers; pipe pins north in four quarters; lane pins under their
# partitions take the layer of the partition pin above them
set pin_layers_ver      {M5 M7}
set pin_layers_hor      {M4 M6}
set west_pins           {clk_core clk_cfg rst_core_n rst_cfg_n cfg_* scan_*}

# pipe pins keep this far from the core's west and east ends
set pipe_pin_inset      4.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The band's straps stand twice as dense as the partition's: the adders of the
# scheduler and register block draw the most current per area at full load.
set strap_pitch_m5      2.16
set strap_offset_m5     1.08
set strap_pitch_m6      2.16
set strap_offset_m6     1.08
set strap_width_m7      0.544
set strap_pitch_m7      4.32
set strap_offset_m7     2.16
set strap_width_m8      1.6
set strap_pitch_m8      5.2
set strap_offset_m8     1.0
set strap_width_m9      1.6
set strap_pitch_m9      5.2
set strap_offset_m9     1.0

# distance between the lane strip's via stacks, VDD and VSS in turn
set strip_feed_pitch    2.16

# via spacing above M6 (V6 and V8 rules)
set cut_pitch_m6_m7     0.078
set cut_pitch_m8_m9     0.114

# resistance per square of M8 and M9, which the platform leaves out
set resistance_m8       8.4e-3
set resistance_m9       8.9e-3

# ---------------------------------------------------------------------------
# Bumps
# ---------------------------------------------------------------------------

set bump_pitch          50.0
set bump_pad            16.0
set bump_layer          M9

# supply at the typical corner, where power and IR drop are judged
set supply_volts        0.70

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# partition chains 0 to 3; the top's own chains 4 to 6 on clk_core, 7 on clk_cfg
set partition_chains    4
set core_chains         {4 5 6}
set cfg_chain           7
set scan_chains         8

# first stages of synchronizers, never on a chain
set scan_exclude        {*sync_stage1*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density       0.50

# The kit's delay cells serve hold repair alone. As repeaters they drove long
# nets at 340 ps slew and cost 250 ps on the partitions' egress paths (trial
# for run top-09).
set delay_cells         {HB*xp67_ASAP7_75t_*}

# fences of the gather's middle register and of the selector and scheduler:
# half width about the middle, south and north edges above the band's floor.
# Registers pile up along a fence's east and west edges, where routing
# overflows. With release 1.1's top and fences 45 and 60 um wide, 4,866
# tracks overflowed and detailed routing ended with 6,314 violations (run
# top-13). A gather fence of 55 um routed (trial top-13a), and a taller one
# (52 to 146 um) failed global routing (trial top-13b). On a later partition
# the route then stuck at about 20 violations along the arbiter fence's east
# edge (trial top-15), and with that fence at 70 um it closed (trial top-16).
set gather_fence        {55 56 136}
set arbiter_fence       {70 8 48}

# pin flip-flops of the gather, selector and scheduler, by their port
set pin_register_rows   16

# ---------------------------------------------------------------------------
# Timing repair in placement
# ---------------------------------------------------------------------------

# Placement repairs setup with ideal clocks; the tree and routing repair again.
set setup_margin        0
set hold_margin         10

# the estimates of placement and global routing read slews low against extraction
set slew_margin         10
set cap_margin          10

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# One tree a clock from the west pins. The partitions' clock pins are sinks
# with the insertion delay of their timing views (max_clock_tree_path), so the
# tree reaches them that much earlier than the top's own flip-flops.
set cts_root_buffer     BUFx16f_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer    M5

# Each partition's flip-flops are brought to within about this much before the
# top's mean clock arrival at SS, by buffers at its clock pin. A buffer is
# added while the lead exceeds the lead plus half the step, that is 25 ps; each
# adds about 43 ps at SS (run top-11), more than the step, so leads end
# between about -18 and 25 ps (-4.7 to 20.8 in run top-11). The lane budget
# keeps 30 ps for this lead (specification, section 8), and the lane inputs'
# hold at FF gains what the lead gives.
set partition_clock_lead   15
set partition_clock_step   20
set partition_clock_buffer BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Over the partitions only M7 is free; the band's logic uses M2 to M7. The
# router keeps 15% of each layer's tracks in reserve.
set route_adjustment    0.15

# hold slack that the pipe inputs' delay cells keep when made faster
set pipe_hold_floor     3

# detailed routing calls at most, each going on from the last one's wires
set route_calls         3

# ---------------------------------------------------------------------------
# Repair on the routed top
# ---------------------------------------------------------------------------

set eco_rounds          3
set eco_hold_margin     5

# flat timing read the top's own paths up to 0.2 ps below the flow's
# extraction (runs top-10a and top-10b), so the repair keeps a few ps in hand
set eco_setup_margin    3

# The flat cluster counts its port budgets from the mean clock arrival of all
# its flip-flops, so the repair pads the pipe inputs for a launch this much
# earlier than sign-off by level. With a lead of 6 ps, flat timing read the
# pipe inputs' hold at FF 9.5 ps below sign-off by level (run top-11a), so the
# lead was 6 + 9.5 ps with 2.5 ps in hand. On release 1.1's gated top, flat
# timing read them 3.8 ps short with 18 ps (trial top-17), so the lead is
# 18 + 3.8 ps, again with about 2 ps in hand.
set flat_reference_lead 24

# Cells with at least this much setup at SS go one threshold slower, in
# batches, while the worst setup at SS stays at the margin. The margin is
# the flow's slack of run top-19, which sign-off read 4.1 ps better.
set vt_recovery_slack   40
set vt_recovery_batch   1000
set vt_recovery_margin  5
