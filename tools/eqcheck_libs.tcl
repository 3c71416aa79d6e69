# ============================================================================
# eqcheck_libs.tcl: slow-corner Liberty list for eqcheck
# ============================================================================

# The level's settings add its hardened blocks' views, as in synthesis.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL).cfg.tcl
puts [join [concat [kit_cell_libs slow] $macro_libs] " "]
