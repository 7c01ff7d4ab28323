# Procedures of the repair stages (clock tree, global route and ECO)
#
# Extracted parasitics: setRC.tcl gives the cuts 2 ohm, a tenth of the
# technology LEF's values, so the LEF's cut resistances are set again before
# extraction. The rule file is nominal, and sign-off derives its slow and
# fast corners from it with the capacitance scaled by 1.12 and 0.88, so the
# same scaling goes into each corner's SPEF.
set ::cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
proc extract_corners {name} {
  foreach {layer ohms} $::cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/flow/reports/$name.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef build/flow/reports/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" build/flow/reports/$name.spef > $spef
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
      error "no capacitance unit scaled in $spef"
    }
  }
}
proc read_corners {name} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner build/flow/reports/${name}_$corner.spef
  }
}
proc report_eco {title} {
  puts "== $title: [clock format [clock seconds]]"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  set file build/flow/reports/$::eco_name.electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  puts "electrical violators: [llength [regexp -all -inline {VIOLATED} [exec cat $file]]] lines"
}

# Net pins and cells, to find the nets that an edit changed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

# A clock net over a limit gets a twin of its driver on the same input,
# named with the suffix, which takes the farther half of the loads and is
# placed at their centre. A driver with fewer than min_loads loads is left.
proc split_clock_net {driver suffix min_loads} {
  set output [$driver findITerm X]
  set origin [$output getAvgXY]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set xy [$iterm getAvgXY]
      set distance [expr {abs([lindex $xy 1] - [lindex $origin 1]) + abs([lindex $xy 2] - [lindex $origin 2])}]
      lappend loads [list $distance $iterm]
    }
  }
  if {[llength $loads] < $min_loads} {
    puts "ECO: [$driver getName] has [llength $loads] loads, not split"
    return
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set name [$driver getName]$suffix
  set twin [odb::dbInst_create $::block [$driver getMaster] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm X] connect $net
  set x 0
  set y 0
  foreach load $moved {
    set iterm [lindex $load 1]
    set xy [$iterm getAvgXY]
    incr x [lindex $xy 1]
    incr y [lindex $xy 2]
    $iterm disconnect
    $iterm connect $net
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  puts "ECO: [$driver getName] keeps [expr {[llength $loads] - [llength $moved]}] loads, $name takes [llength $moved]"
}

# Mode registers
# They are constants in func, and the repair passes over constant nets, yet
# sign-off judges their slew (test_mode reaches 74 pins from one flop).
proc mode_pins {} {
  return [get_pins {u_core/u_test/u_tap/test_mode*/Q u_core/u_test/u_tap/bist_mode*/Q
    u_core/u_test/u_core_sync/data_out*/Q u_core/u_test/u_tap/scan_en*/Q}]
}
proc repair_electrical {} {
  unset_case_analysis [mode_pins]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [mode_pins]
}

# Buffers that timing repair strings into chains (rebuffer* cells that
# drive or are driven by another): on an earlier build the worst setup path
# ran through two such chains of sg13g2_buf_1, 12 and 19 long.
# remove_buffers with an empty or unmatched list strips every buffer, the
# clock trees too, so the list is checked first.
# The leaf name is matched: under the kept hierarchy the repair names its
# cells u_core/u_cand_select/rebuffer64546 and the like, which a match on
# the name's start missed (0 chains found on the K = 2 ECO, whose worst
# setup path then ran through 16 in series; 542 such cells in all).
proc is_rebuffer {inst} {
  return [regexp {(^|/)rebuffer\d+$} [$inst getName]]
}
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set linked 0
    foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm X] getNet] getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && [is_rebuffer $other]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  return $names
}
# The clock-tree stage removes only runs of min_length or more rebuffer
# cells, each driving the next alone. On the current RTL's tree, removing
# every chained cell ended the stage at -0.53 ns, keeping them all at
# -0.33 ns and removing the runs of four or more at -0.25 ns
# (runs/closure_before_route.rst). The ECO stages keep the rule above.
proc rebuffer_chain_buffer {inst} {
  return [expr {[is_rebuffer $inst] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc rebuffer_runs {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![rebuffer_chain_buffer $inst]} {
      continue
    }
    # Start only at a chain's head: a cell not fed alone by another
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [rebuffer_chain_buffer [$driver getInst]]
        && [llength [$input_net getITerms]] == 2} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while 1 {
      set net [[$current findITerm X] getNet]
      if {[llength [$net getITerms]] != 2} {
        break
      }
      set next NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "NULL" || ![rebuffer_chain_buffer $next]} {
        break
      }
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
    }
  }
  return $names
}
proc remove_chains {title {min_length 0}} {
  if {$min_length > 0} {
    set names [rebuffer_runs $min_length]
  } else {
    set names [rebuffer_chains]
  }
  puts "$title: [llength $names] chained rebuffer cells (runs of $min_length or more, 0 for any)"
  if {[llength $names] == 0} {
    return
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    error "[llength $names] chained rebuffer cells, but get_cells matched [llength $cells]"
  }
  remove_buffers {*}$names
  puts "$title: [llength [rebuffer_chains]] chained rebuffer cells left after their removal"
}

# Setup and hold with margins
# Setup is repaired with buffering first. The chains that it strings go, and
# their paths are repaired again by sizing alone. A removal joins nets, which
# can put a driver over the fanout limit (9 of 8 on the K = 2 build), so the
# electrical repair runs again before the sizing. Hold is repaired in func;
# the test modes' hold is repaired after the tree, each mode in a session of
# its own (flow/hold.tcl).
proc repair_all {title margin hold_margin buffering} {
  puts "$title: setup repair: [clock format [clock seconds]]"
  if {$buffering} {
    repair_timing -setup -skip_pin_swap -setup_margin $margin
    remove_chains $title
    repair_electrical
  }
  repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $margin
  puts "$title: hold repair: [clock format [clock seconds]]"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}

# Only new and resized cells move: the others are locked while the
# placement is legalized, and released after. ::masters holds each cell's
# master from before the edits.
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name]
        && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "legalize: [llength $locked] cells locked, [expr {[llength [[ord::get_db_block] getInsts]] - [llength $locked]}] free"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
