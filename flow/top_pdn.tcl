# ============================================================================
# top_pdn.tcl: band grid, M7 straps, M8/M9 mesh, partition joins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Die grid: band rails and straps up to M6, M7 over the whole die, M8 and
# M9 mesh under the bumps
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset $strap_offset_m7 \
    -spacing [expr {$strap_pitch_m7 / 2 - $strap_width_m7}] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -pitch $strap_pitch_m8 -offset $strap_offset_m8 \
    -spacing [expr {$strap_pitch_m8 / 2 - $strap_width_m8}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -pitch $strap_pitch_m9 -offset $strap_offset_m9 \
    -spacing [expr {$strap_pitch_m9 / 2 - $strap_width_m9}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ---------------------------------------------------------------------------
# Partitions: their M6 strap pins to the M7 straps over them
# ---------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_module \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ---------------------------------------------------------------------------
# Checkpoint
# ---------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db  $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
