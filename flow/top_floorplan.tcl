# ============================================================================
# top_floorplan.tcl: lane strip, partition row, band, pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_verilog $build_dir/1_synth.v
link_design $top_module
read_sdc $sdc_file
source $rc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ---------------------------------------------------------------------------
# Partition row above the lane strip
# ---------------------------------------------------------------------------

set partitions {}
for {set index 0} {$index < $partition_count} {incr index} {
    set inst [$block findInst $partition_prefix$index]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $partition_prefix$index"
    }
    lappend partitions $inst
}
set master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

# Channels are the least gap that keeps every origin on the common grid.
set partition_pitch [expr {ceil(($partition_width + $least_channel) / $partition_grid) * $partition_grid}]
set channel [expr {$partition_pitch - $partition_width}]
set row_x   [expr {ceil($core_margin / $partition_grid) * $partition_grid}]
set strip_height [expr {$strip_rows * $row_height}]
set row_y   [expr {$core_margin + $strip_height}]

# ---------------------------------------------------------------------------
# Outline: the strip, the row, the band above
# ---------------------------------------------------------------------------

set core_width  [expr {($partition_count - 1) * $partition_pitch + $partition_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set band_bottom [expr {$row_y + $partition_height}]
set core_height [expr {$strip_height + ceil(($partition_height + $band_height) / $row_height) * $row_height}]
set die_width   [expr {$row_x + $core_width + $row_x}]
set die_height  [expr {$core_margin + $core_height + $core_margin}]
puts [format "floorplan: partitions %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
    $partition_width $partition_height $partition_pitch $channel]
puts [format "floorplan: die %.3f x %.3f um, strip %.3f um, band %.3f um from y = %.3f um" \
    $die_width $die_height $strip_height [expr {$core_height - $strip_height - $partition_height}] $band_bottom]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $row_x $core_margin [expr {$row_x + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

set index 0
foreach inst $partitions {
    set x [expr {$row_x + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f)" [$inst getName] $x $row_y]
    incr index
}

# ---------------------------------------------------------------------------
# Rows in the strip and the band only
# ---------------------------------------------------------------------------

# The channels carry only the grid above M6, so the top's cells and taps stay
# in the strip, south of the partitions' halo, and in the band north of it.
set strip_rows_to  [expr {round(($row_y - $partition_halo) * $dbu)}]
set band_rows_from [expr {round(($band_bottom + $band_clearance) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $strip_rows_to && [$box yMin] < $band_rows_from} {
        odb::dbRow_destroy $row
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0

# ---------------------------------------------------------------------------
# Lane pins straight below their partition pins
# ---------------------------------------------------------------------------

# Lane l is lane l % 2 of partition l / 2; a bus bit keeps its place in the
# lane's 128-bit word.
proc lane_pin {port} {
    global partition_prefix
    regexp {^(.*)\[([0-9]+)\]$} $port -> base bit
    set width [expr {$base in {lane_valid lane_ready} ? 2 : 256}]
    list $partition_prefix[expr {$bit / $width}] "$base\[[expr {$bit % $width}]\]"
}

# Each pin takes the layer of the partition pin above it (M3 or M5), so that
# every lane net is one straight wire: with all of them on M3, the nets to
# the partition's M5 pins changed layer in the 1 um below the partition and
# left some 5,000 violations on M3 and M4 there (run top-05).
proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            return [[$shape getTechLayer] getName]
        }
    }
    error "floorplan: [[$iterm getMTerm] getName] has no pin shape"
}

set lane_ports [lmap port [get_ports {lane_valid* lane_ready* lane_descriptor* lane_key*}] { get_name $port }]
foreach port $lane_ports {
    lassign [lane_pin $port] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [microns [expr {[$box xMax] - [$box xMin]}]]
    place_pin -pin_name $port -layer [pin_layer $iterm] -location [list $x 0] \
        -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
}
puts "floorplan: [llength $lane_ports] lane pins below their partitions"

# ---------------------------------------------------------------------------
# Lane buffers in the strip, each under its pin
# ---------------------------------------------------------------------------

# A partition's buffers take the strip's rows in turn, in the order of their
# pins, each centred on its pin's column or moved east to the next free
# sites. They are fixed and kept from every repair, since timing-driven
# placement would otherwise take them out again.
set strip_rows_list [lsort -integer -index 0 [lmap row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $strip_rows_to} continue
    list $y $row
}]]
if {[llength $strip_rows_list] != $strip_buffer_rows} {
    error "floorplan: [llength $strip_rows_list] strip rows, $strip_buffer_rows expected"
}

# sites taken in each strip row by taps and end caps
foreach entry $strip_rows_list {
    lassign $entry y row
    set taken($y) {}
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[info exists taken([$box yMin])]} {
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc free_x {y x width} {
    global taken
    set moved 1
    while {$moved} {
        set moved 0
        foreach span $taken($y) {
            lassign $span x1 x2
            if {$x < $x2 && $x + $width > $x1} {
                set x $x2
                set moved 1
            }
        }
    }
    return $x
}

set site_step [expr {round($site_width * $dbu)}]
set lane_buffers {}
for {set index 0} {$index < $partition_count} {incr index} {
    set inst [$block findInst $partition_prefix$index]
    set ports {}
    foreach port $lane_ports {
        lassign [lane_pin $port] inst_name pin_name
        if {$inst_name ne "$partition_prefix$index"} continue
        set box [[$inst findITerm $pin_name] getBBox]
        lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
    }
    set turn 0
    foreach entry [lsort -integer -index 0 $ports] {
        lassign $entry target port
        lassign [lindex $strip_rows_list [expr {$turn % $strip_buffer_rows}]] y row
        set bterm [$block findBTerm $port]
        if {[$bterm getIoType] eq "OUTPUT"} {
            set cell $lane_output_buffer
            set where [list -load_pins [get_ports [string map {[ \\[ ] \\]} $port]]]
        } else {
            set cell $lane_input_buffer
            set where [list -net [get_nets -of_objects [get_ports [string map {[ \\[ ] \\]} $port]]]]
        }
        set master [[ord::get_db] findMaster $cell]
        set width  [$master getWidth]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + round(($target - $width / 2.0 - $origin) / double($site_step)) * $site_step}]
        set x [free_x $y $x $width]
        set buffer [insert_buffer -buffer_cell $cell {*}$where -buffer_name lane_buffer \
            -location [list [microns $x] [microns $y]]]
        set db_buffer [sta::sta_to_db_inst $buffer]
        $db_buffer setOrient [$row getOrient]
        $db_buffer setLocation $x $y
        $db_buffer setPlacementStatus LOCKED
        lappend taken($y) [list $x [expr {$x + $width}]]
        lappend lane_buffers $buffer
        incr turn
    }
}
set_dont_touch $lane_buffers
foreach buffer $lane_buffers {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer]]
}
puts "floorplan: [llength $lane_buffers] lane buffers in $strip_buffer_rows strip rows"

