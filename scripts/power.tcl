# ============================================================================
# power.tcl: power of one level over one activity window
# ============================================================================

set level      $::env(POWER_LEVEL)
set layout     $::env(POWER_DEF)
set activity   $::env(POWER_VCD)
set scope      $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORT_DIR)

source flow/kit.tcl

# ---------------------------------------------------------------------------
# Views, typical corner
# ---------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lef [split [expr {[info exists ::env(POWER_EXTRA_LEFS)] ? $::env(POWER_EXTRA_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

foreach lib [concat [kit_cell_libs typical] $macro_libs] {
    read_liberty $lib
}
foreach lib [split [expr {[info exists ::env(POWER_EXTRA_LIBS)] ? $::env(POWER_EXTRA_LIBS) : ""}]] {
    if {$lib ne ""} {
        read_liberty $lib
    }
}

read_def $layout
read_sdc constraints/$level.func.sdc

# Routed levels have extracted parasitics, a placed level has estimates only.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $rc_file
    estimate_parasitics -placement
}

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------

read_vcd -scope $scope $activity

file mkdir $report_dir
report_activity_annotation -report_unannotated > $report_dir/annotation.txt
report_power -digits 5 > $report_dir/power.txt

# Blocks are every instance that is not a kit cell (register files, or the
# partitions at the top). The annotation check counts the kit cells' pins.
set kit_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
set blocks    [get_cells -filter "ref_name !~ *_ASAP7_75t_*"]
report_power -digits 5 -instances $blocks > $report_dir/macros.txt

set pin_file [open $report_dir/pins.txt w]
puts $pin_file "cell_pins [llength [get_pins -of_objects $kit_cells]]"
foreach block $blocks {
    puts $pin_file "block [get_full_name $block]"
}
close $pin_file
