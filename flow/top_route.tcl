# ============================================================================
# top_route.tcl: top global and detailed routing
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

# Limits first, then setup and hold. Slew repair after timing repair put
# small buffers on the partitions' long egress nets and lost 420 ps that the
# setup repair had won (trial on run top-04).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The repairs change some 10,000 cells, so the nets are routed anew for the
# detailed router's guides. Rerouting only the touched nets, and a second
# repair on the new routes, left 177 ps (trial on run top-04) and 392 ps (run
# top-07) of detours; the repair on extracted parasitics follows instead.
global_route -congestion_report_file $build_dir/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

write_db $build_dir/7_1_global.odb

# A call that stops with violations left is followed by another, which goes
# on from its wires, while the count falls.
proc route_violations {report} {
    if {![file exists $report]} {
        error "route: no violation report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set drc_report $build_dir/reports/7_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set left [route_violations $drc_report]
for {set call 2} {$call <= $route_calls && $left > 0} {incr call} {
    puts "route: $left violations left, detailed routing call $call"
    detailed_route -output_drc $drc_report -verbose 1
    set before $left
    set left [route_violations $drc_report]
    if {$left >= $before} break
}
puts "route: $left violations left"

# the repair on extracted parasitics (top_eco.tcl) writes 7_route
write_db  $build_dir/7_1_routed.odb
write_def $build_dir/7_1_routed.def
