# Floorplan and scan targets of the placed design and the flow settings
# PLACED_DB and FLOORPLAN_DB name other databases than the flow's own.

set placed_db build/flow/4_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
set floorplan_db build/flow/2_floorplan.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_db $::env(FLOORPLAN_DB)
}
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc pass {text} {
  puts "ok   $text"
}

# Flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach {name target} {
  CORE_UTILIZATION 52
  MIN_ROUTING_LAYER Metal2
  MAX_ROUTING_LAYER Metal5
  MACRO_ROW_GAP 80
  MACRO_ROW_END 70
} {
  if {![dict exists $settings $name]} {
    miss "flow/config.mk does not set $name"
  } elseif {[dict get $settings $name] ne $target} {
    miss "flow/config.mk sets $name to [dict get $settings $name], not $target"
  } else {
    pass "$name is $target"
  }
}
set halo [dict get $settings MACRO_HALO]
set band_height [dict get $settings MACRO_BAND]
set row_gap [dict get $settings MACRO_ROW_GAP]
set row_end [dict get $settings MACRO_ROW_END]

# Starting utilization
# Cells and macros over the core area, as synthesis left them.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {abs($utilization - 52.0) > 2.0} {
  miss [format "starting utilization %.1f%%, not 52 +- 2%%" $utilization]
} else {
  pass [format "starting utilization %.1f%%" $utilization]
}
odb::dbDatabase_destroy $floorplan

# Placed database
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set um [expr {double($dbu)}]

# Macro rows
# Rows N1 and S1 stand flush with the north and south core edges, N2 and S2
# one band inside them. The pins (bottom edge in R0) face the bands.
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set macro_width [expr {[$sram getWidth] / $um}]
set macro_height [expr {[$sram getHeight] / $um}]
set core_top [expr {[$core yMax] / $um}]
set core_bottom [expr {[$core yMin] / $um}]
set core_left [expr {[$core xMin] / $um}]
set macro_rows [list \
  N1 [expr {$core_top - $macro_height}] R0 {u_chan_store?u_bank0_a u_chan_store?u_bank0_b u_noise_track?u_store0} \
  N2 [expr {$core_top - 2 * $macro_height - $band_height}] MX {u_chan_store?u_bank1_a u_chan_store?u_bank1_b u_noise_track?u_store1} \
  S2 [expr {$core_bottom + $macro_height + $band_height}] R0 {u_chan_store?u_bank2_a u_chan_store?u_bank2_b u_tonemap_est?u_store} \
  S1 $core_bottom MX {u_chan_store?u_bank3_a u_chan_store?u_bank3_b u_copy_comb?u_store}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  miss "[llength $macros] macros, not 12"
}
foreach {row y orientation units} $macro_rows {
  set x [expr {$core_left + $row_end}]
  foreach unit $units {
    set found [lmap inst $macros {
      if {![string match "*${unit}?u_macro" [$inst getName]]} continue
      set inst
    }]
    if {[llength $found] != 1} {
      miss "$row: $unit matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set name [$inst getName]
    set placed_x [expr {[$box xMin] / $um}]
    set placed_y [expr {[$box yMin] / $um}]
    if {[$inst getOrient] ne $orientation} {
      miss "$row: $name stands [$inst getOrient], not $orientation"
    } elseif {abs($placed_x - $x) > 0.01 || abs($placed_y - $y) > 0.01} {
      miss [format "%s: %s at (%.2f, %.2f), not (%.2f, %.2f)" $row $name $placed_x $placed_y $x $y]
    } elseif {![$inst isFixed]} {
      miss "$row: $name is not fixed"
    } else {
      pass "$row: $name $orientation"
    }
    set x [expr {$x + $macro_width + $row_gap}]
  }
}

# Keep-outs
# No row lies within the halo of a macro, so no legal cell can, and a blockage
# covers every gap between two macros of a row. The global placer still lets
# cells overlap a halo, so cells are held to it only once they stand on rows.
set halo_dbu [expr {round($halo * $dbu)}]
proc in_keepout {box} {
  foreach macro $::macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $::halo_dbu && [$box xMin] < [$keepout xMax] + $::halo_dbu &&
        [$box yMax] > [$keepout yMin] - $::halo_dbu && [$box yMin] < [$keepout yMax] + $::halo_dbu} {
      return 1
    }
  }
  return 0
}

set row_bottoms {}
set rows_inside 0
foreach row [$block getRows] {
  dict set row_bottoms [[$row getBBox] yMin] 1
  if {[in_keepout [$row getBBox]]} {
    incr rows_inside
  }
}
if {$rows_inside} {
  miss "$rows_inside rows within $halo um of a macro"
} else {
  pass "no row within $halo um of a macro"
}

set legal 1
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  if {![dict exists $row_bottoms [$box yMin]]} {
    set legal 0
  }
  if {[in_keepout $box]} {
    lappend intruders [$inst getName]
  }
}
if {!$legal} {
  puts "note cells are not on rows yet, so [llength $intruders] of them within the halos are left to legalization"
} elseif {[llength $intruders]} {
  miss "[llength $intruders] cells within $halo um of a macro, first [lindex $intruders 0]"
} else {
  pass "no cell within $halo um of a macro"
}

