# ============================================================================
# top_eco_setup.tcl: last setup rounds at SS, one corner loaded
# ============================================================================

# As sign-off times it: the slow corner alone, with the committed
# constraints' reference registers chosen at that corner.
set timing_corners slow
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_2_eco.odb
set ::clock_tree_built 1
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $spef
    read_spef $spef
    read_constraints
    set_propagated_clock [all_clocks]
}

if {![info exists ::env(LAYOUT_ECO_HOOK)] || $::env(LAYOUT_ECO_HOOK) eq ""} {
    error "eco: the routed repair needs LAYOUT_ECO_HOOK"
}
source $::env(LAYOUT_ECO_HOOK)

# ---------------------------------------------------------------------------
# Setup rounds
# ---------------------------------------------------------------------------

read_extracted $build_dir/7_eco_setup.spef
routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $rcx_rules $build_dir/reports/7_eco_drc.rpt 1

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# Shorts and opens that routing left are kept in the extraction, so that the
# reports come out; the router's report and sign-off count them. The later
# threshold swaps move no wire, so this extraction serves them too. The
# filler cells of the final stage change it, by 4.4 ps of setup at SS on the
# gather's partition inputs in run top-22, so they are placed for it and
# taken out again.
filler_placement $filler_cells
read_extracted $build_dir/7_route.spef
remove_fillers
write_db $build_dir/7_3_setup.odb
