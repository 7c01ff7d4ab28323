# Placed database with channel bank 0A turned to face the core edge
# Run from the project root; check_floorplan.tcl must reject the result.

set placed_db build/flow/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
read_db $placed_db
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_chan_store?u_bank0_a?u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
file mkdir build/flow/cases
write_db build/flow/cases/flipped_macro.odb
