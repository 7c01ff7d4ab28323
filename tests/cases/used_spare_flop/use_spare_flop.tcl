# Final database with one spare flop driving a spare inverter's input, as if
# an ECO had used it and left it off the scan chains. Run from the project
# root; check_floorplan.tcl must count it as a plain flop.

set placed_db build/flow/6_final.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
read_db $placed_db
set block [ord::get_db_block]
set flop ""
set inverter ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$flop eq "" && [string match spare_* [$inst getName]] && [string match sg13g2_dfrbp* $master]} {
    set flop $inst
  }
  if {$inverter eq "" && [string match spare_* [$inst getName]] && [string match sg13g2_inv* $master]} {
    set inverter $inst
  }
}
if {$flop eq "" || $inverter eq ""} {
  error "no spare flop or spare inverter in $placed_db"
}
# Spare logic cells are dont_touch (flow/spares.tcl)
$inverter setDoNotTouch 0
$flop setDoNotTouch 0
set output [$flop findITerm Q]
set net [$output getNet]
if {$net eq "NULL"} {
  set net [odb::dbNet_create $block [$flop getName]_used]
  $output connect $net
}
set input [$inverter findITerm A]
$input disconnect
$input connect $net
puts "[$flop getName]/Q now drives [$inverter getName]/A"
file mkdir build/flow/cases
write_db build/flow/cases/used_spare_flop.odb
