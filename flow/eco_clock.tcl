# Clock drivers over the fanout limit, after the second ECO step
# Sign-off holds every driver, clock buffers too, to the kit's fanout of 8.
# The first ECO step gives a clock-slew twin to a leaf driver whose pin is
# over 0.15 ns, on the same input net, so two twins on one net took
# clknet_3_3_0 of the channel store's gate to 10 loads on the run of commit
# a6b7130, and the tree left a leaf of the link clock's register tree with
# 13 loads. Each buffer that drives more than 8 loads on a clock net gets a
# twin on its input (split_clock_net), which takes the farther half of its
# loads. The twin adds a load to the input net, so the search runs again
# until no clock net is over the limit. Only the nets that change are
# routed.

source flow/libraries.tcl
read_db build/flow/5_5_fix.odb
source flow/parasitics.tcl
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/eco_edits.tcl
set ::block $block
set ::eco_name 5_5_clock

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

proc clock_drivers_over {limit} {
  set over {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > $limit} {
      if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        puts "ECO clock: [$net getName] has $loads loads and no buffer to split, left for sign-off"
        continue
      }
      lappend over $driver
    }
  }
  return $over
}

decap_out
set round 0
while {[llength [set over [clock_drivers_over 8]]]} {
  incr round
  if {$round > 6} {
    error "clock nets still over the fanout limit after 6 rounds: [lmap d $over {$d getName}]"
  }
  puts "ECO clock: round $round, [llength $over] drivers over 8 loads: [lmap d $over {$d getName}]"
  foreach driver $over {
    split_clock_net $driver _fan$round 2
  }
}
puts "ECO clock: [expr {$round ? $round : 0}] rounds, no clock net over 8 loads"

set moved [moved_cells]
legalize_new
restore_decap $moved
check_placement -verbose
source flow/supplies.tcl

set changed [changed_nets $before {}]
puts "ECO clock: [llength $changed] nets to route: [lmap net $changed {$net getName}]"
if {[llength $changed]} {
  route_changed $changed
}
check_antennas -report_file build/flow/reports/5_5_clock_antennas.log
source flow/supplies.tcl
write_db build/flow/5_5_clock.odb
