# ============================================================================
# handoff_arrival.tcl: mean clock arrivals under one mode's constraints
# ============================================================================

# One session a mode and corner, as sign-off reads the constraints: the
# arrivals and the register nearest their mean differ from corner to corner.
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/load.tcl

read_db   $::env(HANDOFF_SOURCE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Arrivals by clock
# ---------------------------------------------------------------------------

# The budgets count from the register that at_mean_arrival names, at its late
# arrival for -max and its early arrival for -min. Both go into the table, so
# that the hand-off constraints can time exactly as these do.
set table_file $::env(HANDOFF_ARRIVAL)
set table [open $table_file.tmp w]
proc give_up {text} {
    close $::table
    file delete $::table_file.tmp
    error "handoff: $text"
}
puts $table "clock\tcorner\tmean_ps\tearly_ps\tlate_ps\treference_pin"

foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    set reference [at_mean_arrival $name]

    # Without a built tree both helpers fall back to the ideal clock, which
    # would hand off budgets that count from time zero.
    if {$mean == 0.0 || [llength $reference] != 4} {
        give_up "$name has no propagated arrival at $corner in $::env(HANDOFF_SOURCE)"
    }
    set pin [lindex $reference 3]
    set pin_name [get_full_name $pin]

    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        give_up "no rising arrival of $name at $pin_name in: $text"
    }
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early [expr {$early - $rise}]
    set late  [expr {$late - $rise}]

    puts [format "handoff: %s at %s, mean arrival %.3f ps, %s early %.3f late %.3f ps" \
        $name $corner $mean $pin_name $early $late]
    puts $table [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%s" $name $corner $mean $early $late $pin_name]
}

close $table
file rename -force $table_file.tmp $table_file
