# Second ECO step on the ECO's route: the nets that its route left with
# markers, the antennas that its route made, and any driver that its
# extraction puts over a slew or capacitance limit, with the scan-mode hold
# buffers of flow/eco_hold.tcl
#
# A clock-slew twin whose input net carries a marker is taken out again,
# its loads going back to the driver that it was split from, and every net
# with a marker is routed again. The route's own antenna check finds the
# nets of the new wires over the ratio; one iteration of diodes repairs
# them. Setup is then repaired by sizing alone on the same extraction.

source flow/libraries.tcl
read_db build/flow/5_4_hold.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/eco_edits.tcl
set ::block $block
set ::eco_name 5_5_fix

# Net pins and cells before the edits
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

# Nets with markers in the ECO route's report
# The router writes no report for a route that ends clean, so a missing
# report stands only where the ECO's log ends on no violation.
set marked [dict create]
set path build/flow/reports/5_4_eco_drc.rpt
if {[file exists $path]} {
  set report [open $path]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} {
          dict set marked $name 1
        }
      }
    }
  }
  close $report
} else {
  set counts [regexp -all -inline {Number of violations = (\d+)} [exec cat $::env(LOG_DIR)/5_4_eco.log]]
  if {![llength $counts] || [lindex $counts end] != 0} {
    error "no $path, and the ECO's log does not end on a clean route"
  }
}
puts "ECO fix: [dict size $marked] nets with markers: [dict keys $marked]"

# Clock-slew twins on a marked net go
# The scan-mode hold step's nets (flow/eco_hold.tcl) are routed here too.
set rerouted [dict keys $marked]
set list [open build/flow/reports/5_4_hold.nets]
while {[gets $list name] >= 0} {
  if {[$block findNet $name] eq "NULL"} {
    error "hold step net $name is not in the database"
  }
  lappend rerouted $name
}
close $list
foreach name [dict keys $marked] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "marked net $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    set twin [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *_slew [$twin getName]]} {
      continue
    }
    set driver_name [string range [$twin getName] 0 end-5]
    set driver [$block findInst $driver_name]
    if {$driver eq "NULL"} {
      error "no driver $driver_name for the twin [$twin getName]"
    }
    set driver_net [[$driver findITerm X] getNet]
    set twin_net [[$twin findITerm X] getNet]
    set loads 0
    foreach load [$twin_net getITerms] {
      if {[$load getInst] ne $twin} {
        $load disconnect
        $load connect $driver_net
        incr loads
      }
    }
    puts "ECO fix: [$twin getName] out, its $loads loads back on $driver_name"
    lappend rerouted [$driver_net getName]
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $twin_net
  }
}

# Diodes for the route's antennas
decap_out
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
}
# Extracted parasitics of the ECO's route (flow/extract.tcl)
read_corners 5_4_eco
report_eco "ECO route, extracted"

# Chained rebuffer cells that the ECO left (flow/eco_procs.tcl, remove_chains:
# an ECO before the leaf-name match left 542), and the fanout that their
# removal can leave
remove_chains "ECO fix"
repair_electrical
read_corners 5_4_eco
report_eco "After the chains"

# Drivers over a slew or capacitance limit
lappend rerouted {*}[buffer_violators build/flow/reports/5_5_fix.violators.rpt eco_fix]
# The edits upset the parasitics that were read (EST-0104)
read_corners 5_4_eco
report_eco "After the buffers"

# Setup by sizing, with the ECO's margin
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin 0.05
report_eco "After the sizing"

set moved [moved_cells]
legalize_new
restore_decap $moved
check_placement -verbose
source flow/supplies.tcl

# Route of the changed and marked nets
set changed [changed_nets $before $rerouted]
puts "ECO fix: [llength $changed] nets to route: [lmap net $changed {$net getName}]"
route_changed $changed
check_antennas -report_file build/flow/reports/5_5_fix_antennas.log
source flow/supplies.tcl
write_db build/flow/5_5_fix.odb
