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

foreach lib [kit_cell_libs typical] {
    read_liberty $lib
}

# The timer carries activity across a register only where the Liberty cell has
# an ff group. A block has clock-to-output arcs alone, so its outputs are never
# visited, and every pin fed only from them keeps activity 0 whatever the dump
# says. Each block is read from a copy whose outputs follow a dummy ff, which
# lets the dumped activity through and leaves the arcs as they are.
proc activity_view {lib view_dir} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[llength [regexp -all -inline {\ncell\s*\(|\n\s+cell\s*\(} $text]] != 1
        || [regexp {\n\s*(ff|latch|ff_bank|latch_bank)\s*\(} $text]} {
        error "$lib: a block view needs exactly one cell and no registers"
    }
    if {![regexp {related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*rising_edge} $text -> clock]} {
        error "$lib: no clock-to-output arc"
    }
    set data ""
    foreach {group name} [regexp -all -inline {pin\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;[^\}]*} $text] {
        if {![regexp {clock\s*:\s*true} $group]} {
            set data $name
            break
        }
    }
    if {$data eq ""} {
        error "$lib: no data input"
    }

    set ff "    ff (\"IQ_POWER\", \"IQN_POWER\") {\n      clocked_on : \"$clock\";\n      next_state : \"$data\";\n    }\n"
    regsub {\n\s*cell\s*\([^)]*\)\s*\{[^\n]*\n} $text "&$ff" text
    set outputs [regsub -all -line {^([ \t]*)direction[ \t]*:[ \t]*output[ \t]*;} $text "&\n\\1function : \"IQ_POWER\";" text]
    if {$outputs == 0} {
        error "$lib: no outputs"
    }

    file mkdir $view_dir
    set view [file join $view_dir [file tail $lib]]
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
    return $view
}

file mkdir $report_dir
set block_libs $macro_libs
if {[info exists ::env(POWER_EXTRA_LIBS)]} {
    lappend block_libs {*}$::env(POWER_EXTRA_LIBS)
}
foreach lib $block_libs {
    if {[info exists ::env(POWER_VIEWS_AS_GIVEN)]} {
        read_liberty $lib
    } else {
        read_liberty [activity_view $lib $report_dir/views]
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

report_activity_annotation -report_unannotated > $report_dir/annotation.txt
report_power -digits 5 > $report_dir/power.txt

# Blocks are every instance that is not a kit cell (register files, or the
# partitions at the top). The annotation check counts the kit cells' pins.
set kit_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]
set blocks    [get_cells -filter "ref_name !~ *_ASAP7_75t_*"]
report_power -digits 5 -instances $blocks > $report_dir/macros.txt

# An annotated pin that the timer never reached reads origin "unknown".
set cell_pins [get_pins -of_objects $kit_cells]
set unknown 0
foreach pin $cell_pins {
    if {[lindex [get_property $pin activity] 2] eq "unknown"} {
        incr unknown
    }
}

set pin_file [open $report_dir/pins.txt w]
puts $pin_file "cell_pins [llength $cell_pins]"
puts $pin_file "unknown_activity $unknown"
foreach block $blocks {
    puts $pin_file "block [get_full_name $block]"
}
close $pin_file
