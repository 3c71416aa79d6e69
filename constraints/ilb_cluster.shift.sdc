# ============================================================================
# ilb_cluster.shift.sdc: cluster top constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8   [get_clocks {clk_core clk_cfg}]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files inside the partitions have a typical view only, so their
# own delays carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside  [at_mean_arrival clk_cfg]

# ===========================================================================
# clk_core interfaces
# ===========================================================================

# ---------------------------------------------------------------------------
# Lanes, south edge
# ---------------------------------------------------------------------------

set lane_inputs  [get_ports {lane_valid* lane_descriptor* lane_key*}]
set lane_outputs [get_ports lane_ready*]

set_input_delay  {*}$core_outside -max 330 $lane_inputs
set_input_delay  {*}$core_outside -min 0   $lane_inputs
set_output_delay {*}$core_outside -max 330 $lane_outputs
set_output_delay {*}$core_outside -min 0   $lane_outputs

# ---------------------------------------------------------------------------
# Pipes, north edge
# ---------------------------------------------------------------------------

set pipe_inputs  [get_ports {pipe_ready* pipe_occupancy*}]
set pipe_outputs [get_ports {pipe_valid* pipe_bus*}]

set_input_delay  {*}$core_outside -max 540 $pipe_inputs
set_input_delay  {*}$core_outside -min 0   $pipe_inputs
set_output_delay {*}$core_outside -max 540 $pipe_outputs
set_output_delay {*}$core_outside -min 0   $pipe_outputs

# ---------------------------------------------------------------------------
# Test, west edge
# ---------------------------------------------------------------------------

# Shift mode: the tester raises scan_en to shift and lowers it for a capture
# cycle, so it is timed like the chains' inputs. It may change up to half the
# shift period after clk_core's mean arrival and holds until that arrival,
# and its tree to every SE pin and clock gate test enable, in the top and
# through the partitions' views, is timed at setup and hold. Its paths into
# the clk_cfg flip-flops are bounded with the crossings below.
set_input_delay  {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]

# Chains 0 to 6 hold clk_core flip-flops and chain 7 the clk_cfg ones; the
# tester takes half the shift period.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 5000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 5000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs

# ---------------------------------------------------------------------------
# Core reset, west edge
# ---------------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports rst_core_n]

# rst_core_n is asynchronous and enters through a three-stage synchronizer, so
# only its wire to the first stage is bounded and its hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_core_n]
# hold of an asynchronous input is met by the synchronizer, not by timing
set_false_path -hold -from [get_ports rst_core_n]

# ===========================================================================
# clk_cfg interfaces
# ===========================================================================

# ---------------------------------------------------------------------------
# Register port, west edge
# ---------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_address* cfg_write_data*}]
set cfg_outputs [get_ports {cfg_ack cfg_read_data*}]

set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# ---------------------------------------------------------------------------
# Test chain 7, west edge
# ---------------------------------------------------------------------------

set_input_delay  {*}$cfg_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg_outside -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0    [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# Register port reset, west edge
# ---------------------------------------------------------------------------

set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]

# rst_cfg_n is asynchronous and enters through a three-stage synchronizer, so
# only its wire to the first stage is bounded and its hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_cfg_n]
# hold of an asynchronous input is met by the synchronizer, not by timing
set_false_path -hold -from [get_ports rst_cfg_n]

# ===========================================================================
# Crossings between clk_core and clk_cfg
# ===========================================================================

# The register port hands its request, held command and reset to clk_core
# through synchronizers and qualified held data. The bound of one core cycle
# keeps every held bit settled before the synchronized request selects it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# hold across the asynchronous crossing is met by the handshake, not by timing
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# The acknowledge and the held read data return the same way; the bound keeps
# the read data settled before the synchronized acknowledge loads it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# hold across the asynchronous crossing is met by the handshake, not by timing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# scan_en counts from clk_core, and the clk_cfg flip-flops of chain 7 take it
# across clocks. The tester's 5 ns and the tree must end within one shift
# period, which replaces the core cycle's bound above on these paths. Their
# hold falls under the crossing's.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_cfg]
