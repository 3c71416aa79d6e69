# ============================================================================
# ilb_port_group.shift.sdc: partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# ---------------------------------------------------------------------------
# Lane ports, south edge
# ---------------------------------------------------------------------------

# The top's 330 ps outside the cluster, its lane buffer and wire (28 ps at SS)
# and up to 30 ps by which the partition's flip-flops see the clock before the
# top's mean arrival, rounded up to 390 ps (specification, section 8). The
# flow's settings give the same 390 ps in ::lane_budget, and the released
# layout meets it at SS with 86.2 ps to spare.
if {![info exists ::lane_budget]} {
    set ::lane_budget 390
}
set lane_inputs  [get_ports {lane_valid* lane_descriptor* lane_key*}]
set lane_outputs [get_ports lane_ready*]

set_input_delay  {*}$outside -max $::lane_budget $lane_inputs
set_input_delay  {*}$outside -min 0   $lane_inputs
set_output_delay {*}$outside -max $::lane_budget $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# ---------------------------------------------------------------------------
# Ports towards the top, north edge
# ---------------------------------------------------------------------------

# Flip-flop to flip-flop across the top, whose wire takes 600 ps. The partition keeps
# 208 ps, of which 5% OCV on the tree between a port register and the reference takes ~40.
set north_inputs  [get_ports {rst_core_n grant_pipe* queue_pop_valid* queue_pop_pipe* cfgbus_select cfgbus_write cfgbus_address* cfgbus_write_data*}]
set north_outputs [get_ports {grant_used* queue_push_valid* queue_push_pipe* egress_valid* egress_descriptor* egress_new_flowlet* cfgbus_read_valid cfgbus_read_data*}]

set_input_delay  {*}$outside -max 600 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 600 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ---------------------------------------------------------------------------
# Scan ports, north edge
# ---------------------------------------------------------------------------

# Shift mode: the tester raises scan_en to shift and lowers it for a capture
# cycle, so it is timed like the chains' inputs. It may change up to half the
# shift period after the clock's mean arrival and holds until that arrival,
# and its tree to every SE pin and clock gate test enable is timed at setup
# and hold.

# half the shift period for the chain wiring between partitions and the tester
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max 5000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 5000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
