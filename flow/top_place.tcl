# ============================================================================
# top_place.tcl: pin registers, fences, placement and scan stitching
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/4_scan.odb
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_use $delay_cells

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
# Fences: gather middle register, selector and scheduler at the middle
# ---------------------------------------------------------------------------

# The selector and scheduler stand 8 um clear of the partitions' north edge,
# where the partitions' pins enter the band: against that edge, global
# routing overflowed there (runs top-02 and top-04). The middle register in
# each pipe's quarter in place of the middle (run top-03) cut the wires
# across the middle but missed setup by 114 ps at placement, since every
# lane's take signal then fans out along the whole band. At 60 x 50 um and
# 80 x 28 um, the two fences' edges held most of the 227 violations that
# detailed routing left (run top-06); they are now 90 x 80 um and 120 x 40 um.

# the band's floor is its lowest row north of the partitions
set partition_top [lindex [lsort -integer -decreasing [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMax
}]] 0]
set band_bottom [expr {[lindex [lsort -integer [lmap row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < $partition_top} continue
    set y
}]] 0] / double($dbu)}]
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

# Each fence's box: half width about the middle, then its south and north
# edges above the band's floor, in um (flow/ilb_cluster.cfg.tcl).
proc fence_box {half south north} {
    global band_bottom middle
    list [expr {$middle - $half}] [expr {$band_bottom + $south}] [expr {$middle + $half}] [expr {$band_bottom + $north}]
}
fence gather_middle [fence_box {*}$gather_fence] {^u_gather\.middle_}
fence arbiters [fence_box {*}$arbiter_fence] {^u_selector\. ^u_scheduler\.}

# The register block, its port and the reset synchronizers are not fenced.
# At the west end, the stages to and from each partition drove 300 um of
# wire from the fence's edge, which held most of the routing violations and
# the 84 slew misses of run top-08; with only the per-partition stages let
# out, the stages left inside missed setup by 235 ps (trial for run top-09).

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
write_db $build_dir/5_1_global.odb

# ---------------------------------------------------------------------------
# Scan chains, then their enable tree and other repairs
# ---------------------------------------------------------------------------

source $flow_dir/top_stitch.tcl

# ---------------------------------------------------------------------------
# Port buffers outside the lanes
# ---------------------------------------------------------------------------

# The lane ports meet their partition's own port buffers one micron inside
# the die, where the top has no rows. Every other port gets a buffer or an
# inverter of its own: synthesis left the pipe inputs on the reset gates of
# their pin registers, and the resets on their synchronizers' first stages
# (run top-08). The buffers are added after timing-driven global placement,
# which takes buffers out, and only those added are kept from the repairs:
# marking the pipe outputs' own inverters as well cost 170 ps, since they then
# kept their smallest size (trial for run top-09).
proc port_cell {net} {
    set loads {}
    foreach iterm [$net getITerms] { lappend loads $iterm }
    if {[llength $loads] != 1} { return {} }
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $inst }
    return {}
}

# just inside the core from the pin, for legalization to take up
set core_box [$block getCoreArea]
proc port_spot {bterm} {
    global core_box dbu
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inset [expr {round(2 * $dbu)}]
    set x [expr {min(max($x, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
    set y [expr {min(max($y, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

set added_names {}
set port_kept 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(lane_|clk_)} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set inst [port_cell $net]
    if {$inst eq ""} {
        set cell [expr {[$bterm getIoType] eq "OUTPUT" ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
        # an output's buffer drives the port alone, not the net's other loads
        set port [get_ports [string map {[ \\[ ] \\]} $name]]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set where [list -load_pins $port]
        } else {
            set where [list -net [get_nets -of_objects $port]]
        }
        set added [insert_buffer -buffer_cell $cell {*}$where -buffer_name port_buffer \
            -location [port_spot $bterm]]
        set_dont_touch $added
        lappend added_names $name
    } else {
        incr port_kept
    }
}
set port_buffers [llength $added_names]
puts "place: $port_buffers port buffers added, $port_kept ports kept on their own buffer or inverter"
puts "place: port buffers on [lsort -dictionary $added_names]"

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
