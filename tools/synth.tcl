# ============================================================================
# synth.tcl: gatesyn script for one level
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.cfg.tcl

# ---------------------------------------------------------------------------
# Libraries, slow corner, macros last
# ---------------------------------------------------------------------------

read_liberty [kit_cell_libs slow]
read_liberty $macro_libs
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_dont_use $synth_dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

set sources [split [string trim [read [open $::env(RTL_FILES)]]] \n]
foreach name $macro_names {
    read_rtl -blackbox $name
}
read_rtl -top $level {*}$sources

# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

# signoff's rtl check pairs registers by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {parities chains counts}

set_layout_estimate -figures [list leak_price $synth_leak_price]

read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the registers' mean clock arrival, so the clock
# reaches every register at 0 here.
set_clock_latency 0 [all_clocks]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

# the inner stages guide eqcheck and leave the netlist as it is
synthesize -effort $synth_effort -stages $build_dir/synth_stages

report_results                    > $build_dir/reports/synth_results.txt
report_cell_usage                 > $build_dir/reports/synth_cells.txt
report_checks -path_count 20      > $build_dir/reports/synth_paths.txt
write_netlist $build_dir/1_synth.v
