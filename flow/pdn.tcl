# ============================================================================
# pdn.tcl: power grid from M1 rails to M6 strap pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/2_floorplan.odb
read_constraints

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid; its M6 straps are the partition's supply pins
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Register files: their M4 rails to M5 straps over them
# ---------------------------------------------------------------------------

define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
    -halo [list $macro_halo_pins $macro_halo $macro_halo_pins $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_macro -offset $strap_offset_macro
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/3_pdn.odb
