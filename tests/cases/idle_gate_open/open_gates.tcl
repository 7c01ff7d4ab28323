# A copy of the database whose root clock gates are held open, so the detector
# and store branches keep their clock with the link idle

set database build/flow/6_final.odb
if {[info exists ::env(IDLE_DATABASE)]} {
  set database $::env(IDLE_DATABASE)
}
set copy build/verif/cases/idle_gate_open.odb
if {[info exists ::env(CASE_DATABASE)]} {
  set copy $::env(CASE_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]

# Enables tied high, each by a tie cell placed on its gate
foreach branch {chan detector noise copy tonemap} {
  set gate [$block findInst u_core/u_${branch}_gate/u_cell]
  if {$gate eq "NULL"} {
    error "no clock gate u_core/u_${branch}_gate/u_cell"
  }
  set tie [odb::dbInst_create $block $tie_high ${branch}_gate_open_tie]
  lassign [$gate getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block ${branch}_gate_open_high]
  [$tie findITerm L_HI] connect $high
  [$gate findITerm GATE] disconnect
  [$gate findITerm GATE] connect $high
  puts "clock gate [$gate getName] held open"
}

file mkdir [file dirname $copy]
write_db $copy
