# Probe of sign-off's routing check (runs/routing_check.rst)
#
# As sign-off's tile script does, every wire and guide of PROBE_DB is
# removed and the routing is read back from PROBE_DEF (the nets.def that
# sign-off wrote in its routing folder); the router's DRC check then runs in
# PROBE_BOX (dbu, x0 y0 x1 y1). VARIANT picks sign-off's settings:
#   grid  the gcell grid of sign-off's tile of 37 um (a step of 37/7 um)
#   max   every routing layer up to TopMetal2 allowed
# Without either, the check runs on the route's own gcell grid.
# openroad -exit -no_init runs/probes/routing_grid.tcl, with the three
# variables set; it prints MARKERS, the count of markers in the box.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set box $::env(PROBE_BOX)
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "none"}]
if {[string match *max* $variant]} {
  $block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  $net setWireType ROUTED
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
read_def -floorplan_initialize $::env(PROBE_DEF)
if {[string match *grid* $variant]} {
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set step [expr {min(int(37 * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
drt::check_drc -box $box -output_file $variant.rpt -marker_name probe
puts "MARKERS $variant [[$block findMarkerCategory probe] getMarkerCount]"
