# ============================================================================
# scan_enable.tcl: scan_en paths, slack and settle time
# ============================================================================

# Sourced by a timing session in the shift mode, once the constraints are
# read. scan_enable_report writes the scan_en paths to a file and returns
# {setup hold settle endpoints last_pin} in ps. The settle time runs from the
# port's switch (its external delay) to the latest arrival at any endpoint:
# an SE pin, a clock gate's test enable or, with views, a partition's pin.

proc scan_enable_report {report_file} {
    set port [get_ports -quiet scan_en]
    if {$port eq ""} {
        error "scan_en: no such port"
    }

    # every endpoint once, at its latest arrival
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $ends]} {
        error "scan_en: no timed path from the port"
    }
    set setup  {}
    set settle {}
    foreach end $ends {
        set slack [get_property $end slack]
        if {$setup eq "" || $slack < $setup} {
            set setup $slack
        }
        set points [get_property $end points]
        set span [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$settle eq "" || $span > $settle} {
            set settle $span
            set last_pin [get_full_name [get_property [lindex $points end] pin]]
        }
    }

    set early [find_timing_paths -from $port -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $early]} {
        error "scan_en: no timed hold path from the port"
    }
    set hold [get_property [lindex $early 0] slack]

    # the worst paths, both checks
    report_checks -from $port -path_delay max -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file
    report_checks -from $port -path_delay min -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
    set handle [open $report_file a]
    puts $handle [format "scan_en: setup %.1f ps, hold %.1f ps, settle %.1f ps to %s, %d endpoints" \
        $setup $hold $settle $last_pin [llength $ends]]
    close $handle

    list $setup $hold $settle [llength $ends] $last_pin
}
