# Finished layout whose core area is widened to the whole die
# That stands for a floorplan sized for a much larger netlist. Run from the
# project root; check_layout.tcl must reject the result.

read_db $::env(CHECK_LAYOUT_DATABASE)
set block [ord::get_db_block]
$block setCoreArea [$block getDieArea]
write_db $::env(CASE_DATABASE)