# Global placement leaves the strip to the lane buffers. The blockage is soft,
# since the placement check rejects fixed cells under a hard one.
set strip_blockage [odb::dbBlockage_create $block 0 [expr {round($core_margin * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($row_y * $dbu)}]]
$strip_blockage setSoft

# ---------------------------------------------------------------------------
# Pipe pins on the north edge, pipe 0 in the west quarter
# ---------------------------------------------------------------------------

proc bits {base first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$base\[$bit\]"
    }
    return $names
}

# Each quarter of the core's width gets its pipe's pins, spread evenly on M5
# tracks in the order occupancy, ready, valid and bus, so the pin flip-flops
# below them can stand in bit order too. The outer pins keep clear of the
# die's corners, where the rows end.
set pin_layer    [lindex $pin_layers_ver 0]
set pin_grid     [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$pin_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [microns $track_origin]
set track_step   [microns $track_step]
set pin_width    [microns [[[ord::get_db_tech] findLayer $pin_layer] getWidth]]
set pin_inset    $pipe_pin_inset
set quarter      [expr {$core_width / 4}]

for {set pipe 0} {$pipe < 4} {incr pipe} {
    set names [concat \
        [bits pipe_occupancy [expr {12 * $pipe}] 12] \
        [bits pipe_ready $pipe 1] \
        [bits pipe_valid [expr {4 * $pipe}] 4] \
        [bits pipe_bus [expr {512 * $pipe}] 512]]
    # the quarter's own span, less the inset at the core's two ends
    set start [expr {$row_x + $pipe * $quarter + ($pipe == 0 ? $pin_inset : 0)}]
    set end   [expr {$row_x + ($pipe + 1) * $quarter - ($pipe == 3 ? $pin_inset : 0)}]
    set gap   [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set track [expr {round(($start + ($index + 0.5) * $gap - $track_origin) / $track_step)}]
        set x [expr {$track_origin + $track * $track_step}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
            -pin_size [list $pin_width [expr {8 * $pin_width}]] -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------------------
# Register port, clocks, resets and test on the west edge of the band
# ---------------------------------------------------------------------------

set names [lmap port [get_ports $west_pins] { get_name $port }]
set_io_pin_constraint -pin_names $names -region left:$band_bottom-[expr {$core_margin + $core_height}]

place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

report_design_area
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
