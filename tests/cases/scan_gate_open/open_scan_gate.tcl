# A stitched netlist whose scan clock gate is held open, so tck reaches the
# chains in every TAP state of a load and not only in Capture-DR and Shift-DR

set database build/flow/4_2_scan.odb
if {[info exists ::env(SCAN_DATABASE)]} {
  set database $::env(SCAN_DATABASE)
}
set netlist build/scan/cases/scan_gate_open.v
if {[info exists ::env(CASE_NETLIST)]} {
  set netlist $::env(CASE_NETLIST)
}
read_db $database
set block [ord::get_db_block]

set gate [$block findInst u_core/u_clock_reset/u_scan_gate/u_cell]
if {$gate eq "NULL"} {
  error "no scan clock gate u_core/u_clock_reset/u_scan_gate/u_cell"
}

# Enable tied high
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_gate_open_tie]
set high [odb::dbNet_create $block scan_gate_open_high]
[$tie findITerm L_HI] connect $high
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect $high
puts "scan clock gate [$gate getName] held open"

source scripts/write_netlist.tcl
write_netlist $netlist
