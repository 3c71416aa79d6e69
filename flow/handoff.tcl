# ============================================================================
# handoff.tcl: one corner's Liberty model and the LEF abstract
# ============================================================================

# One session a corner: with several corners loaded, every model would carry
# the slow corner's clock-to-output and hide hold misses at the next level.
set corner $::env(HANDOFF_CORNER)
set timing_corners [list $corner]
source $::env(FLOW_DIR)/load.tcl

set view_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
file mkdir $view_dir $work_dir

read_db   $::env(HANDOFF_SOURCE)
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Constraints without the port drivers
# ---------------------------------------------------------------------------

# A driving cell at the clock port would be counted into every arc of the
# model and again by the integrator's own tree, so its lines are left out.
set model_sdc $work_dir/${level}_$corner.model.sdc
set sdc_in  [open $sdc_file]
set sdc_out [open $model_sdc w]
foreach line [split [read $sdc_in] \n] {
    if {[string match *set_driving_cell* $line]} continue
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out

# parasitics before the constraints, so the budgets count from routed arrivals
set ::clock_tree_built 1
read_sdc $model_sdc

# The functional SDC holds scan_en at 0. The model serves the shift mode too,
# which times scan_en's switch, so it is freed here and the model carries its
# setup and hold arcs; the functional mode holds it at the model's pin.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -corner $corner -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# every corner would write the same abstract, so one session is asked for it
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