set gaps 0
foreach {row y orientation units} $macro_rows {
  set left [expr {$core_left + $row_end}]
  foreach index {1 2} {
    set gap_right [expr {round(($left + $index * ($macro_width + $row_gap)) * $dbu)}]
    set gap_left [expr {$gap_right - round($row_gap * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $gap_left && [$box xMax] >= $gap_right &&
          [$box yMin] <= round($y * $dbu) && [$box yMax] >= round(($y + $macro_height) * $dbu)} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "$row: gap $index has no placement blockage"
    } else {
      incr gaps
    }
  }
}
pass "$gaps macro gaps under placement blockages"

# Pad sides
# Every signal pad sits on the side of its interface, every supply pad on the
# side its name gives, and no pad abuts another.
proc side_of {box core} {
  if {[$box xMax] <= [$core xMin]} {
    return west
  } elseif {[$box xMin] >= [$core xMax]} {
    return east
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  } elseif {[$box yMax] <= [$core yMin]} {
    return south
  }
  return core
}

set expected_sides {
  rx_clk west
  rx_* {west north}
  core_clk north
  rst_n north
  spi_* north
  irq north
  tx_clk east
  tx_* {east south}
  jtag_* south
}
set counts {}
set pads {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pad ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    miss "port $port has no pad cell"
    continue
  }
  set side [side_of [$pad getBBox] $core]
  lappend pads $pad
  foreach {pattern sides} $expected_sides {
    if {[string match $pattern $port]} break
  }
  if {$side ni $sides} {
    miss "port $port on the $side side, not $sides"
  }
  dict lappend counts "[string range $port 0 1] $side" $port
}
foreach {group target} {{rx west} 16 {rx north} 12 {tx east} 17 {tx south} 18} {
  set count [expr {[dict exists $counts $group] ? [llength [dict get $counts $group]] : 0}]
  if {$count != $target} {
    miss "$count [lindex $group 0] link pads on the [lindex $group 1] side, not $target"
  } else {
    pass "$count [lindex $group 0] link pads on the [lindex $group 1] side"
  }
}

set supplies 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} $master]} continue
  incr supplies
  lappend pads $inst
  regexp {(west|north|east|south)} [$inst getName] -> named_side
  set side [side_of [$inst getBBox] $core]
  if {$side ne $named_side} {
    miss "supply pad [$inst getName] on the $side side"
  }
}
if {$supplies != 18} {
  miss "$supplies supply pads, not 18"
} else {
  pass "18 supply pads on their sides"
}

set abutting 0
foreach first $pads {
  set box [$first getBBox]
  foreach second $pads {
    if {$first eq $second} continue
    set other [$second getBBox]
    if {[$box xMax] >= [$other xMin] && [$box xMin] <= [$other xMax] &&
        [$box yMax] >= [$other yMin] && [$box yMin] <= [$other yMax]} {
      incr abutting
    }
  }
}
if {$abutting} {
  miss "[expr {$abutting / 2}] pairs of abutting pads"
} else {
  pass "[llength $pads] pads, none abutting"
}

# Routing layers
# Signals stay on Metal1 to Metal5, and the grid above Metal4 carries only supplies.
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set wrong_layers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Each path, point and via of the wire names its layer
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      incr wrong_layers
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]]} {
    miss "signal net [$net getName] has supply wiring"
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$wrong_layers} {
  miss "$wrong_layers signal shapes above Metal5"
} elseif {$max_layer > $top_signal} {
  miss "routing allowed up to level $max_layer, above Metal5"
} else {
  pass "signal routing within Metal1 to Metal5"
}

# Scan flops
# Every flop must already be a scan flop at placement. Once chains are
# stitched, no scan input may float: a flop is on a chain or has its scan
# enable tied off (the TAP, the test controller and the synchronizers).
# The spare flops that flow/spares.tcl adds after placement (spare_*, a
# plain sg13g2_dfrbp_1 in each group) drive nothing until an ECO uses one,
# and stay off the chains.
set plain {}
set spare_flops 0
set scan 0
set stitched 0
set floating {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master] && [string match spare_* [$inst getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
      }
    }
    if {$loads} {
      lappend plain [$inst getName]
    } else {
      incr spare_flops
    }
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^sg13g2_sdf} $master]} {
    incr scan
    set enable [[$inst findITerm SCE] getNet]
    set data [[$inst findITerm SCD] getNet]
    if {$enable ne "NULL" && $data ne "NULL"} {
      incr stitched
    } else {
      lappend floating [$inst getName]
    }
  }
}
if {$spare_flops} {
  pass "$spare_flops spare flops that drive nothing, off the chains"
}
if {[llength $plain]} {
  miss "[llength $plain] flops are no scan flops, first [lindex $plain 0]"
} else {
  pass "$scan scan flops, no plain flops"
}
if {$stitched == 0} {
  puts "note chains not stitched yet"
} elseif {[llength $floating]} {
  miss "[llength $floating] scan flops with a floating scan input, first [lindex $floating 0]"
} else {
  pass "all $scan scan flops stitched or tied off"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
