# Antenna and timing ECO on the routed database
# Antenna repair, parasitics extracted from the routed wires, setup and hold
# repair at both corners, and a new route for the nets whose pins changed.
#
# ECO_SETUP_PASSES bounds the setup repair: at global route one unbounded
# pass did not end in 15 minutes, and the misses left are deep logic that
# sizing alone cannot close.

source flow/libraries.tcl
read_db build/flow/5_3_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 3}]

# Extracted parasitics, the same file at both corners (the kit has one
# rule file). Nets that the repair changes fall back to placement estimates.
# Removing the fillers upsets the estimator's state (EST-0104), so the
# fillers go first and are placed again at the end.
proc load_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/flow/reports/$name.spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner build/flow/reports/$name.spef
  }
}
proc place_decap {} {
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  source flow/supplies.tcl
}
remove_fillers

# Net pins and cells before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Antennas of the detailed route
# The repair reads the routed wires, so one iteration is all it takes. It
# runs before the parasitics are loaded, as the filler removal does.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
}

define_process_corner -ext_model_index 0 X
load_extracted 5_4_eco_before
puts "Before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# MBIST pattern tree
# The pattern register drives the BIST data pins of all twelve macros
# (1,475 loads). Fanout repair at placement strung its buffers into a chain
# along the macro rows, 25 buffers deep and 1.9 ns late at global route. The
# buffers are removed and the net is buffered again as a tree. Delay cells
# that hold repair placed in other modes stay.
set pattern_flop [$block findInst {u_core/u_mbist/pattern$_DFF_PN0_}]
if {$pattern_flop eq "NULL"} {
  error "no MBIST pattern register"
}
set pattern_buffers {}
set queue [list [[$pattern_flop findITerm Q] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
      continue
    }
    if {[string match sg13g2_buf* $master]} {
      lappend pattern_buffers [$inst getName]
    }
    lappend queue [[$inst findITerm X] getNet]
  }
}
puts "ECO: [llength $pattern_buffers] buffers in the MBIST pattern tree"
if {[llength $pattern_buffers]} {
  remove_buffers {*}$pattern_buffers
}
repair_design

puts "setup repair, at most $setup_passes passes: [clock format [clock seconds]]"
repair_timing -setup -skip_pin_swap -setup_margin 0.01 -max_passes $setup_passes
puts "hold repair: [clock format [clock seconds]]"
repair_timing -hold -hold_margin 0.05
puts "repair done: [clock format [clock seconds]]"

# Only new and resized cells move: the others are locked while the
# placement is legalized, and released after.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose pins changed
# Incremental global routing cannot follow remove_buffers here (GRT-0703 with
# routed parasitics, EST-0104 with estimates), so the changed nets alone are
# routed globally, and the detailed router keeps every other wire.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $net
  }
}
puts "ECO: [llength $changed] nets to route again"
place_decap

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
foreach net $changed {
  grt::add_net_to_route $net
}
global_route -verbose
set route_args [list -output_drc build/flow/reports/5_4_eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break antenna rules again
# The diodes need free sites, so the decap makes room for them first.
if {[check_antennas]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  place_decap
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/reports/5_4_antennas.log

load_extracted 5_4_eco_after
puts "After the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
write_db build/flow/5_4_eco.odb
