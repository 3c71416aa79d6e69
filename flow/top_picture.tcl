# ============================================================================
# top_picture.tcl: layout picture of the top's DEF
# ============================================================================

set level $::env(LEVEL)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/$level.cfg.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal wires; the supply mesh above them would hide both
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
