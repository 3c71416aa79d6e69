# ============================================================================
# route.tcl: global and detailed routing, extracted timing
# ============================================================================

set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/7_route_congestion.rpt
estimate_parasitics -global_routing

# repair on the routed estimate, rerouting only what it touches
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/7_route_drc.rpt -verbose 0

# ---------------------------------------------------------------------------
# Hold repair on the extracted wires
# ---------------------------------------------------------------------------

# In the first gated layout, detailed routing used 9.3 ps of the 10 ps hold
# margin at a lane input, and sign-off's FF session read 5.9 ps less again.
# One routed round brings every end back to the margin.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route_repair.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/7_route_repair.spef
}
source $::env(LAYOUT_ECO_HOOK)
routed_repair 1 $setup_margin $hold_margin $rcx_rules $build_dir/reports/7_route_repair_drc.rpt

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/7_route.spef
}
set stage 7_route
source $flow_dir/reports.tcl
