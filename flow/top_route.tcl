# ============================================================================
# top_route.tcl: top detailed routing from the global stage's database
# ============================================================================

set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_1_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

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
