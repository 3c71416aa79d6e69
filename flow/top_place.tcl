# ============================================================================
# top_place.tcl: pin registers, fences, placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/4_scan.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# ---------------------------------------------------------------------------
# Pin registers: each pipe port's flip-flop
# ---------------------------------------------------------------------------

# An output's flip-flop drives it directly or through an inverter; an input
# reaches its flip-flop directly or through one gate.
proc output_register {net} {
    for {set depth 0} {$depth < 3} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return {} }
        if {[is_register $driver]} { return $driver }
        set next {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return {} }
        set net $next
    }
    return {}
}

proc input_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal] && [is_register [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                    lappend found [$load getInst]
                }
            }
        }
    }
    return $found
}

set pin_registers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match pipe_* $name]} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$port getIoType] eq "OUTPUT"} {
        set registers [output_register [$port getNet]]
    } else {
        set registers [input_registers [$port getNet]]
    }
    if {![llength $registers]} {
        error "place: no register at port $name"
    }
    foreach inst $registers {
        lappend pin_registers [list $x $inst]
    }
}
set pin_registers [lsort -integer -index 0 [lsort -unique -index 1 $pin_registers]]
puts "place: [llength $pin_registers] pin registers"

# ---------------------------------------------------------------------------
# Pin registers into the rows under the north edge, each as near its pin as
# the rows allow
# ---------------------------------------------------------------------------

set rows [lrange [lsort -integer -decreasing -index 0 \
    [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]] 0 [expr {$pin_register_rows - 1}]]

foreach entry $rows {
    lassign $entry y row
    set cursor($y) [[$row getBBox] xMin]
    set taken($y) {}
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[info exists cursor([$box yMin])] && [$inst isFixed]} {
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

set site_step [expr {round($site_width * $dbu)}]
foreach entry $pin_registers {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set best {}
    set rank 0
    foreach row_entry $rows {
        lassign $row_entry y row
        set origin [[$row getBBox] xMin]
        set x [expr {max($cursor($y), $target - $width / 2)}]
        set x [expr {$origin + (($x - $origin + $site_step - 1) / $site_step) * $site_step}]
        foreach span [lsort -integer -index 0 $taken($y)] {
            lassign $span x1 x2
            if {$x < $x2 && $x + $width > $x1} {
                set x [expr {$origin + (($x2 - $origin + $site_step - 1) / $site_step) * $site_step}]
            }
        }
        # the last pins of a quarter may stand beyond the row's end
        if {$x + $width > [[$row getBBox] xMax]} {
            set x [expr {$origin + (([[$row getBBox] xMax] - $width - $origin) / $site_step) * $site_step}]
            foreach span [lsort -integer -decreasing -index 0 $taken($y)] {
                lassign $span x1 x2
                if {$x < $x2 && $x + $width > $x1} {
                    set x [expr {$origin + (($x1 - $width - $origin) / $site_step) * $site_step}]
                }
            }
            if {$x < $cursor($y)} continue
        }
        if {$x + $width <= [[$row getBBox] xMax]} {
            set cost [expr {abs($x + $width / 2 - $target) + $rank * 2 * [[$row getBBox] dy]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $row]
            }
        }
        incr rank
    }
    if {![llength $best]} {
        error "place: no room for [$inst getName] under its pin"
    }
    lassign $best cost x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor($y) [expr {$x + $width}]
}

# ---------------------------------------------------------------------------
# Fences: gather middle register, selector and scheduler at the middle,
# register block and synchronizers at the west end
# ---------------------------------------------------------------------------

# The selector and scheduler stand 8 um clear of the partitions' north edge,
# where the partitions' pins enter the band: against that edge, global
# routing overflowed there (runs top-02 and top-04). The middle register in
# each pipe's quarter in place of the middle (run top-03) cut the wires
# across the middle but missed setup by 114 ps at placement, since every
# lane's take signal then fans out along the whole band. At 60 x 50 um and
# 80 x 28 um, the two fences' edges held most of the 227 violations that
# detailed routing left (run top-06); they are now 90 x 80 um and 120 x 40 um.

set band_bottom [expr {[lindex [lindex [lsort -integer -index 0 \
    [lmap row [$block getRows] { list [[$row getBBox] yMin] }]] 0] 0] / double($dbu)}]
set middle [expr {[$die dx] / 2.0 / $dbu}]

# Members are registers whose names match one of the regular expressions and
# that no earlier fence took.
proc fence {name box patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        # pin registers already stand by their pins
        if {![is_register $inst] || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        # the database escapes the brackets of generated names
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} {
        error "place: fence $name holds no register"
    }
    puts "place: fence $name holds $members registers"
}

set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
fence gather_middle [list [expr {$middle - 45}] [expr {$band_bottom + 56}] [expr {$middle + 45}] [expr {$band_bottom + 136}]] \
    {^u_gather\.middle_}
fence arbiters [list [expr {$middle - 60}] [expr {$band_bottom + 8}] [expr {$middle + 60}] [expr {$band_bottom + 48}]] \
    {^u_selector\. ^u_scheduler\.}
fence register_block [list $core_west $band_bottom 70 [expr {$band_bottom + 100}]] \
    {^u_regs\. ^u_cfg_port\. ^u_reset\.}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
write_db $build_dir/5_1_global.odb

# ---------------------------------------------------------------------------
# Scan chains, then their enable tree and other repairs
# ---------------------------------------------------------------------------

source $flow_dir/top_stitch.tcl

estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Legal placement, setup repair with ideal clocks
# ---------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------------------
# Reports at the slow corner, ideal clocks
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set stage 5_place
source $flow_dir/reports.tcl

set report_base $build_dir/reports/5_place
report_checks -path_delay max -to [get_ports {pipe_bus* pipe_valid*}] -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > ${report_base}_pipe_outputs.txt
report_checks -path_delay max -from [get_ports {pipe_occupancy* pipe_ready*}] -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > ${report_base}_pipe_inputs.txt
report_checks -path_delay max -from [get_cells u_selector.*] -to [get_cells u_selector.*] \
    -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${report_base}_selector.txt
report_checks -path_delay max -from [get_cells u_scheduler.*] -to [get_cells u_scheduler.*] \
    -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${report_base}_scheduler.txt
report_checks -path_delay max -to [get_cells u_gather.middle_*] -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > ${report_base}_gather_middle.txt

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

write_db  $build_dir/5_place.odb
write_def $build_dir/5_place.def
