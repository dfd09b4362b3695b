# ==============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ==============================================================================

source flow/common.tcl

read_physical_libraries
read_db $build_dir/1_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $power_cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $power_cut_pitch M8]

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAMs draw from M4 rails across their width, which the core's M5 straps
# cross over the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -orient $allowed_orientations -halo [lrepeat 4 $macro_halo] -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
