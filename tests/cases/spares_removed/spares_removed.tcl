# Finished layout with every spare group and its tie nets taken out
# The groups are dont_touch, which is cleared first.
# Run from the project root; check_layout.tcl must reject the result.

read_db $::env(CHECK_LAYOUT_DATABASE)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "Removed $removed spare cells"
write_db $::env(CASE_DATABASE)
