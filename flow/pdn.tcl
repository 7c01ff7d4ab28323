# Power grid

source flow/libraries.tcl
read_db build/flow/2_floorplan.odb

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh
# The ring on the top metals takes the core supply pads. Cell rails on Metal1
# join the TopMetal1 straps through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro straps
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4 at an
# 11.24 um pitch. Metal5 straps cross them and climb to the TopMetal1 mesh.
# A 15 um pitch puts at least two VDD straps over the 38.8 um periphery band,
# whichever way up the macro stands.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db build/flow/3_pdn.odb
