# ============================================================================
# routed_repair.tcl: laypnr's repair rounds on routed layouts
# ============================================================================

# Sourced by flow/top_eco.tcl and the partition's flow/route.tcl through
# LAYOUT_ECO_HOOK. Each round of repair_routed_timing resizes and buffers,
# routes the touched nets again, extracts and is undone if it lost.
proc routed_repair {rounds setup_margin hold_margin rcx_rules drc_report {setup_only 0}} {
    set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rcx_rules] \
        -route_args [list -output_drc $drc_report]]
    if {$setup_only} {
        lappend options -skip_hold
    }
    repair_routed_timing {*}$options
}
