# Second ECO round on the routed database of the first (flow/eco.tcl)
#
# The first round's sign-off (runs/signoff.rst) left misses whose cause is
# known, and this round mends them:
# - The TAP's tck delay missed half the TAP: the first round split the TAP's
#   root buffer before it put the delay cells in front of it, so the twin
#   stayed on the undelayed net with the tck reset synchronizer and half the
#   TAP's registers below it (tck port skew 1.58 ns in func, 2.66 ns in the
#   scan modes).
# - Two scan inputs cross clocks without a bound in func and bist: tx_frame's,
#   fed by the chain's lockup latch (core_clk to link_clk), and the first
#   chain's, fed by jtag_tdi (tck to core_clk). Each gets an AND with scan
#   enable, so that the mode's case analysis (scan_en at 0) ends the path.
#   A scan flop takes SCD only while SCE is 1, so the gate changes no
#   function in any mode.
# - Nets that the first round's new route took far round a macro (the
#   worst, u_core/u_mbist/_0329_, runs 1,331 um to a pin 352 um away, with
#   3.75 ns of slew): the extracted parasitics of this route show them, and
#   slew and capacitance are repaired a second time on the global route,
#   which follows detours too. Setup is repaired with a margin of 0.15 ns
#   (0.05 in the first round, whose -0.09 ns before the route came out as
#   -0.19 ns after it on the same paths).
# - Antennas: the diodes now go in on the global route, before the detailed
#   route, with a ratio margin.
# - After the lost database of this round (runs/eco.rst): the rebuffer
#   chains that its setup repair strung are removed and their paths repaired
#   again by sizing alone; the scan-shift hold margin goes from 0.03 to
#   0.06 ns; slew and capacitance margins from 10% to 20%; the antenna ratio
#   margin from 30% to 50%; and no clock net is split where its driver's
#   input net is already at the fanout limit.
# - Register clock pins over 150 ps of slew at the typical corner: the split
#   threshold at the slow corner is lowered from 0.2 to 0.15 ns.
#
# As in the first round, every signal wire is then removed and the design
# is routed again from the guides (the router misreads wires read back from
# the database; runs/eco.rst).

source flow/libraries.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/flow/5_4_eco.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "build/flow/5_5_eco2.odb"}]
set eco_name [file rootname [file tail $eco_output]]
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 8}]
read_db $eco_input
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]

# Extracted parasitics, as in flow/eco.tcl: the LEF's cut resistances, and
# the slow and fast corners scaled from the nominal rules by 1.12 and 0.88.
source flow/eco_procs.tcl
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}
proc new_inst {master name location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}
set mode_pins [get_pins {u_core/u_test/u_tap/test_mode*/Q u_core/u_test/u_tap/bist_mode*/Q
  u_core/u_test/u_core_sync/data_out*/Q u_core/u_test/u_tap/scan_en*/Q}]
