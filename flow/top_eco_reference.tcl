# ============================================================================
# top_eco_reference.tcl: port budgets' reference registers at FF
# ============================================================================

# Sign-off times each corner in a session of its own, and so chooses the
# register nearest the mean clock arrival at that corner alone. With both
# corners loaded, one register serves both, and in run top-10 the flow read
# the pipe inputs' hold at FF up to 15 ps better than sign-off. This session
# chooses the registers as sign-off's FF session does, for the repair's hold
# constraints (top_eco.tcl).
set timing_corners fast
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_1_routed.odb
set ::clock_tree_built 1
source $rc_file
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
read_constraints
set_propagated_clock [all_clocks]

set handle [open $build_dir/7_eco_reference.tcl w]
foreach clock {clk_core clk_cfg} {
    set pin [dict get [at_mean_arrival $clock] -reference_pin]
    puts "eco: reference of $clock at FF [get_full_name $pin]"
    puts $handle [list set hold_reference($clock) [get_full_name $pin]]
}
close $handle
