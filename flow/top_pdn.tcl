# ============================================================================
# top_pdn.tcl: band grid, M7 straps, M8/M9 mesh, partition joins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Die grid: band rails and straps up to M6, M7 over the whole die, M8 and
# M9 mesh under the bumps
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset $strap_offset_m7 \
    -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset $strap_offset_m8 \
    -spacing [expr {$strap_pitch_m8 / 2 - $strap_width_m8}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset $strap_offset_m9 \
    -spacing [expr {$strap_pitch_m9 / 2 - $strap_width_m9}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------------------
# Partitions: their M6 strap pins to the M7 straps over them
# ---------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_module \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ---------------------------------------------------------------------------
# Lane strip: M5 straps out, narrow via stacks between the lane pins
# ---------------------------------------------------------------------------

# The die grid's M5 straps would take a sixth of the columns that the lane
# nets need under the partitions, so their parts in the strip go there, with
# the vias that they carry. The strip's rails are fed instead by columns of
# one M3 track, each with V2 to its own net's rails and a stack to its M6
# straps, on tracks that no lane pin above or below uses. Rails fed only in
# the channels would drop about 2.5% across a partition's width.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set partition_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
set strip_bottom [[$block getCoreArea] yMin]
set strip_top    [lindex [lsort -integer [lmap box $partition_boxes { $box yMin }]] 0]

proc under_partition {x1 x2} {
    global partition_boxes
    foreach box $partition_boxes {
        if {$x1 < [$box xMax] && $x2 > [$box xMin]} { return 1 }
    }
    return 0
}

proc via_layers {sbox} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set m5 [$tech findLayer M5]
set trimmed 0
set removed_vias 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set spans {}
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m5} continue
            if {[$sbox yMin] >= $strip_top || [$sbox yMax] <= $strip_bottom} continue
            if {![under_partition [$sbox xMin] [$sbox xMax]]} continue
            lappend spans [list [$sbox xMin] [$sbox xMax]]
            if {[$sbox yMax] > $strip_top} {
                odb::dbSBox_create $swire $m5 [$sbox xMin] $strip_top [$sbox xMax] [$sbox yMax] STRIPE
            }
            odb::dbSBox_destroy $sbox
            incr trimmed
        }
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [via_layers $sbox] bottom top
                if {$bottom eq "M1" || $bottom eq "M6"} continue
            } elseif {[[$sbox getTechLayer] getName] ni {M3 M4}} {
                continue
            }
            if {[$sbox yMin] >= $strip_top || [$sbox yMax] <= $strip_bottom} continue
            foreach span $spans {
                lassign $span x1 x2
                if {[$sbox xMin] >= $x1 && [$sbox xMax] <= $x2} {
                    odb::dbSBox_destroy $sbox
                    incr removed_vias
                    break
                }
            }
        }
    }
}
puts "pdn: $trimmed M5 straps taken out of the strip under the partitions, with $removed_vias vias and pads"

# lane pin columns by layer, from the partitions' pins above the strip
set lane_columns(M3) {}
set lane_columns(M5) {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match lane_* [[$iterm getMTerm] getName]]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                set box [$iterm getBBox]
                lappend lane_columns($layer) [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
foreach layer {M3 M5} {
    set lane_columns($layer) [lsort -integer -unique $lane_columns($layer)]
}

proc track_free {layer x clearance} {
    global lane_columns
    foreach column $lane_columns($layer) {
        if {abs($column - $x) < $clearance} { return 0 }
    }
    return 1
}

# the free M3 track nearest a target, and beside it a free M5 track
proc stack_tracks {target} {
    global dbu
    set m3_pitch [expr {round(0.036 * $dbu)}]
    set m3_origin [expr {round(0.009 * $dbu)}]
    set m5_pitch [expr {round(0.048 * $dbu)}]
    set m5_origin [expr {round(0.012 * $dbu)}]
    set first [expr {($target - $m3_origin) / $m3_pitch}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set x3 [expr {$m3_origin + ($first + $step) * $m3_pitch}]
        if {![track_free M3 $x3 $m3_pitch]} continue
        set x5 [expr {$m5_origin + round(double($x3 - $m5_origin) / $m5_pitch) * $m5_pitch}]
        if {[track_free M5 $x5 $m5_pitch]} { return [list $x3 $x5] }
    }
    error "pdn: no free tracks for a stack near [expr {$target / double($dbu)}] um"
}

proc rail_centres {net_name layer} {
    global block strip_bottom strip_top
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$y >= $strip_bottom && $y <= $strip_top} { lappend found $y }
        }
    }
    lsort -integer -unique $found
}

set via23 [$tech findVia VIA23]
set via34 [$tech findVia VIA34]
set via45 [$tech findVia VIA45]
set via56 [$tech findVia VIA56]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set half_width [expr {round(0.009 * $dbu)}]
set m4_pitch  [expr {round(0.048 * $dbu)}]
set m4_origin [expr {round(0.012 * $dbu)}]
set pad       [expr {round(0.042 * $dbu)}]
set pad_width [expr {round(0.012 * $dbu)}]

set stacks 0
set feed_step [expr {round($strip_feed_pitch * $dbu)}]
foreach box $partition_boxes {
    set index 0
    for {set target [expr {[$box xMin] + $feed_step / 2}]} {$target < [$box xMax]} {incr target $feed_step} {
        set net_name [lindex {VDD VSS} [expr {$index % 2}]]
        incr index
        set net   [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        lassign [stack_tracks $target] x3 x5
        set rails [rail_centres $net_name M2]
        set bottom [lindex [rail_centres VDD M2] 0]
        set bottom [expr {min($bottom, [lindex [rail_centres VSS M2] 0])}]
        set top    [expr {max([lindex [rail_centres VDD M2] end], [lindex [rail_centres VSS M2] end])}]

        # the column and its V2 to every rail of its net
        odb::dbSBox_create $swire $m3 [expr {$x3 - $half_width}] [expr {$bottom - 2 * $half_width}] \
            [expr {$x3 + $half_width}] [expr {$top + 2 * $half_width}] STRIPE
        foreach y $rails {
            odb::dbSBox_create $swire $via23 $x3 $y STRIPE
        }

        # a stack to each M6 strap of its net, on an M4 track inside the strap
        set straps {}
        foreach strap_wire [$net getSWires] {
            foreach sbox [$strap_wire getWires] { lappend straps $sbox }
        }
        foreach sbox $straps {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
            set y_centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$y_centre <= $strip_bottom || $y_centre >= $strip_top} continue
            if {$x5 < [$sbox xMin] || $x5 > [$sbox xMax]} continue
            set y4 [expr {$m4_origin + round(double($y_centre - $m4_origin) / $m4_pitch) * $m4_pitch}]
            odb::dbSBox_create $swire $via34 $x3 $y4 STRIPE
            odb::dbSBox_create $swire $m4 [expr {min($x3, $x5) - $pad}] [expr {$y4 - $pad_width}] \
                [expr {max($x3, $x5) + $pad}] [expr {$y4 + $pad_width}] STRIPE
            odb::dbSBox_create $swire $via45 $x5 $y4 STRIPE
            odb::dbSBox_create $swire $m5 [expr {$x5 - $pad_width}] [expr {$y4 - $pad}] \
                [expr {$x5 + $pad_width}] [expr {$y4 + $pad}] STRIPE
            odb::dbSBox_create $swire $via56 $x5 $y4 STRIPE
            incr stacks
        }
    }
}
puts "pdn: $stacks via stacks from the strip's M3 columns to its M6 straps"

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
