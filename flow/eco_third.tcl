# Third ECO step on the second step's route: clock-slew twins back at the
# centre of their loads, diodes, sizing and the nets with router markers
#
# Twins at their driver
# An earlier ECO placed each clock-slew twin whose loads lay within 40 um of
# a macro at its driver, to keep its net out of the macro's channel, where a
# route had shorted against the macro's Metal4 supply pins; the cause of
# those shorts was the guide-less new net (flow/eco_edits.tcl,
# route_changed), and the ECO now leaves each twin at the centre of its
# loads. At its driver such a twin drove its loads over the driver's whole
# span: on the K = 2 ECO database one sat 465 um from a load, whose clock
# pin read 152 ps at the typical corner against 150. A twin more than
# 100 um from the centre of its loads goes to that centre here, and its
# nets are routed again with guides; on an ECO database of the current flow
# none is that far.
#
# Diodes, sizing and markers
# Diodes go in first: repair_antennas after a global route in the same
# session crashed (SIGSEGV in GlobalRouter::addDirtyNet, 22 December), so
# this step makes one round of diodes, on the second step's routed wires,
# before anything else. A net that changed only by a diode keeps its wire
# and its guides, and the router joins the diode, as the stock flow's
# detailed route stage does. Setup is then sized once more on the second
# step's extraction: sign-off read one endpoint at -0.031 ns on that route
# (func and bist, slow corner), with electrical clean. The nets that the
# second step's route left with markers are routed again, and one detailed
# route serves all of it. Antennas that remain are reported, not repaired,
# since a further round would need a session of its own.

source flow/libraries.tcl
read_db build/flow/5_5_fix.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/eco_edits.tcl
set ::block $block
set ::eco_name 5_6_third
set units [$block getDbUnitsPerMicron]

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set ::masters [dict create]
foreach inst [$block getInsts] {
  dict set ::masters [$inst getName] [[$inst getMaster] getName]
}

decap_out
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
}

# Twins away from their loads
foreach twin [$block getInsts] {
  if {![string match *_slew [$twin getName]] || ![string match sg13g2_buf* [[$twin getMaster] getName]]} {
    continue
  }
  set output [$twin findITerm X]
  set x 0
  set y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set xy [$iterm getAvgXY]
      incr x [lindex $xy 1]
      incr y [lindex $xy 2]
      incr loads
    }
  }
  if {!$loads} {
    error "clock-slew twin [$twin getName] has no load"
  }
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  set xy [$output getAvgXY]
  set distance [expr {(abs([lindex $xy 1] - $x) + abs([lindex $xy 2] - $y)) / double($units)}]
  if {$distance <= 100} {
    continue
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  # out of the list of unchanged cells, so that legalize_new moves it
  dict unset ::masters [$twin getName]
  puts [format "ECO third: %s %.0f um from the centre of its %d loads, moved there" [$twin getName] $distance $loads]
}
# Setup by sizing on the second step's extraction, with the ECO's margin
read_corners 5_5_fix
report_eco "Second step's route, extracted"
# Sizing only: buffer removal is left out, since its move crashed OpenROAD
# (a segmentation fault in makeBufferedNetGroute from UnbufferMove) on the
# mended RTL's second-step database, and a removed buffer's net would need
# a route of its own
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal -setup_margin 0.05
report_eco "After the sizing"

set moved [moved_cells]
legalize_new
restore_decap $moved
check_placement -verbose
source flow/supplies.tcl

# Nets with markers in the second step's route report
# The router gave up on the last few (4 markers on the K = 2 build, on a
# core_clk trunk net beside a leaf net at the root mux, after 60 iterations
# on the same count), so their wires go and they are routed again with new
# guides. The router writes no report for a route that ends clean, so a
# missing report stands only where the step's log ends on no violation.
set marked {}
set path build/flow/reports/5_5_fix_drc.rpt
if {[file exists $path]} {
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS} && $name ni $marked} {
          lappend marked $name
        }
      }
    }
  }
  close $report
} else {
  set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $::env(LOG_DIR)/5_5_fix.log]]
  if {![llength $counts] || [lindex $counts end] != 0} {
    error "no $path, and the second step's log does not end on a clean route"
  }
}
puts "ECO third: [llength $marked] nets with markers: $marked"
foreach name $marked {
  if {[$block findNet $name] eq "NULL"} {
    error "marked net $name is not in the database"
  }
}
set changed [changed_nets $before $marked]

# A net whose pins differ only by a diode keeps its wire
set rerouted {}
set diode_only 0
foreach net $changed {
  set name [$net getName]
  if {[dict exists $before $name] && $name ni $marked} {
    set now {}
    foreach pin [net_signature $net] {
      if {![string match */sg13g2_antennanp/* $pin]} {
        lappend now $pin
      }
    }
    if {$now eq [dict get $before $name]} {
      incr diode_only
      continue
    }
  }
  lappend rerouted $net
}
puts "ECO third: $diode_only nets changed only by a diode keep their wires; [llength $rerouted] nets to route: [lmap net $rerouted {$net getName}]"
if {[llength $rerouted]} {
  route_changed $rerouted
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc build/flow/reports/5_6_third_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1
}
check_antennas -report_file build/flow/reports/5_6_third_antennas.log
source flow/supplies.tcl
write_db build/flow/5_6_third.odb
