# ============================================================================
# cts.tcl: clock tree, port budgets on the tree, setup and hold repair
# ============================================================================

set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/5_place.odb
read_constraints
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Room for hold buffers at the macro pins, kept free until now
# ---------------------------------------------------------------------------

foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit prices clock wires at 51 ohm/um; the tree is routed on M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# the router's own options, if the make include gives any
set tool_options [expr {[info exists ::env(LAYOUT_CTS_ARGS)] ? $::env(LAYOUT_CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$tool_options

# port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
if {[info exists partition_module]} {
    source $flow_dir/top_clock_balance.tcl
}
report_clock_skew > $build_dir/reports/6_cts_skew.txt

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers can land far from the loads they delay
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage 6_cts
source $flow_dir/reports.tcl

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

write_db  $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
