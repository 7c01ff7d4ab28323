# core_clk insertion from its pad at the slow corner, with propagated clocks
# Run through the flow's run target, which sets the kit and Liberty variables.
# CHECK_LAYOUT_DATABASE names another database than the final one, and
# CHECK_LAYOUT_SPEF a parasitics file to read instead of our own.

set database build/flow/6_final.odb
if {[info exists ::env(CHECK_LAYOUT_DATABASE)]} {
  set database $::env(CHECK_LAYOUT_DATABASE)
}
if {![file exists $database]} {
  error "no database $database"
}
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc pass {text} {
  puts "PASS $text"
}

source flow/libraries.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set block [ord::get_db_block]

if {![get_property [get_clocks core_clk] is_propagated]} {
  error "core_clk is not propagated after func.sdc with the clock tree built"
}

# Parasitics
# A routed database is extracted with the kit's rules, and the timer reads
# them back from SPEF, since it does not see the extraction itself. A placed
# database gets the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_LAYOUT_SPEF)] && $::env(CHECK_LAYOUT_SPEF) ne ""} {
  read_spef $::env(CHECK_LAYOUT_SPEF)
  set parasitics "parasitics from [file tail $::env(CHECK_LAYOUT_SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/check_insertion.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Sinks
# The clock pins of the registers and SRAMs that core_clk reaches in func. The
# root and store clock gates are part of the tree, not sinks.
set sinks {}
set registers 0
set memories 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sg13g2_*lgcp_* $cell]} {
    continue
  }
  lappend sinks $pin
  if {[string match RM_IHPSG13_* $cell]} {
    incr memories
  } else {
    incr registers
  }
}
if {$registers == 0} {
  error "core_clk reaches no register"
}

# Clock tree
# Before clock tree synthesis a root gate drives thousands of registers on one
# net. After it no leaf net has more than a few tens of sinks, since the kit's
# Liberty limits fanout to 8, so a net of more than 64 sinks means that no
# tree was built, and the insertion figure is not taken as a pass.
set fanouts {}
foreach pin $sinks {
  dict incr fanouts [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest 0
dict for {net count} $fanouts {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
set tree_built [expr {$widest <= 64}]
set figure "core_clk tree: widest net $widest_net drives $widest of $registers register and $memories SRAM clock pins"
if {!$tree_built} {
  miss "$figure, so no clock tree is built"
} elseif {$memories != 12} {
  miss "$figure, not all 12 SRAMs"
} else {
  pass $figure
}

# Insertion
# The latest arrival of core_clk's rising edge at each sink in the slow
# scene, from the port through the pad cell, the root mux and the gates. It
# carries the 5% late derate of the SDC. Minimum and spread come from the same
# late arrivals, so the spread is the tree's own and has no derate in it.
proc slow_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\d+ (\S+) \S+ (\S+) (\S) \(clock (\w+)\)} [$path tag] -> scene clock edge kind]} {
          continue
        }
        if {$scene ne "slow" || $clock ne "core_clk" || $edge ne "^"} {
          continue
        }
        if {$kind ne "prop"} {
          error "core_clk is $kind at [get_full_name $pin]"
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      $iterator finish
    }
  }
  if {$latest eq ""} {
    error "no slow core_clk arrival at [get_full_name $pin]"
  }
  return $latest
}

sta::find_timing
set latest -inf
set earliest inf
foreach pin $sinks {
  set arrival [slow_arrival $pin]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
set figure [format "core_clk insertion: max %.3f ns at %s, min %.3f ns at %s, spread %.3f ns, slow corner, %s, at most 3.5 ns" \
  $latest $latest_pin $earliest $earliest_pin [expr {$latest - $earliest}] $parasitics]
if {!$tree_built} {
  miss "$figure, no clock tree"
} elseif {$latest > 3.5} {
  miss $figure
} else {
  pass $figure
}

if {$misses} {
  puts "check_insertion: $misses misses"
  exit 1
}
puts "check_insertion: all targets met"
