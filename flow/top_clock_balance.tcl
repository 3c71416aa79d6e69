# ============================================================================
# top_clock_balance.tcl: partition clock pins set against the top's mean
# ============================================================================

# Sourced by cts.tcl at a level with partitions, once the tree is built and
# timed. The tree builder takes the partitions' insertion delay from their
# views, yet in the first layout with the lane strip their flip-flops saw the
# clock 70 to 80 ps before the top's mean arrival, which the lane budget
# allows 30 ps (trial for run top-11). Each partition's clock pin therefore
# gets buffers, one at a time, until its flip-flops lie within
# partition_clock_lead of the top's mean at the slow corner.

proc clock_arrival {pin} {
    get_property $pin arrival_max_rise
}

# the partition view's insertion delay at the pin's slew
proc view_insertion {lib_file pin} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set at [string first "timing_type : max_clock_tree_path;" $text]
    if {$at < 0} {
        error "clock balance: no max_clock_tree_path in $lib_file"
    }
    regexp -start $at {cell_rise\((\w+)\)[^"]*values\("([^"]+)"} $text -> template values
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0} {
        error "clock balance: no template $template in $lib_file"
    }
    regexp -start $at {index_1\("([^"]+)"} $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    set slew   [get_property $pin slew_max_rise]
    for {set i 1} {$i < [llength $index] - 1} {incr i} {
        if {$slew <= [lindex $index $i]} break
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set top_clock_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
set arrivals [lmap pin $top_clock_pins { clock_arrival $pin }]
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "clock balance: top mean %.1f ps over %d flip-flops" $top_mean [llength $arrivals]]

set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set view_lib $partition_views/${partition_module}_slow.lib
set delay_buffers {}
foreach inst [get_cells -filter "ref_name == $partition_module"] {
    set name [get_full_name $inst]
    set pin  [get_pins $name/clk_core]
    set lead [expr {$top_mean - [clock_arrival $pin] - [view_insertion $view_lib $pin]}]
    set added 0
    while {$lead > $partition_clock_lead + $partition_clock_step / 2.0 && $added < 6} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $pin \
            -buffer_name clock_delay -location $location]
        lappend delay_buffers $buffer
        estimate_parasitics -placement
        set lead [expr {$top_mean - [clock_arrival $pin] - [view_insertion $view_lib $pin]}]
        incr added
    }
    puts [format "clock balance: %s flip-flops %.1f ps before the top's mean, %d buffers added" $name $lead $added]
}
if {[llength $delay_buffers]} {
    set_dont_touch $delay_buffers
}
