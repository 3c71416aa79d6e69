# ============================================================================
# load.tcl: kit views and level settings for one stage
# ============================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir  $::env(FLOW_DIR)
set sdc_file  $::env(SDC)

source $flow_dir/kit.tcl
source $flow_dir/$level.cfg.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Stages up to placement time the slow corner alone; a stage that sets
# timing_corners before this file reads one library set per corner.
if {![info exists timing_corners]} {
    set timing_corners slow
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib [concat [kit_cell_libs $corner] $macro_libs] {
        read_liberty -corner $corner $lib
    }
}

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Constraints for the flow
# ---------------------------------------------------------------------------

# The functional SDC holds scan_en low. The flow frees it again, so that the
# scan paths get hold repair for the shift mode, and leaves its setup untimed.
proc read_constraints {} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
