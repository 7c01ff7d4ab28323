# Scan-mode hold on the first ECO step's route, before the second step
# The test modes' hold is repaired after the clock tree on placement
# estimates, with a margin of 0.12 ns (flow/hold.tcl). On the routed tree of
# an earlier run the scan shift path from copy_comb's next_group[2] into a
# detector lane flop's scan input lost 0.127 ns of it and missed hold at the
# fast corner by 7 ps, in scan_shift and scan_capture alike. The first ECO
# step repairs hold in func alone, where scan enable is held low. This step
# repairs it in scan_capture, whose constraints time both the shift and the
# capture paths, on the first step's extraction. The new buffers go in
# unrouted: their nets and those that they split are listed in
# build/flow/reports/5_4_hold.nets, and the second step routes them with its
# own (flow/eco_fix.tcl).

source flow/libraries.tcl
read_db build/flow/5_4_eco.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/scan_capture.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/eco_edits.tcl
set ::block $block
set ::eco_name 5_4_hold

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set ::masters [dict create]
foreach inst [$block getInsts] {
  dict set ::masters [$inst getName] [[$inst getMaster] getName]
}

decap_out
read_corners 5_4_eco
report_eco "Scan hold, first step's route, extracted"

# A margin of 0.05 ns covers the second step's sizing and the route of the
# nets that it changes
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1
report_eco "Scan hold, after the repair"

set moved [moved_cells]
legalize_new
restore_decap $moved
check_placement -verbose
source flow/supplies.tcl

set changed [changed_nets $before {}]
puts "ECO hold: [llength $changed] nets to route in the second step"
set list [open build/flow/reports/5_4_hold.nets w]
foreach net $changed {
  puts $list [$net getName]
}
close $list
write_db build/flow/5_4_hold.odb
