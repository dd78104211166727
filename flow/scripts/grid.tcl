# Power grid

source [file dirname [info script]]/setup.tcl
read_db $results/3_scan.odb

# supply nets of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block supply pins on the TopMetal1 stripes
# Metal5 stays off the rows. It runs east-west like the follow-pins, so a stripe there would cut the
# rails beneath it off from every via stack to TopMetal1.
set strap_width $::env(GRID_STRAP_WIDTH)
set strap_pitch $::env(GRID_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid, Metal5 stripes across the Metal4 supply pins
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $results/4_grid.odb
