# ============================================================================
# top_strip_trial.tcl: lane strip routed alone, before the die changes
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/3_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Only the lane nets, with the rest of the netlist left out
# ---------------------------------------------------------------------------

# The top's other cells are not placed yet, so every net that does not run
# through a lane buffer is taken out of this copy of the database.
set block [ord::get_db_block]
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set lane 0
    foreach iterm [$net getITerms] {
        if {[string match lane_buffer* [[$iterm getInst] getName]]} { set lane 1 }
    }
    if {$lane} {
        incr kept
    } else {
        odb::dbNet_destroy $net
    }
}
puts "strip trial: $kept lane nets"

# ---------------------------------------------------------------------------
# Global and detailed routing
# ---------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/strip_trial_congestion.rpt
detailed_route -output_drc $build_dir/reports/strip_trial_drc.rpt -verbose 1

set handle [open $build_dir/reports/strip_trial_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "strip trial: $violations violations"
write_db $build_dir/strip_trial.odb
write_def $build_dir/strip_trial.def
