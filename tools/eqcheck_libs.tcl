# ============================================================================
# eqcheck_libs.tcl: slow-corner Liberty list for eqcheck
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl
puts [join [concat [kit_cell_libs slow] $macro_libs] " "]
