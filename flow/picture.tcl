# ============================================================================
# picture.tcl: layout picture of a stage's DEF
# ============================================================================

source $::env(FLOW_DIR)/kit.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
