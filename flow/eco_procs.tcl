# Procedures of the ECO rounds (flow/eco.tcl, flow/eco2.tcl)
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
