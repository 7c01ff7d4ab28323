# Hand-off views of the final layout
# Timing views come from a session for each corner, since with several
# corners loaded a timing model takes the slow corner's delays at the fast
# one too. Each mode's SDC is written flat from a session of its own.

set views build/views
set corner $::env(VIEW_CORNER)
set libraries [dict create slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
define_corners $corner
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty -corner $corner $lib
}
read_db build/flow/6_final.odb
set ::clock_tree_built 1

if {[info exists ::env(VIEW_MODE)]} {
  read_sdc flow/constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $views/mdet_chip_$::env(VIEW_MODE).sdc
  exit
}
read_sdc flow/constraints/func.sdc

# Parasitics and timing model
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/mdet_chip_$corner.spef
read_spef $views/mdet_chip_$corner.spef
write_timing_model -library_name mdet_chip_$corner $views/mdet_chip_$corner.lib

# Netlist and abstract, once
if {$corner eq "typ"} {
  write_verilog $views/mdet_chip.v
  write_verilog -include_pwr_gnd $views/mdet_chip_pg.v
  write_abstract_lef $views/mdet_chip.lef
}
