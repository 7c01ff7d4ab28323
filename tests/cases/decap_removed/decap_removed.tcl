# Finished layout with its decap cells taken out
# Run from the project root; check_layout.tcl must reject the result.

read_db $::env(CHECK_LAYOUT_DATABASE)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Removed $removed decap cells"
write_db $::env(CASE_DATABASE)