proc shift_mode {} {
  unset_case_analysis $::mode_pins
  set_case_analysis 1 [get_pins {u_core/u_test/u_tap/test_mode*/Q u_core/u_test/u_tap/scan_en*/Q
    u_core/u_test/u_core_sync/data_out[1]*/Q}]
  unset_path_exceptions -to [get_pins -hierarchical */SCD]
}
proc func_mode {} {
  unset_case_analysis $::mode_pins
  set_case_analysis 0 $::mode_pins
  set_false_path -to [get_pins -hierarchical */SCD]
}
proc repair_electrical {} {
  # The mode registers are constants in func, and the repair passes over
  # constant nets, yet sign-off judges their slew.
  unset_case_analysis $::mode_pins
  # 10% left 33 slew and 38 capacitance pins at sign-off on the lost
  # database, most on nets that the new route took round a macro
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $::mode_pins
}
# Buffers that timing repair strings into chains (rebuffer* cells that
# drive or are driven by another): on the lost second-round database the
# worst setup path ran through two such chains of sg13g2_buf_1, 12 and 19
# long (runs/eco.rst). remove_buffers with an empty or unmatched list strips
# every buffer, the clock trees too, so the list is checked first.
proc rebuffer_chains {} {
  set names {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set linked 0
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match rebuffer* [$other getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  return $names
}
proc remove_chains {title} {
  set names [rebuffer_chains]
  puts "$title: [llength $names] chained rebuffer cells"
  if {[llength $names] == 0} {
    return
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "ECO: [llength $names] chained rebuffer cells, but get_cells matched [llength $cells]"
  }
  remove_buffers {*}$names
  set left [rebuffer_chains]
  puts "$title: [llength $left] chained rebuffer cells left after their removal"
}
proc repair_all {title passes margin} {
  puts "$title: setup repair, at most $passes passes: [clock format [clock seconds]]"
  repair_timing -setup -skip_pin_swap -setup_margin $margin -max_passes $passes
  report_eco "$title, after the first setup repair"
  # The chains go, and their paths are repaired again without buffering.
  remove_chains $title
  report_eco "$title, after the chains are removed"
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $margin -max_passes $passes
  report_eco "$title, after the setup repair without buffering"
  puts "$title: hold repair: [clock format [clock seconds]]"
  repair_timing -hold -hold_margin 0.05
  shift_mode
  report_eco "$title, shift mode before its hold repair"
  # 0.03 ns left one scan input at -0.003 ns at sign-off on the lost database
  repair_timing -hold -hold_margin 0.06
  func_mode
}
# Only new and resized cells move: the others are locked while the
# placement is legalized, and released after.
proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name]
        && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: [llength $locked] cells locked, [expr {[llength [$::block getInsts]] - [llength $locked]}] free"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

remove_fillers

# Net pins and cells before the edits
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

define_process_corner -ext_model_index 0 X
extract_corners ${eco_name}_before
read_corners ${eco_name}_before
report_eco "Before the ECO"

# tck at the TAP
# The twin of the TAP's root buffer joins its original behind the three
# delay cells.
set twin_input [[find_inst clkbuf_0_jtag_tck_in_regs_twin] findITerm A]
set delayed [$block findNet tck_tap_delay_2_net]
if {$delayed eq "NULL" || [[$twin_input getNet] getName] ne "jtag_tck_in_regs"} {
  error "ECO: the TAP's tck branches are not as the first round left them"
}
$twin_input disconnect
$twin_input connect $delayed
puts "ECO: clkbuf_0_jtag_tck_in_regs_twin moved behind tck_tap_delay_2"

# Scan inputs that cross clocks
# Each is gated with the nearest net of the scan-enable tree.
set scan_en_nets {}
set queue [list [[[find_inst {u_core/u_test/u_tap/scan_en$_DFF_NN0_}] findITerm Q] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend scan_en_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
}
puts "ECO: [llength $scan_en_nets] nets in the scan-enable tree"
proc nearest_scan_en {xy} {
  set best ""
  set best_distance 1e18
  foreach net $::scan_en_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set at [$iterm getAvgXY]
      set distance [expr {abs([lindex $at 1] - [lindex $xy 0]) + abs([lindex $at 2] - [lindex $xy 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}
# The driver of a scan input, through buffers and delay cells
proc scan_source {scd} {
  set source [$scd getNet]
  while 1 {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set port [lindex [$source getBTerms] 0]
      set driver_name [expr {$port eq "" ? "none" : [$port getName]}]
      break
    }
    set driver_name [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $driver_name]} {
      set source [[$driver findITerm A] getNet]
      continue
    }
    set driver_name [$driver getName]
    break
  }
  return $driver_name
}
# The one flop whose scan input comes from the given driver: the rebuilt
# placement stitches the chains in another order, so the first chain's
# first flop is found by its source, not by name.
proc scan_input_from {expected} {
  set found {}
  foreach inst [$::block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd ne "NULL" && [$scd getNet] ne "NULL" && [string match $expected [scan_source $scd]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] scan inputs come from $expected: $found"
  }
  return [lindex $found 0]
}
proc gate_scan_input {flop expected} {
  set scd [[find_inst $flop] findITerm SCD]
  set net [$scd getNet]
  # The source is checked: a buffer chain back to the expected driver.
  set driver_name [scan_source $scd]
  if {![string match $expected $driver_name]} {
    error "ECO: $flop/SCD comes from $driver_name, not $expected"
  }
  set xy [lrange [$scd getAvgXY] 1 2]
  set enable [nearest_scan_en $xy]
  set name scan_data_gate_[llength $::scan_gates]
  set gate [new_inst sg13g2_and2_1 $name $xy]
  set gated [odb::dbNet_create $::block ${name}_net]
  $scd disconnect
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  [$gate findITerm X] connect $gated
  $scd connect $gated
  lappend ::scan_gates $name
  puts "ECO: $flop/SCD ($driver_name) gated by $name with [$enable getName]"
}
set scan_gates {}
# The database keeps the bus brackets of a flattened name escaped.
gate_scan_input {u_core/u_tx_link/tx_frame$_DFF_PN0_} {*lockup*}
gate_scan_input [scan_input_from u_pad_jtag_tdi/u_cell] {u_pad_jtag_tdi/u_cell}

# Clock nets over the slew limit
# A net whose register clock pins exceed 0.15 ns at the slow corner gets a
# twin of its driver on the same input, which takes the farther half of the
# loads and is placed at their centre (flow/eco.tcl, lowered from 0.2 ns).
set clock_drivers {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > 0.15} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        dict set clock_drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
# The twin joins its driver's input net, so a driver whose input net
# already has 8 loads (the library's fanout limit) is not split: on the lost
# database one split took clkbuf_2_0_0_u_core_u_tonemap_gate_u_cell_buffer_regs
# to fanout 9.
dict for {name driver} $clock_drivers {
  set parent_loads 0
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr parent_loads
    }
  }
  if {$parent_loads >= 8} {
    puts "ECO: $name not split, its input net has $parent_loads loads"
    continue
  }
  split_clock_net $driver _split 2
}

# First repair on the extracted parasitics. The new cells upset the
# estimator (EST-0104) until the parasitics are read again.
read_corners ${eco_name}_before
repair_electrical
read_corners ${eco_name}_before
repair_all "Extracted" $setup_passes 0.15
report_eco "After the repair on extracted parasitics"
legalize_new

# Global route of the whole design
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
  }
}
global_route -verbose

