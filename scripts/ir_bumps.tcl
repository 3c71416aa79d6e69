# ============================================================================
# ir_bumps.tcl: bump map and supply source points
# ============================================================================

# Each bump is modelled as its landing pad: a source point on every strap of
# its net under the pad, spread along the pad. Writes the points as OpenROAD
# voltage source files and as the sign-off configuration's [power] sources.

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.cfg.tcl

read_db $build_dir/3_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bump_dir $build_dir/bumps
file mkdir $bump_dir

# ---------------------------------------------------------------------------
# Bump array, centred on the die, VDD and VSS alternating
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
    }
}
puts [format "bumps: %d x %d at %.1f um, first at (%.3f, %.3f)" $columns $rows $bump_pitch $x0 $y0]

# ---------------------------------------------------------------------------
# Straps of each net on the bump layer
# ---------------------------------------------------------------------------

proc straps {block net_name layer_name} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Source points under each pad
# ---------------------------------------------------------------------------

# points along each strap, a quarter pad apart
set along [expr {$bump_pad / 4}]
set half  [expr {$bump_pad / 2}]

foreach net {VDD VSS} {
    set points($net) {}
    set strap_list [straps $block $net $bump_layer]
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        set under 0
        foreach strap $strap_list {
            lassign [lmap value $strap { expr {double($value) / $dbu} }] sx1 sx2 sy1 sy2
            set sx [expr {($sx1 + $sx2) / 2}]
            if {$sx < $x - $half || $sx > $x + $half} continue
            incr under
            for {set py [expr {$y - $half + $along / 2}]} {$py < $y + $half} {set py [expr {$py + $along}]} {
                if {$py < $sy1 || $py > $sy2} continue
                lappend points($net) [list $sx $py]
            }
        }
        if {!$under} {
            error "bumps: no $net strap on $bump_layer under the pad at ($x, $y)"
        }
    }
    puts "bumps: $net has [llength $points($net)] source points"
}

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

# OpenROAD voltage sources: x, y, the side of the square that a point takes
# and the net's voltage at the power corner
set strap_width [expr {[string equal $bump_layer M9] ? $strap_width_m9 : $strap_width_m8}]
set volts(VDD) $supply_volts
set volts(VSS) 0.0
foreach net {VDD VSS} {
    set out [open $bump_dir/$net.vsrc w]
    foreach point $points($net) {
        puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$point $strap_width $volts($net)]
    }
    close $out
}

# sign-off sources, [power] table of the configuration
set out [open $bump_dir/power_sources.toml w]
foreach net {VDD VSS} {
    set entries [lmap point $points($net) { format {["%s", %.3f, %.3f]} $bump_layer {*}$point }]
    puts $out "sources.$net = \[\n    [join $entries ",\n    "],\n\]"
}
close $out

# bump map
set out [open $bump_dir/bump_map.txt w]
puts $out [format "# %d x %d bumps, pitch %.1f um, pad %.1f um on %s" $columns $rows $bump_pitch $bump_pad $bump_layer]
foreach bump $bumps {
    puts $out [format "%-4s %9.3f %9.3f" {*}$bump]
}
close $out
