# ============================================================================
# top_ir.tcl: static IR drop from the bumps, estimated power
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.cfg.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# power at the typical corner, as sign-off takes it
foreach lib [concat [kit_cell_libs typical] $macro_libs] {
    read_liberty $lib
}
read_def $build_dir/5_place.def
read_sdc $sdc_file
source $rc_file

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9

set report_base $build_dir/reports/ir

# ---------------------------------------------------------------------------
# Top's own cells at full load
# ---------------------------------------------------------------------------

# Every lane takes a new random descriptor each cycle, so data toggles half
# the time.
set_power_activity -input -activity 0.5 -duty 0.5
report_power > ${report_base}_top_power.txt

# ---------------------------------------------------------------------------
# Partitions: their cells by their own estimate, and the register files by
# enable rate (tables at one half, buffers at two accesses a cycle)
# ---------------------------------------------------------------------------

# The register files' own Liberty power is left out of the partition's figure
# in favour of the enable-rate figures below.
set power_file [open $partition_views/${partition_module}_typical.power.txt]
foreach line [split [read $power_file] \n] {
    if {[regexp {^(Total|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        set partition_group($group) $value
    }
}
close $power_file
if {![info exists partition_group(Total)] || ![info exists partition_group(Macro)]} {
    error "ir: no total in the partition's power report"
}
set partition_cells_w [expr {$partition_group(Total) - $partition_group(Macro)}]

set lanes            2
set table_macros_w   [expr {$lanes * 4 * 1.2e-3 * 0.5}]
set buffer_macros_w  [expr {$lanes * 2 * 0.8e-3 * 2.0}]
set partition_w      [expr {$partition_cells_w + $table_macros_w + $buffer_macros_w}]

set summary [open ${report_base}_power_budget.txt w]
puts $summary [format "partition cells      %8.2f mW" [expr {$partition_cells_w * 1e3}]]
puts $summary [format "partition macros     %8.2f mW" [expr {($table_macros_w + $buffer_macros_w) * 1e3}]]
puts $summary [format "partition total      %8.2f mW" [expr {$partition_w * 1e3}]]
for {set index 0} {$index < $partition_count} {incr index} {
    set_pdnsim_inst_power -inst $partition_prefix$index -power $partition_w
}

# ---------------------------------------------------------------------------
# Both rails from their bumps
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/bumps/$net.vsrc \
        -voltage_file ${report_base}_$net.voltage.csv -error_file ${report_base}_$net.errors.txt
}
close $summary
