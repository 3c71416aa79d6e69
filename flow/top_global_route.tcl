# ============================================================================
# top_global_route.tcl: top global routing and the repairs on its wires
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
set_dont_use $delay_cells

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
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------------------
# Hold chains on the pipe inputs
# ---------------------------------------------------------------------------

# The pipe inputs' pin registers hang on the tree apart from the gated
# registers that set the mean arrival: against it they are clocked early at
# the slow corner and late at the fast one. The delay cells that hold asks
# for at the fast corner then cost setup at the slow one (run top-08: -39.9
# ps setup with four delay cells, -5.6 ps hold with two). Where setup fails,
# each delay cell of the chain takes the next faster size for as long as hold
# keeps its floor, and a plain buffer left over goes where hold has room.
proc faster_cell {cell} {
    set sizes {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
    if {![regexp {^(HB[1-4]xp67)_(ASAP7_75t_\w+)$} $cell -> size vt]} { return {} }
    return [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]_$vt
}

proc hold_chain {pin} {
    set chain {}
    set net [get_nets -of_objects $pin]
    while {[llength $chain] < 8} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set inst [get_cells -of_objects $driver]
        if {![string match HB* [get_property $inst ref_name]]} break
        lappend chain $inst
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
    }
    return $chain
}

set pipe_ends [get_fanout -from [get_ports {pipe_occupancy* pipe_ready*}] -endpoints_only -flat]
set pipe_ends [lsearch -all -inline -glob [lmap pin $pipe_ends { get_full_name $pin }] */D]
set resized 0
set removed 0
foreach end $pipe_ends {
    set end [get_pins [string map {[ \\[ ] \\]} $end]]
    foreach inst [hold_chain $end] {
        while {[get_property $end slack_max] < 0} {
            set cell [get_property $inst ref_name]
            set next [faster_cell $cell]
            if {$next eq ""} break
            replace_cell $inst $next
            if {[get_property $end slack_min] < $pipe_hold_floor} {
                replace_cell $inst $cell
                break
            }
            incr resized
        }
        # a plain buffer with ample hold slack goes; the fresh global route
        # below wires its net again
        if {[get_property $end slack_max] < 0 && [get_property $end slack_min] > $pipe_hold_floor + 15
            && [string match BUFx2_* [get_property $inst ref_name]]} {
            remove_buffers $inst
            incr removed
        }
    }
}
puts "route: $resized delay cells on the pipe inputs made faster, $removed taken out"
detailed_placement

# The repairs change some 10,000 cells, so the nets are routed anew for the
# detailed router's guides. Rerouting only the touched nets, and a second
# repair on the new routes, left 177 ps (trial on run top-04) and 392 ps (run
# top-07) of detours; the repair on extracted parasitics follows instead.
global_route -congestion_report_file $build_dir/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 40 -format end \
    > $build_dir/reports/7_global_setup_ends.txt
report_checks -path_delay min -group_path_count 40 -format end \
    > $build_dir/reports/7_global_hold_ends.txt

write_db $build_dir/7_1_global.odb
