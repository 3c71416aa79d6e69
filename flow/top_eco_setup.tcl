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
# reports come out; the router's report and sign-off count them.
read_extracted $build_dir/7_route.spef

proc worst_slack {pins kind} {
    set worst 1e6
    foreach pin $pins {
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

foreach inst [get_cells -filter "ref_name == $partition_module"] {
    set name   [get_full_name $inst]
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    puts [format "eco: %s clock pin %.1f ps, inputs setup %.1f ps at SS" $name \
        [get_property [get_pins $name/clk_core] arrival_max_rise] [worst_slack $inputs slack_max]]
}

# cells that the repair put in or changed join the supply nets
global_connect

write_db  $build_dir/7_route.odb
write_def $build_dir/7_route.def
set stage 7_route
source $flow_dir/reports.tcl
