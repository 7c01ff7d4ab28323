# Spare cell groups
# Groups of gates and a flop sit on a regular grid over the logic area, with
# their inputs tied low (the flop's reset high) and their outputs open, for
# metal-only fixes. The pitch is the widest that gives 2% of the logic
# instances, and never over 200 um, so that no cell is farther than the
# 250 um of the specification from a group.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_cells {
  sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2
  sg13g2_inv_4 sg13g2_inv_4 sg13g2_buf_4 sg13g2_a21oi_2
  sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1 sg13g2_dfrbp_1
}

# Logic instances
# Tie cells are left out of the count.
set logic_count 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match sg13g2_tie* [$master getName]]} {
    incr logic_count
  }
}
set spare_target [expr {int(ceil(0.02 * $logic_count))}]

# Grid points clear of the macros and their halo
set core [$spare_block getCoreArea]
set macro_boxes {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {30 * $spare_dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_clear {x y core macro_boxes} {
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# A grid point on a macro moves to the nearest clear spot within half a
# pitch, so that the row ends beside the macros keep a group of their own.
proc spare_grid {pitch core macro_boxes dbu} {
  set points {}
  set step [expr {int($pitch * $dbu)}]
  set search [expr {int(10 * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]
  set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $step) / 2}]
  set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $step) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x_start + $column * $step}]
      set y [expr {$y_start + $row * $step}]
      if {[spare_clear $x $y $core $macro_boxes]} {
        lappend points [list $column $row $x $y]
        continue
      }
      set best {}
      set best_distance [expr {$step}]
      for {set dx [expr {-$step / 2}]} {$dx <= $step / 2} {incr dx $search} {
        for {set dy [expr {-$step / 2}]} {$dy <= $step / 2} {incr dy $search} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$distance < $best_distance && [spare_clear [expr {$x + $dx}] [expr {$y + $dy}] $core $macro_boxes]} {
            set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
            set best_distance $distance
          }
        }
      }
      if {[llength $best]} {
        lappend points [list $column $row {*}$best]
      }
    }
  }
  return $points
}

set spare_pitch 200
while {[llength [spare_grid $spare_pitch $core $macro_boxes $spare_dbu]] * [llength $spare_cells] < $spare_target} {
  incr spare_pitch -1
}
set spare_points [spare_grid $spare_pitch $core $macro_boxes $spare_dbu]
puts [format "Spare groups: %d at a pitch of %d um, %d cells for %d logic instances" \
  [llength $spare_points] $spare_pitch [expr {[llength $spare_points] * [llength $spare_cells]}] $logic_count]

# Groups
# Each tie cell drives at most eight inputs, the kit's fanout limit.
set fixed_insts {}
foreach point $spare_points {
  lassign $point column row x y
  set group "spare_${column}_${row}"
  set cursor $x
  set low_pins {}
  set high_pins {}
  set index 0
  foreach cell $spare_cells {
    set master [$spare_db findMaster $cell]
    set inst [odb::dbInst_create $spare_block $master "${group}_${index}"]
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "RESET_B"} {
        lappend high_pins [list $inst [$mterm getName]]
      } else {
        lappend low_pins [list $inst [$mterm getName]]
      }
    }
    if {![string match sg13g2_df* $cell]} {
      lappend fixed_insts $inst
    }
    incr index
  }

  # Ties
  set tie_index 0
  foreach {kind pins} [list lo $low_pins hi $high_pins] {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set master [$spare_db findMaster [expr {$kind eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]]
      set tie [odb::dbInst_create $spare_block $master "${group}_tie${tie_index}"]
      $tie setLocation $cursor $y
      $tie setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      set net [odb::dbNet_create $spare_block "${group}_tie${tie_index}"]
      [$tie findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
      lappend fixed_insts $tie
      foreach pin [lrange $pins $first [expr {$first + 7}]] {
        lassign $pin inst name
        [$inst findITerm $name] connect $net
      }
      incr tie_index
    }
  }
}

# Supplies first, since global_connect skips cells that are not to be touched.
# Spare flops stay free, because a fixed flop stops the tree builder.
global_connect
foreach inst $fixed_insts {
  $inst setDoNotTouch 1
}
