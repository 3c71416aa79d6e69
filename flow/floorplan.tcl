# ============================================================================
# floorplan.tcl: outline, macro columns, rows, taps and pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_verilog $build_dir/1_synth.v
link_design $top_module
read_constraints
source $rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Expected placed area
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($placed_growth * $cell_area + $macro_area) / $target_utilization}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2 (%d), core %.1f um2" \
    $cell_area $macro_area [llength $macros] $core_area]

# ---------------------------------------------------------------------------
# Macro columns, one for each lane
# ---------------------------------------------------------------------------

# Each lane's tables stand south of its descriptor buffer, in bank order.
foreach inst $macros {
    if {![regexp $lane_pattern [$inst getName] -> lane]} {
        error "floorplan: [$inst getName] belongs to no lane"
    }
    set buffer [expr {[[$inst getMaster] getName] ne "fakeregfile_128x64"}]
    lappend column($lane) [list $buffer [$inst getName] $inst]
}

set column_height 0.0
foreach lane [array names column] {
    set column($lane) [lmap entry [lsort -dictionary $column($lane)] { lindex $entry end }]
    set height [expr {-$macro_gap}]
    foreach inst $column($lane) {
        set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu) + $macro_gap}]
    }
    set column_height [expr {max($column_height, $height)}]
}

# ---------------------------------------------------------------------------
# Outline, taller than wide
# ---------------------------------------------------------------------------

set core_height [expr {max($column_height, sqrt($core_area * $least_aspect))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# A frozen outline stands as long as the netlist fits it at the target.
if {[info exists frozen_core]} {
    lassign $frozen_core frozen_width frozen_height
    if {$frozen_height < $column_height || $frozen_width * $frozen_height < $core_area} {
        error [format "floorplan: the netlist needs a core of %.1f um2, more than the frozen %.3f x %.3f um" \
            $core_area $frozen_width $frozen_height]
    }
    set core_width  $frozen_width
    set core_height $frozen_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

# ---------------------------------------------------------------------------
# Macros: lane 0 west with pins east, lane 1 east with pins west
# ---------------------------------------------------------------------------

# The pins sit on M4 at the macro edge, 24 nm from the macro's own M4 supply
# rails. The pin edge goes on M4's grid of wire ends, with no M5 track over the
# pin: a via dropped there would break spacing to those rails.
set tech [ord::get_db_tech]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternX 0] m4_origin m4_count m4_step
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
proc track_over_pin {left right origin step} {
    set first [expr {$origin + int(ceil(double($left - $origin) / $step)) * $step}]
    expr {$first <= $right}
}

foreach lane [lsort [array names column]] {
    set y [expr {$core_margin + ($core_height - $column_height) / 2}]
    foreach inst $column($lane) {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set pin_width [[[$master findMTerm {ren_in}] getBBox] dx]
        if {$lane == 0} {
            set edge [expr {round(($core_margin + $width) * $dbu)}]
            set edge [expr {$edge + ($m4_step - ($edge - $m4_origin) % $m4_step) % $m4_step}]
            while {[track_over_pin [expr {$edge - $pin_width}] $edge $m5_origin $m5_step]} {
                incr edge $m4_step
            }
            set x [expr {double($edge) / $dbu - $width}]
            set orientation MY
        } else {
            set edge [expr {round(($core_margin + $core_width - $width) * $dbu)}]
            set edge [expr {$edge - ($edge - $m4_origin) % $m4_step}]
            while {[track_over_pin $edge [expr {$edge + $pin_width}] $m5_origin $m5_step]} {
                incr edge [expr {-$m4_step}]
            }
            set x [expr {double($edge) / $dbu}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height + $macro_gap}]
    }
}

# ---------------------------------------------------------------------------
# Keep-outs and hold-buffer room at the macro pins
# ---------------------------------------------------------------------------

# no rows under the halo, so none too short for a tap beside a macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_pins -halo_width_y $macro_halo

# Blockage on the pin side of each column, beyond the row-end tap cells: placement
# leaves this room free, and the clock tree stage lifts it for the hold buffers that
# the macro inputs will need.
set tap_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu)}]
foreach lane [lsort [array names column]] {
    set first [[lindex $column($lane) 0] getBBox]
    set last  [[lindex $column($lane) end] getBBox]
    set y1 [expr {[$first yMin] / double($dbu)}]
    set y2 [expr {[$last yMax] / double($dbu)}]
    # row ends lie on the site grid
    if {$lane == 0} {
        set row_end [expr {[$first xMax] / double($dbu) + $macro_halo_pins - $core_margin}]
        set x1 [expr {$core_margin + ceil($row_end / $site_width) * $site_width + $tap_width}]
        set x2 [expr {$x1 + $hold_room}]
    } else {
        set row_end [expr {[$first xMin] / double($dbu) - $macro_halo_pins - $core_margin}]
        set x2 [expr {$core_margin + floor($row_end / $site_width) * $site_width - $tap_width}]
        set x1 [expr {$x2 - $hold_room}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# lane-owned ports: lane l holds bits [w*l, w*l+w) of a port of width w*LANES
set lanes [llength [array names column]]
proc port_lane {port lanes} {
    set name [get_name $port]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { return 0 }
    set width [llength [get_ports "$base\[*\]"]]
    expr {$bit / ($width / $lanes)}
}

# lane ports south, lane 0 west half, each port's bits in order
set half [expr {$die_width / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x1 [expr {$lane * $die_width / $lanes}]
    set x2 [expr {($lane + 1) * $die_width / $lanes}]
    foreach base {lane_valid lane_ready lane_descriptor lane_key} {
        set names {}
        foreach port [get_ports $base*] {
            if {[port_lane $port $lanes] == $lane} { lappend names [get_name $port] }
        }
        set names [lsort -dictionary $names]
        if {[llength $names] > 1} {
            set_io_pin_constraint -pin_names $names -region bottom:$x1-$x2 -group -order
        } else {
            set_io_pin_constraint -pin_names $names -region bottom:$x1-$x2
        }
    }
}

# ports towards the top north, each lane's above its own half
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    foreach prefix $north_lane_prefixes {
        foreach port [get_ports $prefix*] {
            if {[port_lane $port $lanes] == $lane} { lappend names [get_name $port] }
        }
    }
    set x1 [expr {$lane * $die_width / $lanes}]
    set x2 [expr {($lane + 1) * $die_width / $lanes}]
    set_io_pin_constraint -pin_names $names -region top:$x1-$x2
}

# clock in the middle of the north edge, register bus, reset and test beside it
place_pin -pin_name clk_core -layer [lindex $pin_layers_ver end] \
    -location [list $half $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
set names [lmap port [get_ports {cfgbus_* rst_core_n scan_*}] { get_name $port }]
set_io_pin_constraint -pin_names $names \
    -region top:[expr {$half - $middle_pins_span / 2}]-[expr {$half + $middle_pins_span / 2}]

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
