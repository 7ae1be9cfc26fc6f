source [file join [file dirname [info script]] settings.tcl]
load_stage $flow_dir/2_2_scan_replace.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset $topmetal1_offset -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# metal5 mesh
# the Metal5 straps get a grid of their own, because pdngen cannot repair rails that run parallel to the next
# strap layer of their grid. Each strap is centred on a rail of its own net, 8 rows apart, so that the stacked
# vias from the rails to TopMetal1 never meet a strap of the other net.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_width -pitch [expr {8 * $row_height}] \
    -offset $row_height -spacing [expr {3 * $row_height - $metal5_width}] -starts_with POWER
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# sram grids
# each SRAM gets Metal5 straps of its own across its Metal4 supply pins, close enough that the short VDD! pins
# near the pin edge are crossed as well as VDDARRAY! and VSS!.
define_pdn_grid -name sram -macro -cells $srams -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $sram_strap_pitch -offset 2.0 \
    -spacing [expr {$sram_strap_pitch / 2 - $metal5_width}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# the mesh straps meet TopMetal1 of the core grid only, which the trimming step counts as unconnected.
pdngen -skip_trim

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $flow_dir/2_3_pdn.odb
