# ============================================================================
# top_eco_recovery.tcl: hold swaps and threshold recovery at SS
# ============================================================================

# As sign-off times setup: the slow corner alone and the committed
# constraints as they stand. With scan_en freed as in the repair sessions,
# setup read 15 ps better at a selector path than sign-off's mode does, and
# the recovery slowed that path under the margin.
set timing_corners slow
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_3_setup.odb
set ::clock_tree_built 1
source $rc_file
read_spef $build_dir/7_route.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc worst_setup {} {
    sta::time_sta_ui [sta::worst_slack_cmd max]
}

proc cell_setup {inst} {
    set worst 1e6
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The worst setup that the swaps below may leave: the recovery margin, or
# the slack that the setup rounds left where that is lower.
set recovery_floor [expr {min($vt_recovery_margin, [worst_setup])}]

# ---------------------------------------------------------------------------
# Hold swaps
# ---------------------------------------------------------------------------

# Each endpoint short of hold at FF takes the swaps of top_eco_hold.tcl, the
# largest gain first, until their gains make up the shortfall. A swap that
# takes a pin of its cell under the floor is undone, and the next slower
# threshold is tried before the middle one.
set hold_swaps {}
source $build_dir/7_eco_hold_swaps.tcl

set hold_swapped 0
foreach entry $hold_swaps {
    lassign $entry end before swaps
    set gained 0
    set done {}
    foreach swap [lsort -real -decreasing -index 3 $swaps] {
        lassign $swap inst_name master slower gain
        if {$before + $gained >= $eco_hold_margin} break
        if {$inst_name in $done} continue
        set inst [get_cells $inst_name]
        if {[get_property $inst ref_name] ne $master} continue
        replace_cell $inst $slower
        if {[cell_setup $inst] < $recovery_floor} {
            replace_cell $inst $master
            continue
        }
        lappend done $inst_name
        set gained [expr {$gained + $gain}]
        incr hold_swapped
    }
    puts [format "eco: %s hold %.1f ps at FF, %.1f ps gained by %d swaps" $end $before $gained [llength $done]]
}
puts [format "eco: %d hold swaps, setup %.1f ps at SS" $hold_swapped [worst_setup]]

# ---------------------------------------------------------------------------
# Threshold recovery
# ---------------------------------------------------------------------------

# Setup repair leaves more SLVT cells than the 32% limit allows (35.1% in run
# top-18), and each faster threshold draws more at full load. Cells with setup
# to spare at SS go one threshold slower, SLVT to LVT and then LVT to RVT,
# whose cells have the same footprint and pins, so the wires and their
# extraction stay as they are. They go in batches from the most slack down.
# A batch that takes the worst slack under the floor is undone and tried
# again in halves, down to single cells. Cells kept as placed and every cell
# with a pin in the clock network keep their threshold, and a slower data
# cell only adds hold. A pin's is_clock property is false on the tree's
# buffers, so the clocks that reach the pin decide.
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

proc recovery_candidates {from to min_slack} {
    set candidates {}
    foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_$from"] {
        set master [get_property $inst ref_name]
        if {[regexp {^(ICG|DLL|TAPCELL|FILLER|DECAP)} $master]} continue
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        set slower [regsub "_$from\$" $master _$to]
        if {![llength [get_lib_cells -quiet */$slower]]} continue
        set worst 1e6
        foreach pin [get_pins -of_objects $inst] {
            if {[llength [get_property $pin clocks]]} {
                set worst -1e6
                break
            }
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
        if {$worst >= $min_slack} {
            lappend candidates [list $worst [get_full_name $inst] $master $slower]
        }
    }
    lsort -real -decreasing -index 0 $candidates
}

proc recover_threshold {candidates batch_size floor} {
    set batches {}
    for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
        lappend batches [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    }
    set swapped 0
    while {[llength $batches]} {
        set batch [lindex $batches 0]
        set batches [lrange $batches 1 end]
        foreach entry $batch {
            lassign $entry slack name master slower
            replace_cell [get_cells $name] $slower
        }
        if {[worst_setup] >= $floor} {
            incr swapped [llength $batch]
            continue
        }
        foreach entry $batch {
            lassign $entry slack name master slower
            replace_cell [get_cells $name] $master
        }
        if {[llength $batch] > 1} {
            set half [expr {[llength $batch] / 2}]
            set batches [linsert $batches 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
        }
    }
    return $swapped
}

puts [format "eco: SLVT share %.1f%%, setup %.1f ps at SS, floor %.1f ps" \
    [expr {100 * [cell_share]}] [worst_setup] $recovery_floor]

foreach {from to} {SL L L R} {
    set candidates [recovery_candidates $from $to $vt_recovery_slack]
    set swapped [recover_threshold $candidates $vt_recovery_batch $recovery_floor]
    puts [format "eco: %d of %d %s cells with %.0f ps of setup to %s, SLVT share %.1f%%, setup %.1f ps at SS" \
        $swapped [llength $candidates] $from $vt_recovery_slack $to [expr {100 * [cell_share]}] [worst_setup]]
}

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
