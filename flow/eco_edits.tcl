# Edits and route of the ECO steps on a routed database (flow/eco.tcl,
# flow/eco_fix.tcl)

# Decap out and back
# Legalization cannot move decap, so it goes out before the repair. After
# the legalization each cell comes back where the route saw it, unless a new
# or moved cell now covers its site. Placing it afresh would fill sites that
# the route had left empty, next to pins whose Metal1 via pads reach into
# them (298 Metal1 spacing markers on an earlier ECO route).
proc decap_out {} {
  set ::decap_cells {}
  foreach inst [$::block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      lappend ::decap_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "ECO: [llength $::decap_cells] decap cells out"
}

proc restore_decap {moved} {
  set taken [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set dropped 0
  foreach cell $::decap_cells {
    lassign $cell name master x y orient
    set master [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$master getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {$x < [lindex $span 1] && $x_max > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {!$clear} {
      incr dropped
      continue
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "ECO: $restored decap cells back in place, $dropped left out under new or moved cells"
}

# Cells whose master or placement changed since the start
proc moved_cells {} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::masters $name]
        || [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    }
  }
  return $moved
}

# A buffer at each driver over a slew or capacitance limit
# The ECO's repair_design judges a net that it has not changed by the
# placement estimate, which saw a fifth of the routed capacitance on the
# two-pin nets of some sg13g2_a22oi_1 drivers. Here the violators come from
# the timing graph with the extraction read, and each driver gets a
# sg13g2_buf_8 at its output pin that takes the net's loads. Pad pins face
# the board and are held to their tables' range at sign-off, so they are
# left, and so are clock nets, which the twins serve. A net of more than eight loads
# needs a tree, not one buffer, and is only reported.
proc buffer_violators {file prefix} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set section ""
  set drivers [dict create]
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    if {$section eq "" || [string match u_pad_* $name]} {
      continue
    }
    set iterm [$::block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
      error "violator $name is not a pin of the database"
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "ECO: $name is on a clock net, left"
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] $other
      }
    }
  }
  close $report
  puts "ECO: [dict size $drivers] drivers over a slew or capacitance limit: [dict keys $drivers]"
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  set nets {}
  dict for {name output} $drivers {
    set net [$output getNet]
    if {[llength [$net getBTerms]]} {
      error "net [$net getName] of $name drives a port"
    }
    if {[llength [$net getITerms]] > 9} {
      puts "ECO: [$net getName] of $name has [expr {[llength [$net getITerms]] - 1}] loads, left for a tree"
      continue
    }
    set buffer [odb::dbInst_create $::block $buffer_master ${prefix}_buffer_$count]
    set buffered [odb::dbNet_create $::block ${prefix}_net_$count]
    foreach load [$net getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    # At the driver's pin: a macro's origin is its lower-left corner, and a
    # buffer placed there left a copy store output with 88 fF of wire to it
    lassign [$output getAvgXY] found pin_x pin_y
    if {!$found} {
      error "driver pin $name has no shape"
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend nets [$net getName]
    incr count
  }
  return $nets
}

# Nets whose pins, cells or placement changed, and those named
proc changed_nets {before named} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]
        || [lsearch -exact $named $name] >= 0} {
      lappend changed $net
    }
  }
  return $changed
}

# Route of the changed nets
# Their wires go and the global router gives them new guides. The database
# was written before any extraction, so the other nets keep their patches
# and the router reads them back as it drew them. A route that stops on
# DRT-0206 (a net that it left in pieces) names the net in its log: that
# net's wire goes too, and the route runs once more.
#
# The guides come from a global route of the changed nets alone
# (grt::add_net_to_route), which writes them into the database, where the
# detailed router reads them. The incremental global route that served
# before (global_route -start_incremental and -end_incremental in this
# session) takes only edits made after its start, and the edits come
# first: it left every net that the ECO created without a guide. A trial on
# the K = 2 route showed it: two noise_track buffer nets, whose driver and
# load lie on either side of a macro, had no guide after it, and the ECO's
# detailed route drew them over the macro with 52 Metal5 shorts against its
# supply straps; routed alone, the same nets were guided round the macro's
# end. A changed net of two pins or more without a guide now stops the stage.

# Guides of the changed nets that lie over a macro on Metal4 or Metal5,
# more than a gcell in from its edge (reported)
proc guides_over_macros {changed} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set over 0
  set gcell [expr {8 * [$::block getDbUnitsPerMicron]}]
  foreach net $changed {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {Metal4 Metal5}} {
        continue
      }
      set g [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$g xMax] > $x0 + $gcell && [$g xMin] < $x1 - $gcell && [$g yMax] > $y0 + $gcell && [$g yMin] < $y1 - $gcell} {
          incr over
          puts "ECO: guide of [$net getName] over a macro on [[$guide getLayer] getName]"
          break
        }
      }
    }
  }
  puts "ECO: $over guides of changed nets over a macro"
}

# Every changed net with two pins or more has a guide
proc check_guides {changed} {
  set missing {}
  foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] changed nets have no guide after the global route: [lrange $missing 0 19]"
  }
  puts "ECO: every changed net has its guides"
}

proc route_changed {changed} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set log $::env(LOG_DIR)/$::eco_name.log
  for {set attempt 1} {1} {incr attempt} {
    puts "ECO: route attempt $attempt, [llength $changed] nets"
    foreach net $changed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      grt::add_net_to_route $net
    }
    global_route
    check_guides $changed
    guides_over_macros $changed
    puts "detailed route: [clock format [clock seconds]]"
    if {![catch {detailed_route -output_drc build/flow/reports/$::eco_name\_drc.rpt \
        -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1} message]} {
      return
    }
    if {$attempt > 1 || ![string match *DRT-0206* $message]} {
      error $message
    }
    set broken {}
    set file [open $log]
    while {[gets $file line] >= 0} {
      if {[regexp {checkConnectivity break, net (\S+)} $line -> name]
          || [regexp {^Error: (\S+) \d+ pin not visited} $line -> name]} {
        lappend broken $name
      }
    }
    close $file
    set broken [lsort -unique $broken]
    if {![llength $broken]} {
      error "DRT-0206 with no net named in $log: $message"
    }
    puts "ECO: the route left [llength $broken] nets in pieces: $broken"
    foreach name $broken {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of the DRT-0206 report is not in the database"
      }
      if {[lsearch -exact $changed $net] < 0} {
        lappend changed $net
      }
    }
  }
}
