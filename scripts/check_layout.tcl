# Decap, spare-cell and utilization targets of the finished layout
# CHECK_LAYOUT_DATABASE names another database than the final one.

set database build/flow/6_final.odb
if {[info exists ::env(CHECK_LAYOUT_DATABASE)]} {
  set database $::env(CHECK_LAYOUT_DATABASE)
}
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

proc pass {text} {
  puts "PASS $text"
}

proc square_um {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($::um * $::um)}
}

# Cells by kind
# Logic is every standard cell of the netlist, clock-tree and repair buffers
# included. Decap, fill, antenna diodes and tie cells are left out, since they
# carry no logic, and so are the spare groups. The tie cells of a group are
# not counted as spares either.
set decap_area 0.0
set used_area 0.0
set macro_area 0.0
set unplaced {}
set logic {}
set spare_count 0
set spare_groups {}
set floating_inputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [square_um [$inst getBBox]]}]
    continue
  }
  if {![$master isCore]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  if {[string match sg13g2_fill_* $cell]} {
    continue
  }
  if {[string match sg13g2_decap_* $cell]} {
    set decap_area [expr {$decap_area + [square_um $box]}]
    continue
  }
  set used_area [expr {$used_area + [square_um $box]}]
  if {[string match spare_* $name]} {
    # A group is every spare cell whose name differs only in its last field
    # (spare_<column>_<row>_<index>).
    dict lappend spare_groups [join [lrange [split $name _] 0 end-1] _] $box
    if {![string match sg13g2_tie* $cell]} {
      incr spare_count
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driven 0
      if {$net ne "NULL"} {
        set driven [expr {[$net getSigType] in {POWER GROUND}}]
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driven 1
          }
        }
      }
      if {!$driven} {
        lappend floating_inputs "$name/[[$iterm getMTerm] getName]"
      }
    }
    continue
  }
  if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_tie* $cell]} {
    continue
  }
  lappend logic [expr {([$box xMin] + [$box xMax]) / (2 * $um)}] \
    [expr {([$box yMin] + [$box yMax]) / (2 * $um)}] $name
}
if {[llength $unplaced]} {
  error "[llength $unplaced] standard cells are not placed, first [lindex $unplaced 0]"
}
set logic_count [expr {[llength $logic] / 3}]
if {$logic_count == 0} {
  error "$database holds no placed logic cells"
}

# Decap share
# Free row space is the area of every row less the cells that are neither
# decap nor fill. The floorplan cuts the rows around each macro and its halo,
# so no macro area is in them. The blockages over the macro gaps are soft:
# they keep only global placement out, and the legalizer and the decap
# placement use those rows, so they count as free. A hard blockage, where no
# cell may stand, is taken out of the rows it covers.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [square_um $box]}]
  set spans {}
  foreach blocked $hard_blockages {
    if {[$blocked yMax] > [$box yMin] && [$blocked yMin] < [$box yMax]} {
      set left [expr {max([$blocked xMin], [$box xMin])}]
      set right [expr {min([$blocked xMax], [$box xMax])}]
      if {$right > $left} {
        lappend spans [list $left $right]
      }
    }
  }
  set reach [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    set left [expr {max($left, $reach)}]
    if {$right > $left} {
      set row_area [expr {$row_area - ($right - $left) * double([$box yMax] - [$box yMin]) / ($um * $um)}]
      set reach $right
    }
  }
}
set free_area [expr {$row_area - $used_area}]
if {$free_area <= 0} {
  error [format "rows of %.0f um2 hold %.0f um2 of cells, so there is no free row space" $row_area $used_area]
}
set decap_share [expr {100.0 * $decap_area / $free_area}]
set figure [format "decap share %.1f%% of free row space (%.0f of %.0f um2), at least 50%%" \
  $decap_share $decap_area $free_area]
if {$decap_share < 50.0} {
  miss $figure
} else {
  pass $figure
}

# Spare count
# The target is about 2% of the logic instances, read here as 1.5 to 2.5%.
set spare_share [expr {100.0 * $spare_count / $logic_count}]
set group_sizes [lsort -integer [lmap {group boxes} $spare_groups {llength $boxes}]]
set figure [format "spare cells: %d in %d groups, %.2f%% of %d logic instances, 1.5 to 2.5%%" \
  $spare_count [dict size $spare_groups] $spare_share $logic_count]
if {$spare_share < 1.5 || $spare_share > 2.5} {
  miss $figure
} else {
  pass $figure
}

if {[dict size $spare_groups] == 0} {
  miss "spare inputs: no spare groups"
} elseif {[llength $floating_inputs]} {
  miss "spare inputs: [llength $floating_inputs] float, first [lindex $floating_inputs 0]"
} else {
  set sizes [lindex $group_sizes 0]
  if {[lindex $group_sizes end] != $sizes} {
    append sizes " to [lindex $group_sizes end]"
  }
  pass "spare inputs: all tied, groups of $sizes cells with their ties"
}

# Spare distance
# Distance is Manhattan, from the centre of each logic cell to the centre of
# the nearest group's outline, since an ECO wire runs on a grid of layers.
# Cells are taken row by row and the last cell's nearest group is tried
# first: a cell that has a group within the worst distance so far cannot
# raise it, which spares most of the full searches.
set centres {}
dict for {group boxes} $spare_groups {
  set left inf
  set bottom inf
  set right -inf
  set top -inf
  foreach box $boxes {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  lappend centres [expr {($left + $right) / (2 * $um)}] [expr {($bottom + $top) / (2 * $um)}] $group
}

proc worst_distance {cells centres} {
  set worst 0.0
  set worst_cell ""
  set worst_group ""
  set last_x [lindex $centres 0]
  set last_y [lindex $centres 1]
  set last_group [lindex $centres 2]
  foreach {x y cell} $cells {
    if {abs($x - $last_x) + abs($y - $last_y) <= $worst} {
      continue
    }
    set best inf
    foreach {group_x group_y group} $centres {
      set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
      if {$distance < $best} {
        set best $distance
        set last_x $group_x
        set last_y $group_y
        set last_group $group
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $cell
      set worst_group $last_group
    }
  }
  return [list $worst $worst_cell $worst_group]
}

if {[llength $centres] == 0} {
  miss "spare distance: no spare groups, so no cell has one within 250 um"
} else {
  set rows [lsort -real -stride 3 -index 0 $logic]
  set rows [lsort -real -stride 3 -index 1 $rows]
  lassign [worst_distance $rows $centres] worst worst_cell worst_group
  set figure [format "spare distance: worst %.1f um (%s to %s), at most 250 um" $worst $worst_cell $worst_group]
  if {$worst > 250.0} {
    miss $figure
  } else {
    pass $figure
  }
}

# Utilization
# Standard cells without decap and fill, and the macros, over the core area.
# The specification sets 52% only as the starting utilization, which
# check_floorplan holds to 52 +- 2% on the floorplan. Clock trees, repair,
# spare and hold cells only add area after that, so here the figure may grow
# without limit but must not fall below the starting band, which would mean
# a core sized for a larger netlist or cells lost on the way.
set core [$block getCoreArea]
set utilization [expr {100.0 * ($used_area + $macro_area) / [square_um $core]}]
set figure [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), at least 50%%" \
  $utilization $used_area $macro_area [square_um $core]]
if {$utilization < 50.0} {
  miss $figure
} else {
  pass $figure
}

if {$misses} {
  puts "check_layout: $misses misses"
  exit 1
}
puts "check_layout: all targets met"
