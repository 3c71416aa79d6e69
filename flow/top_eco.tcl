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
# Extracted timing before repair
# ---------------------------------------------------------------------------

# The port budgets count from a register whose clock arrival is the mean, and
# that register is chosen as the constraints are read, so they are read again
# on the extracted wires.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}

read_extracted $build_dir/7_eco_start.spef
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------

# The lane ports reach the partitions' pins with no cell between, so hold
# there rests on when each partition's clock pin sees the edge, and no repair
# can pad it. The buffers that drive the listed partitions' clock pins take
# another threshold voltage, a cell of the same outline and pins, before the
# repair, which then mends the paths that the moved edges touch.
proc vt_variant {cell vt} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> base]} {
        error "eco: $cell has no threshold voltage variants"
    }
    return $base$vt
}

proc clock_driver {pin} {
    set net [get_nets -of_objects $pin]
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

foreach {name vts} $partition_clock_vt {
    set buffer [clock_driver [get_pins $name/clk_core]]
    foreach vt $vts {
        set cell [get_property $buffer ref_name]
        set next [vt_variant $cell $vt]
        if {$next ne $cell} {
            replace_cell $buffer $next
        }
        puts "eco: [get_full_name $buffer] above $name's clock pin $cell, now $next"
        set buffer [clock_driver [get_pins [get_full_name $buffer]/A]]
    }
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# pipe inputs launched as the flat cluster's mean clock arrival sees them
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$flat_reference_lead}] \
    [get_ports {pipe_ready* pipe_occupancy*}]

if {![info exists ::env(LAYOUT_ECO_HOOK)] || $::env(LAYOUT_ECO_HOOK) eq ""} {
    error "eco: the routed repair needs LAYOUT_ECO_HOOK"
}
source $::env(LAYOUT_ECO_HOOK)
routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $rcx_rules $build_dir/reports/7_eco_drc.rpt

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# The reference register of the port budgets moves as the repair loads the
# tree, and the pipe inputs' padding can overshoot, so one more round repairs
# setup alone on the committed constraints, chosen again on the new wires.
read_extracted $build_dir/7_eco_start.spef
read_constraints
set_propagated_clock [all_clocks]
routed_repair 1 $eco_setup_margin $eco_hold_margin $rcx_rules $build_dir/reports/7_eco_drc.rpt 1

# Shorts and opens that routing left are kept in the extraction, so that the
# reports come out; the router's report and sign-off count them.
read_extracted $build_dir/7_route.spef
read_constraints
set_propagated_clock [all_clocks]

proc worst_slack {pins kind} {
    set worst 1e6
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

foreach inst [get_cells -filter "ref_name == $partition_module"] {
    set name   [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    puts [format "eco: %s clock pin %.1f ps, inputs hold %.1f ps, setup %.1f ps" $name \
        [get_property [get_pins $name/clk_core] arrival_max_rise] \
        [worst_slack $inputs slack_min] [worst_slack $inputs slack_max]]
}

# cells that the repair put in or changed join the supply nets
global_connect

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
set stage 7_route
source $flow_dir/reports.tcl
