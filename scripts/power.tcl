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

    # The timer takes an output's supply from its related power pin, or else
    # from the library's default operating conditions. The partition view has
    # neither, so the nets it drives would switch at 0 V and count nothing. The
    # view's nominal conditions are made its default.
    if {![regexp {default_operating_conditions\s*:} $text] && ![info exists ::env(POWER_BLOCK_SUPPLY_AS_GIVEN)]} {
        foreach item {process voltage temperature} {
            if {![regexp "\\snom_$item\\s*:\\s*(\[0-9.eE+-\]+)" $text -> nominal($item)]} {
                error "$lib: no nom_$item for the default operating conditions"
            }
        }
        set conditions "  operating_conditions (power_nominal) {\n    process : $nominal(process);\n    voltage : $nominal(voltage);\n    temperature : $nominal(temperature);\n  }\n  default_operating_conditions : power_nominal;\n"
        regsub {\n\s*cell\s*\(} $text "\n$conditions&" text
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

# A partition's SDC puts an assumed load on its outputs. The top's session
# counts the real nets there, so the partition's session drops the assumption.
if {[info exists ::env(POWER_OUTPUT_LOAD)]} {
    set_load $::env(POWER_OUTPUT_LOAD) [all_outputs]
}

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

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------

# POWER_UNITS names a folder with a map of each level's cells to their units
# (scripts/cells_by_unit.py --map). A lane's units are summed over the lanes.
# The netlist leaves out taps and fillers, which stand apart.
if {[info exists ::env(POWER_UNITS)]} {
    set map_file [file join $::env(POWER_UNITS) $level.units]
    set handle [open $map_file]
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] name unit
        set cell_unit($name) [regsub {^lanes\[[0-9]+\]\.u_lane} $unit {lanes, u_lane}]
    }
    close $handle
    if {![array size cell_unit]} {
        error "$map_file holds no cell"
    }

    array set no_keys {}
    set scene [sta::parse_scene no_keys]
    foreach inst $kit_cells {
        set name [get_full_name $inst]
        set unit [expr {[info exists cell_unit($name)] ? $cell_unit($name) : "(taps and fillers)"}]
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        if {![info exists unit_power($unit)]} {
            set unit_power($unit) {0 0 0 0 0}
        }
        lassign $unit_power($unit) cells sum_internal sum_switching sum_leakage sum_total
        set unit_power($unit) [list [incr cells] [expr {$sum_internal + $internal}] \
            [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
    }
    set handle [open $report_dir/units.txt w]
    foreach unit [lsort [array names unit_power]] {
        puts $handle [join [list $unit {*}$unit_power($unit)] "\t"]
    }
    close $handle
}

# An annotated pin that the timer never reached reads origin "unknown".
set cell_pins [get_pins -of_objects $kit_cells]
set unknown 0
foreach pin $cell_pins {
    if {[lindex [get_property $pin activity] 2] eq "unknown"} {
        incr unknown
    }
}

# ---------------------------------------------------------------------------
# Nets driven by blocks
# ---------------------------------------------------------------------------

# The timer charges a net's switching to its driver, so the nets that a block
# drives fall in the macro group. Each block's outputs are summed as load times
# transition density, and apart from that the block pins' own capacitance, which
# is wire inside the block and is counted in the block's own session.
set net_file [open $report_dir/block_nets.txt w]
foreach block $blocks {
    set cell [get_property $block ref_name]
    set nets 0
    set load 0.0
    set own  0.0
    foreach pin [get_pins -of_objects $block -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        sta::redirect_string_begin
        report_net -digits 6 [get_full_name $net]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
            error "[get_full_name $net]: no total capacitance"
        }
        set capacitance [expr {$high eq "" ? $low : $high}]
        set pin_capacitance [get_property [get_lib_pins $cell/[get_property $pin lib_pin_name]] capacitance]
        set density [lindex [get_property $pin activity] 0]
        set load [expr {$load + $capacitance * $density}]
        set own  [expr {$own + $pin_capacitance * $density}]
        incr nets
    }
    puts $net_file [format "%s nets %d load_fF_per_s %.6e own_fF_per_s %.6e" [get_full_name $block] $nets $load $own]
}
close $net_file

set pin_file [open $report_dir/pins.txt w]
puts $pin_file "cell_pins [llength $cell_pins]"
puts $pin_file "unknown_activity $unknown"
foreach block $blocks {
    puts $pin_file "block [get_full_name $block]"
}
close $pin_file
