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
# Timing model without the board's drivers and loads
# write_timing_model folds a port's driving cell into every arc from that
# port, which a top would count twice. Its tables are indexed by input slew
# and output load, so the board's figures are left to the user of the view.
set model_sdc [file join $::env(RESULTS_DIR) views_model_$corner.sdc]
exec grep -v {^source flow/constraints/board.sdc$} flow/constraints/func.sdc > $model_sdc
if {[catch {exec grep -c board.sdc $model_sdc}] == 0} {
  error "board constraints left in $model_sdc"
}
read_sdc $model_sdc

# Parasitics and timing model
# The kit's extraction rules are nominal. As in sign-off, the slow and fast
# corners take 1.12 and 0.88 times their capacitance, and the cuts the
# technology LEF's resistance (flow/eco_procs.tcl).
source flow/eco_procs.tcl
foreach {layer ohms} $::cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/mdet_chip_${corner}_nominal.spef
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $views/mdet_chip_$corner.spef
exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $views/mdet_chip_${corner}_nominal.spef > $spef
if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
  error "no capacitance unit scaled in $spef"
}
file delete $views/mdet_chip_${corner}_nominal.spef
read_spef $spef
write_timing_model -library_name mdet_chip_$corner $views/mdet_chip_$corner.lib

# Netlist and abstract, once
if {$corner eq "typ"} {
  write_verilog $views/mdet_chip.v
  write_verilog -include_pwr_gnd $views/mdet_chip_pg.v
  write_abstract_lef $views/mdet_chip.lef
}
