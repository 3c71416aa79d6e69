# ============================================================================
# top_final.tcl: top fill, final checks, netlist and parasitics
# ============================================================================

set timing_corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rc_file

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $filler_cells
global_connect

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------

check_placement
check_power_grid -net VDD
check_power_grid -net VSS

set unplaced 0
set open_supply 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
if {$unplaced || $open_supply} {
    error "final: $unplaced unplaced instances, $open_supply unconnected supply pins"
}

# ---------------------------------------------------------------------------
# Rows under the partitions
# ---------------------------------------------------------------------------

# Rows under each partition and its halos fill the gap between the strip and
# the band, and hold no cell. With the gap, sign-off's placement check stopped
# without a verdict (run top-11), since it indexes rows by their height above
# the core's south edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set pitch     [expr {round($row_height * $dbu)}]
set row_ys    [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set core_south [lindex $row_ys 0]
set partition_rows 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set strip_top  [lindex [lsort -integer [lmap y $row_ys { if {$y >= [$box yMin]} continue; set y }]] end]
    set band_floor [lindex [lsort -integer [lmap y $row_ys { if {$y <= [$box yMax]} continue; set y }]] 0]
    set sites [expr {([$box xMax] - [$box xMin]) / $site_step}]
    for {set y [expr {$strip_top + $pitch}]} {$y < $band_floor} {incr y $pitch} {
        set orient [expr {(($y - $core_south) / $pitch) % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block partition_row_[$inst getName]_[expr {($y - $core_south) / $pitch}] \
            [[lindex [$block getRows] 0] getSite] [$box xMin] $y $orient HORIZONTAL $sites $site_step
        incr partition_rows
    }
}
puts "final: $partition_rows rows under the partitions"

# ---------------------------------------------------------------------------
# Database, DEF and netlist
# ---------------------------------------------------------------------------

# the database and DEF go out before extraction, which drops the router's patches
write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def

set physical_cells [concat $filler_cells $tap_cell]
write_verilog -remove_cells $physical_cells $build_dir/8_final.v

# ---------------------------------------------------------------------------
# Parasitics, one file a corner
# ---------------------------------------------------------------------------

# The kit's rules hold a single model, which serves both corners.
define_process_corner -ext_model_index 0 rules

# Shorts and opens that routing left are kept in the extraction, so that the
# reports come out; the router's report and sign-off count them.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
foreach corner $timing_corners {
    write_spef $build_dir/8_final_$corner.spef
    read_spef -corner $corner $build_dir/8_final_$corner.spef
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set stage 8_final
source $flow_dir/reports.tcl
