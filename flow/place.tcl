# ============================================================================
# place.tcl: timing-driven placement with scan stitching
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/4_scan.odb
read_constraints
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
write_db $build_dir/5_1_global.odb

# ---------------------------------------------------------------------------
# Scan chains, port buffers, then the enable tree and other repairs
# ---------------------------------------------------------------------------

source $flow_dir/stitch.tcl

# a buffer at every port that switches, the scan ports included
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------------------
# Reports at the slow corner, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage 5_place
source $flow_dir/reports.tcl

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

write_db  $build_dir/5_place.odb
write_def $build_dir/5_place.def
