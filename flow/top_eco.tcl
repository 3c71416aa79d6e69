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

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# The lane ports reach the partitions' pins with no cell between, so hold
# there rests on when each partition's clock pin sees the edge, and no repair
# can pad it (sign-off of run top-09 before this step: -0.23 ps at
# u_group4/lane_key[215]). Where a partition's inputs keep less hold slack
# than the target, the buffer that drives its clock pin alone takes the next
# faster threshold voltage, a cell of the same outline and pins, for as long
# as setup into the partition and hold behind its outputs keep their floors.
proc worst_slack {pins kind} {
    set worst 1e6
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc faster_vt {cell} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> base vt]} { return {} }
    return $base[dict get {R L L SL} $vt]
}

foreach inst [get_cells -filter "ref_name == $partition_module"] {
    set name    [get_full_name $inst]
    set inputs  [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set behind  [get_fanout -from $outputs -endpoints_only -flat]
    set clock_net [get_nets -of_objects [get_pins $name/clk_core]]
    set driver  [get_pins -of_objects $clock_net -filter "direction == output"]
    set buffer  [get_cells -of_objects $driver]
    if {[llength [get_pins -of_objects $clock_net -filter "direction == input"]] != 1} {
        puts "eco: $name shares its clock buffer, left as it is"
        continue
    }
    while {[worst_slack $inputs slack_min] < $partition_hold_target} {
        set cell [get_property $buffer ref_name]
        set next [faster_vt $cell]
        if {$next eq ""} break
        replace_cell $buffer $next
        if {[worst_slack $inputs slack_max] < $partition_setup_floor
            || [worst_slack $behind slack_min] < $eco_hold_margin} {
            replace_cell $buffer $cell
            break
        }
        puts "eco: [get_full_name $buffer] at $name's clock pin now $next"
    }
    puts [format "eco: %s inputs hold %.1f ps, setup %.1f ps" $name \
        [worst_slack $inputs slack_min] [worst_slack $inputs slack_max]]
}

# cells that the repair put in or changed join the supply nets
global_connect

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
set stage 7_route
source $flow_dir/reports.tcl
