# ============================================================================
# top_eco.tcl: timing repair on the routed top, extracted
# ============================================================================

# The estimates of global routing miss the routed top by up to 100 ps either
# way, so the last setup and hold misses are repaired on extracted
# parasitics: each round resizes and buffers, routes the touched nets again,
# extracts, and is undone if it lost.

set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_1_routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

repair_routed_timing -rounds $eco_rounds -setup_margin $setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rcx_rules] \
    -route_args [list -output_drc $build_dir/reports/7_eco_drc.rpt]

# cells that the repair put in or changed join the supply nets
global_connect

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# Shorts and opens that routing left are kept in the extraction, so that the
# reports come out; the router's report and sign-off count them.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $build_dir/7_route.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/7_route.spef
}
set stage 7_route
source $flow_dir/reports.tcl
