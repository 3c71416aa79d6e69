# ============================================================================
# top_eco.tcl: timing repair on the routed top, extracted
# ============================================================================

# The estimates of global routing miss the routed top by up to 100 ps either
# way, so the last setup and hold misses are repaired on extracted
# parasitics: each round resizes and buffers, routes the touched nets again,
# extracts, and is undone if it lost.

set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_1_routed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Extracted timing before repair
# ---------------------------------------------------------------------------

# The port budgets count from a register whose clock arrival is the mean, and
# that register is chosen as the constraints are read, so they are read again
# on the extracted wires.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
    write_spef $spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}

read_extracted $build_dir/7_eco_start.spef
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Hold constraints against the FF reference registers
# ---------------------------------------------------------------------------

# Every -min delay of the functional constraints is set again against the
# register that sign-off's FF session takes as reference (written by
# top_eco_reference.tcl), so that this session reads hold at FF as sign-off
# does. The pipe inputs are also launched as the flat cluster's mean clock
# arrival sees them, flat_reference_lead earlier.
source $build_dir/7_eco_reference.tcl
set core_reference [list -clock clk_core -reference_pin [get_pins $hold_reference(clk_core)]]
set cfg_reference  [list -clock clk_cfg -reference_pin [get_pins $hold_reference(clk_cfg)]]

set_input_delay  {*}$core_reference -min 0 [get_ports {lane_valid* lane_descriptor* lane_key*}]
set_output_delay {*}$core_reference -min 0 [get_ports lane_ready*]
set_input_delay  {*}$core_reference -min [expr {-$flat_reference_lead}] [get_ports {pipe_ready* pipe_occupancy*}]
set_output_delay {*}$core_reference -min 0 [get_ports {pipe_valid* pipe_bus*}]
set_input_delay  {*}$core_reference -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$cfg_reference  -min 0 [get_ports {cfg_req cfg_write cfg_address* cfg_write_data* scan_in[7]}]
set_output_delay {*}$cfg_reference  -min 0 [get_ports {cfg_ack cfg_read_data* scan_out[7]}]

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

if {![info exists ::env(LAYOUT_ECO_HOOK)] || $::env(LAYOUT_ECO_HOOK) eq ""} {
    error "eco: the routed repair needs LAYOUT_ECO_HOOK"
}
source $::env(LAYOUT_ECO_HOOK)
routed_repair $eco_rounds $eco_setup_margin $eco_hold_margin $rcx_rules $build_dir/reports/7_eco_drc.rpt

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

# The last setup rounds follow at SS alone (top_eco_setup.tcl).
global_connect
write_db $build_dir/7_2_eco.odb
