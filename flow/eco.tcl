# Antenna and timing ECO on the routed database
# Antenna repair, parasitics extracted from the routed wires, setup and hold
# repair at both corners, and a new detailed route from the guides.
#
# ECO_SETUP_PASSES bounds the setup repair: at global route one unbounded
# pass did not end in 15 minutes, and the misses left are deep logic that
# sizing alone cannot close.

source flow/libraries.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/flow/5_3_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/flow/5_4_eco.odb"}]
set eco_name [file rootname [file tail $eco_output]]
read_db $eco_input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 8}]

# Extracted parasitics
# setRC.tcl gives the cuts 2 ohm, a tenth of the technology LEF's values, so
# the LEF's cut resistances are set again before extraction. The rule file is
# nominal, and sign-off derives its slow and fast corners from it with the
# capacitance scaled by 1.12 and 0.88, so the same scaling goes into each
# corner's SPEF. Nets that the repair changes fall back to placement
# estimates. Removing the fillers upsets the estimator's state (EST-0104), so
# the fillers go first and are placed again at the end.
source flow/eco_procs.tcl
proc place_decap {} {
  filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  source flow/supplies.tcl
}

remove_fillers

# Net pins and cells before the edits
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
extract_corners ${eco_name}_before
read_corners ${eco_name}_before
report_eco "Before the ECO"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# MBIST pattern tree
# The pattern register drives the BIST data pins of all twelve macros
# (1,475 loads). Fanout repair at placement strung its buffers into a chain
# along the macro rows, 25 buffers deep and 1.9 ns late at global route. The
# buffers are removed and the net is buffered again as a tree. Delay cells
# that hold repair placed in other modes stay. A tree that an earlier round
# built is left alone.
set pattern_flop [$block findInst {u_core/u_mbist/pattern$_DFF_PN0_}]
if {$pattern_flop eq "NULL"} {
  error "no MBIST pattern register"
}
set pattern_buffers {}
set depth 0
set queue [list [list [[$pattern_flop findITerm Q] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level
  set queue [lrange $queue 1 end]
  set depth [expr {max($depth, $level)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} $master]} {
      continue
    }
    if {[string match sg13g2_buf* $master]} {
      lappend pattern_buffers [$inst getName]
    }
    lappend queue [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
  }
}
puts "ECO: [llength $pattern_buffers] buffers in the MBIST pattern tree, $depth levels"
if {$depth > 8 && [llength $pattern_buffers]} {
  remove_buffers {*}$pattern_buffers
}

# Slew, capacitance and fanout
# The mode registers are constants in func, and the repair passes over
# constant nets, yet sign-off judges their slew (test_mode reaches 74 pins
# from one flop). Their case analysis is lifted for this repair.
set mode_pins [get_pins {u_core/u_test/u_tap/test_mode*/Q u_core/u_test/u_tap/bist_mode*/Q
  u_core/u_test/u_core_sync/data_out*/Q u_core/u_test/u_tap/scan_en*/Q}]
unset_case_analysis $mode_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $mode_pins

# Clock nets over the fanout or slew limit
# The tree builder left two roots driving 16 buffers each, twice the kit's
# limit, and a few long leaf nets (one in the channel store reached 321 ps
# of slew at the typical corner, against 150). A net whose register clock
# pins exceed 0.2 ns at the slow corner is taken as one of those. Each gets
# a twin of its driver on the same input, which takes the farther half of
# the loads and is placed at their centre.
set clock_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 9} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 0.2} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
dict for {name driver} $clock_drivers {
  split_clock_net $driver _twin 0
}

# tck at the TAP in the scan modes
# In scan shift and capture, tck reaches the core's port registers through
# the test-mode root muxes and the core tree, 4.8 ns after the pad at the
# slow corner, and the TAP's registers 1.3 ns after it. The TAP's branch is
# delayed by three delay cells, which puts every tck port register within
# the 1.5 ns of the mean. Hold repair below pays the TAP's inputs back.
set tap_root [$block findInst clkbuf_0_jtag_tck_in_regs]
set tap_input [$tap_root findITerm A]
set tap_net [$tap_input getNet]
$tap_input disconnect
foreach stage {0 1 2} {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] tck_tap_delay_$stage]
  [$delay findITerm A] connect $tap_net
  set tap_net [odb::dbNet_create $block tck_tap_delay_${stage}_net]
  $tap_net setSigType CLOCK
  [$delay findITerm X] connect $tap_net
  $delay setLocation {*}[$tap_root getLocation]
  $delay setPlacementStatus PLACED
}
$tap_input connect $tap_net

# The new cells upset the estimator (EST-0104) until the parasitics are
# read again.
read_corners ${eco_name}_before

puts "setup repair, at most $setup_passes passes: [clock format [clock seconds]]"
repair_timing -setup -skip_pin_swap -setup_margin 0.05 -max_passes $setup_passes
puts "hold repair: [clock format [clock seconds]]"
repair_timing -hold -hold_margin 0.05

# Scan shift hold
# func holds the scan inputs out of timing, so their hold is repaired with
# the shift mode's case analysis (flow/constraints/scan_shift.sdc) on the
# same session.
unset_case_analysis $mode_pins
set_case_analysis 1 [get_pins {u_core/u_test/u_tap/test_mode*/Q u_core/u_test/u_tap/scan_en*/Q
  u_core/u_test/u_core_sync/data_out[1]*/Q}]
unset_path_exceptions -to [get_pins -hierarchical */SCD]
report_eco "Shift mode before its hold repair"
repair_timing -hold -hold_margin 0.03
report_eco "Shift mode after its hold repair"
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

# Route from the guides
# This router misreads wires that it reads back from the database: paths
# that end on a wire extension come back as diagonal segments (DRT-1010),
# and with those nets cleared its first iteration still found a million
# violations on wires that no edit had touched (runs/eco.rst). Every signal
# wire is therefore removed, the changed nets get new guides, and the whole
# design is routed again from the guides, as the detailed route stage does.
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend changed $net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
  }
}
puts "ECO: [llength $changed] nets with new guides"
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
write_db build/flow/${eco_name}_guides.odb
puts "detailed route: [clock format [clock seconds]]"
detailed_route -output_drc build/flow/reports/${eco_name}_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1
check_antennas -report_file build/flow/reports/${eco_name}_antennas.log
source flow/supplies.tcl

# Back in func for the record
unset_case_analysis $mode_pins
set_case_analysis 0 $mode_pins
set_false_path -to [get_pins -hierarchical */SCD]
extract_corners ${eco_name}_after
read_corners ${eco_name}_after
report_eco "After the ECO"
write_db $eco_output
