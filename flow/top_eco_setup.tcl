# ============================================================================
# top_eco_setup.tcl: last setup rounds at SS, one corner loaded
# ============================================================================

# As sign-off times it: the slow corner alone, with the committed
# constraints' reference registers chosen at that corner.
set timing_corners slow
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_2_eco.odb
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $spef
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
}

if {![info exists ::env(LAYOUT_ECO_HOOK)] || $::env(LAYOUT_ECO_HOOK) eq ""} {
    error "eco: the routed repair needs LAYOUT_ECO_HOOK"
}
source $::env(LAYOUT_ECO_HOOK)

# ---------------------------------------------------------------------------
# Setup rounds
# ---------------------------------------------------------------------------

read_extracted $build_dir/7_eco_setup.spef
routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $rcx_rules $build_dir/reports/7_eco_drc.rpt 1

# ---------------------------------------------------------------------------
# Threshold recovery
# ---------------------------------------------------------------------------

# Setup repair leaves more SLVT cells than the 32% limit allows (35.1% in run
# top-18). SLVT cells with setup to spare at SS go back to LVT, whose cells
# have the same footprint and pins, so the wires stay as routed. They go in
# batches from the most slack down, and a batch that takes the worst slack
# under the margin is undone and ends the recovery. Clock cells and cells
# kept as placed keep theirs, and a slower data cell only adds hold.
proc cell_share {} {
    set cells 0
    set slvt 0
    foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_*"] {
        set master [get_property $inst ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr slvt }
    }
    expr {double($slvt) / $cells}
}

set candidates {}
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set master [get_property $inst ref_name]
    if {[regexp {^(ICG|DLL|TAPCELL|FILLER|DECAP)} $master]} continue
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
    set worst 1e6
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            set worst -1e6
            break
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    if {$worst >= $vt_recovery_slack} {
        lappend candidates [list $worst $inst [regsub {_SL$} $master _L]]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts [format "eco: SLVT share %.1f%%, %d SLVT cells with %.0f ps of setup or more" \
    [expr {100 * [cell_share]}] [llength $candidates] $vt_recovery_slack]

set swapped 0
for {set first 0} {$first < [llength $candidates] && [cell_share] > $vt_recovery_share} {incr first $vt_recovery_batch} {
    set batch [lrange $candidates $first [expr {$first + $vt_recovery_batch - 1}]]
    foreach entry $batch {
        lassign $entry slack inst master
        replace_cell $inst $master
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin} {
        foreach entry $batch {
            lassign $entry slack inst master
            replace_cell $inst [regsub {_L$} $master _SL]
        }
        break
    }
    incr swapped [llength $batch]
}
puts [format "eco: %d SLVT cells back to LVT, SLVT share %.1f%%, setup %.1f ps at SS" $swapped \
    [expr {100 * [cell_share]}] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# Shorts and opens that routing left are kept in the extraction, so that the
# reports come out; the router's report and sign-off count them.
read_extracted $build_dir/7_route.spef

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
    puts [format "eco: %s clock pin %.1f ps, inputs setup %.1f ps at SS" $name \
        [get_property [get_pins $name/clk_core] arrival_max_rise] [worst_slack $inputs slack_max]]
}

# cells that the repair put in or changed join the supply nets
global_connect

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
set stage 7_route
source $flow_dir/reports.tcl
