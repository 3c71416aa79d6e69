# ============================================================================
# reports.tcl: end-of-stage timing, area and cell-mix reports
# ============================================================================

# Sourced at the end of a stage with $stage set, after estimate or extraction.

set report_base $build_dir/reports/$stage

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} \
        -digits 1 > ${report_base}_setup_$corner.txt
    report_checks -path_delay min -corner $corner -group_path_count 20 -digits 1 > ${report_base}_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report_base}_electrical.txt

# threshold-voltage mix, SLVT being limited to 32% of the cells
set mix [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr mix $flavour
        incr cells
    }
}
set mix_file [open ${report_base}_cells.txt w]
dict for {flavour count} $mix {
    puts $mix_file [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $mix_file [format "all %7d" $cells]
close $mix_file
puts "cell mix: [dict get $mix SL] SLVT of $cells cells"
