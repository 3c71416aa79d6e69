# ============================================================================
# top_slack.tcl: final top slack, one mode and corner a session
# ============================================================================

# As sign-off times it: one corner loaded, the committed constraints of the
# mode as they stand, and the final stage's extraction of that corner.
set timing_corners [list $::env(SLACK_CORNER)]
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/8_final.odb
set ::clock_tree_built 1

# The kit's single extraction model serves the typical corner too. The
# parasitics come first, since the constraints choose their reference
# register by the clock arrivals that they give.
set spef_corner [expr {$::env(SLACK_CORNER) eq "typical" ? "slow" : $::env(SLACK_CORNER)}]
read_spef $build_dir/8_final_$spef_corner.spef
read_sdc constraints/$level.$::env(SLACK_MODE).sdc
set_propagated_clock [all_clocks]

set report $build_dir/reports/8_final_slack_$::env(SLACK_MODE)_$::env(SLACK_CORNER).txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set handle [open $report a]
puts $handle [format "flow slack %s %s: setup %.1f ps, hold %.1f ps" \
    $::env(SLACK_MODE) $::env(SLACK_CORNER) $setup $hold]
close $handle
puts [format "flow slack %s %s: setup %.1f ps, hold %.1f ps" $::env(SLACK_MODE) $::env(SLACK_CORNER) $setup $hold]
