# ============================================================================
# abstract.tcl: partition LEF and one corner's timing view
# ============================================================================

# One session a corner: with several corners loaded, every view would carry
# the slow corner's clock-to-output and hide hold misses at the top.
set timing_corners [list $::env(ABSTRACT_CORNER)]
source $::env(FLOW_DIR)/load.tcl

set view_dir $::env(ABSTRACT_DIR)
file mkdir $view_dir

read_db $::env(ABSTRACT_SOURCE)

# ---------------------------------------------------------------------------
# Constraints without the port drivers
# ---------------------------------------------------------------------------

# A driving cell at the clock port would be counted into every arc of the
# view and again by the top's own tree, so its lines are left out.
set sdc_in  [open $sdc_file]
set sdc_out [open $view_dir/${level}.abstract.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {[string match *set_driving_cell* $line]} continue
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $view_dir/${level}.abstract.sdc
set_propagated_clock [all_clocks]
source $rc_file

# Extracted parasitics where the database has them beside it: the final
# stage writes one file a corner (the kit's single extraction model serves
# the typical corner too), the routing stage one for both.
set spef_root [file rootname $::env(ABSTRACT_SOURCE)]
set spef_file {}
foreach candidate [list ${spef_root}_$::env(ABSTRACT_CORNER).spef ${spef_root}_slow.spef ${spef_root}.spef] {
    if {[file exists $candidate]} {
        set spef_file $candidate
        break
    }
}
if {$spef_file ne ""} {
    puts "abstract: parasitics from $spef_file"
    read_spef $spef_file
} else {
    puts "abstract: no parasitics beside the database, placement estimate"
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -corner $::env(ABSTRACT_CORNER) -library_name ${level}_$::env(ABSTRACT_CORNER) \
    $view_dir/${level}_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $view_dir/${level}.lef

# ---------------------------------------------------------------------------
# Power at full load, for the top's IR estimate
# ---------------------------------------------------------------------------

# Every lane takes a new random descriptor and key each cycle, so data inputs
# toggle half the time; the register files are not in this figure.
set_power_activity -input -activity 0.5 -duty 0.5
report_power > $view_dir/${level}_$::env(ABSTRACT_CORNER).power.txt

# ---------------------------------------------------------------------------
# View with the scan enable's arcs
# ---------------------------------------------------------------------------

# The views above hold scan_en at 0, as the functional SDC does, and the
# top's layout is built on them: with its arcs in the views, placement came
# out otherwise and the top missed flat hold at FF by 3.2 ps. The top's
# sign-off times scan_en's switch in the shift mode, so it reads this second
# view, written with scan_en free.
unset_case_analysis [get_ports scan_en]
file mkdir $::env(ABSTRACT_FULL_DIR)
write_timing_model -corner $::env(ABSTRACT_CORNER) -library_name ${level}_$::env(ABSTRACT_CORNER) \
    $::env(ABSTRACT_FULL_DIR)/${level}_$::env(ABSTRACT_CORNER).lib