# Second repair of slew and capacitance on global-route parasitics, which
# follow the detours. Setup is not repaired here: on the first round's
# database these parasitics read the worst core_clk paths 0.4 to 0.8 ns
# worse than extraction (-0.98 against -0.19 ns at gain_x3_s1[19]), and
# not in the same order.
estimate_parasitics -global_routing
report_eco "At global route"
repair_electrical
report_eco "After the slew repair at global route"
global_route -start_incremental
legalize_new
global_route -end_incremental

# Antennas on the global route
# The diodes are new cells, so the legalization moves them alone.
# A ratio margin of 30% left 24 nets to check_antennas after the lost
# database's route, since the detailed route does not follow the guides
# exactly: 50% here.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 50
global_route -start_incremental
legalize_new
global_route -end_incremental
estimate_parasitics -global_routing
report_eco "Guides, before the detailed route"
puts "ECO: [llength [rebuffer_chains]] chained rebuffer cells before the detailed route"

filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
source flow/supplies.tcl
write_db build/flow/${eco_name}_guides.odb

puts "detailed route: [clock format [clock seconds]]"
detailed_route -output_drc build/flow/reports/${eco_name}_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1
check_antennas -report_file build/flow/reports/${eco_name}_antennas.log
source flow/supplies.tcl
# The database is written before the extraction, which drops the router's
# patch wires: written after it, the final database of this round held 8
# patches where the route before the ECOs held 251,274, and 125,358 Metal2
# islands under the minimum area (runs/routing_check.rst).
write_db $eco_output

extract_corners ${eco_name}_after
read_corners ${eco_name}_after
report_eco "After the ECO"
