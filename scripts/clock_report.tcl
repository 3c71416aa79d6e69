# ============================================================================
# clock_report.tcl: clk_core insertion delay and skew by level
# ============================================================================

# Sourced by flat_timing.tcl once the flat design is linked, annotated and
# constrained; uses its partitions, mode, corner, reports and fail.

set clock_name      clk_core
set level_skew_ps   [expr {[info exists ::env(FLAT_LEVEL_SKEW_PS)] ? $::env(FLAT_LEVEL_SKEW_PS) : 30}]

# ---------------------------------------------------------------------------
# Late arrival at every rising-edge flip-flop
# ---------------------------------------------------------------------------

# Register-file clock pins are macro pins, not tree sinks, and stay out.
array unset arrivals
set unclocked {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[get_property [get_property [$pin instance] liberty_cell] is_memory]} continue
    set group [level_of $pin]
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend arrivals($group) $late
}

# registers that the clock should reach and does not
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *fakeregfile* [get_property [$pin instance] ref_name]]} continue
    if {[llength [get_property $pin clocks]] == 0} {
        lappend unclocked $name
    }
}

# ---------------------------------------------------------------------------
# Figures by group
# ---------------------------------------------------------------------------

proc spread {values} {
    set sum [tcl::mathop::+ {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]
}

set clock_file [open $reports/clock_${corner}.txt w]
set heading [format "%-12s %8s %9s %9s %9s %9s" group registers min_ps mean_ps max_ps skew_ps]
puts $clock_file "$clock_name late arrival at the flip-flops, $mode mode, $corner corner"
puts $clock_file $heading
puts "CLOCK $heading"

set all_partition {}
foreach instance $partitions {
    if {![info exists arrivals($instance)]} {
        fail "clock: no $clock_name flip-flop of $instance is clocked"
        continue
    }
    set row [format "%-12s %8d %9.1f %9.1f %9.1f %9.1f" $instance {*}[spread $arrivals($instance)]]
    puts $clock_file $row
    puts "CLOCK $row"
    lappend all_partition {*}$arrivals($instance)
}

set groups {}
if {[llength $all_partition]} { lappend groups partitions $all_partition }
if {[info exists arrivals(top)]} {
    lappend groups top $arrivals(top)
} else {
    fail "clock: no $clock_name flip-flop of the top is clocked"
}
lappend groups flat [concat $all_partition [expr {[info exists arrivals(top)] ? $arrivals(top) : {}}]]

foreach {group values} $groups {
    if {![llength $values]} continue
    set figures($group) [spread $values]
    set row [format "%-12s %8d %9.1f %9.1f %9.1f %9.1f" $group {*}$figures($group)]
    puts $clock_file $row
    puts "CLOCK $row"
}

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

# The top's tree balances each partition by the insertion delay of its
# timing view, so each partition's mean must land near the top's mean.
if {[llength $unclocked]} {
    fail "clock: [llength $unclocked] flip-flops without $clock_name, first [lindex $unclocked 0]"
}
if {[info exists figures(top)]} {
    set top_mean [lindex $figures(top) 2]
    foreach instance $partitions {
        if {![info exists arrivals($instance)]} continue
        set offset [expr {[lindex [spread $arrivals($instance)] 2] - $top_mean}]
        puts $clock_file [format "%-12s mean %+7.1f ps from the top's" $instance $offset]
        if {abs($offset) > $level_skew_ps} {
            fail [format "clock: %s mean arrival %+.1f ps from the top's, limit %s" $instance $offset $level_skew_ps]
        }
    }
}
close $clock_file
