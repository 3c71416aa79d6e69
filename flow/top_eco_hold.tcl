# ============================================================================
# top_eco_hold.tcl: hold gains of slower thresholds at FF
# ============================================================================

# As sign-off times hold: the fast corner alone, so that the constraints
# choose their reference registers at that corner.
set timing_corners fast
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_3_setup.odb
set ::clock_tree_built 1
source $rc_file
read_spef $build_dir/7_route.spef
read_constraints
set_propagated_clock [all_clocks]

# pipe inputs launched as the flat cluster sees them, as in top_eco.tcl
set core_reference [at_mean_arrival clk_core]
set_input_delay {*}$core_reference -min [expr {-$flat_reference_lead}] [get_ports {pipe_ready* pipe_occupancy*}]

# ---------------------------------------------------------------------------
# Candidate swaps
# ---------------------------------------------------------------------------

# The routed repair adds hold cells with both corners loaded, and the setup
# rounds at SS then speed some of them up again. In run top-19 the path from
# pipe_occupancy[29] went from -10.2 to +31.6 ps of setup at SS that way, and
# its hold at FF fell short against the flat launch. For each endpoint under
# the hold margin, every data cell of its worst path is tried one and two
# thresholds slower, and the hold gained is written out. The swaps are made
# at SS, where their setup is judged (top_eco_recovery.tcl).
proc slower_masters {master} {
    set order {SL L R}
    if {![regexp {^(.*)_(SL|L|R)$} $master -> base flavour]} { return {} }
    set masters {}
    foreach slower [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
        if {[llength [get_lib_cells -quiet */${base}_$slower]]} {
            lappend masters ${base}_$slower
        }
    }
    return $masters
}

proc timing_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { return $pin }
    return [get_ports $name]
}

proc worst_hold {end} {
    get_property [find_timing_paths -to [timing_object $end] -path_delay min] slack
}

set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max [expr {$eco_hold_margin - 1e-3}]] {
    lappend hold_ends [get_full_name [get_property $path endpoint]]
}
puts "eco: [llength $hold_ends] endpoints under the hold margin at FF"

set handle [open $build_dir/7_eco_hold_swaps.tcl w]
foreach end $hold_ends {
    set before [worst_hold $end]
    set path [find_timing_paths -to [timing_object $end] -path_delay min]
    set swaps {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {![regexp {^(.+)/[^/]+$} $name -> inst_name]} continue
        set inst [get_cells -quiet $inst_name]
        if {$inst eq ""} continue
        set out [get_pins $name]
        if {[get_property $out direction] ne "output" || [llength [get_property $out clocks]]} continue
        set master [get_property $inst ref_name]
        if {[regexp {^(SDF|DFF|ICG|DLL|TAPCELL|FILLER|DECAP)} $master]} continue
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        foreach slower [slower_masters $master] {
            replace_cell $inst $slower
            lappend swaps [list $inst_name $master $slower [expr {[worst_hold $end] - $before}]]
        }
        replace_cell $inst $master
    }
    puts [format "eco: hold %.1f ps at %s, %d swaps" $before $end [llength $swaps]]
    puts $handle [list lappend hold_swaps [list $end $before $swaps]]
}
close $handle
