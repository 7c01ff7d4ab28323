# Electrical repair and legal placement

source flow/libraries.tcl
read_db build/flow/4_2_scan.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_sdc flow/constraints/func.sdc

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement -verbose
source flow/supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/4_place.odb
