# Fourth ECO step on the third step's route: a buffer at each weak driver of
# a near-critical path, sizing, a wider wire on the latest clock branch, and
# the route of what changed
#
# On the third step's route one endpoint missed setup by 0.031 ns (func and
# bist, slow corner) on its extraction and at sign-off alike. Its path runs
# through a sg13g2_o21ai_1, the only size of that gate, which drives a
# 76 fF wire at 1.16 ns slew, so sizing could not mend it. Each output on a
# path with less than 0.15 ns of slack and more than 0.5 ns of slew, of a
# net with eight loads or fewer, gets a sg13g2_buf_4 beside it that takes
# the net's loads and drives the long wire. Sizing with 0.1 ns of margin
# follows.
#
# The database read is the third step's with its trunk wires joined
# (flow/wire_dots.py), since the router would read the open trunk nets as
# broken and route them again.

source flow/libraries.tcl
read_db build/flow/5_6_joined.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]
source flow/eco_procs.tcl
source flow/eco_edits.tcl
set ::block $block
set ::eco_name 5_7_last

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
read_corners 5_6_joined
report_eco "Third step's route, extracted"

# Weak drivers on near-critical paths
set drivers [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.15] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} {
      continue
    }
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    # STA's names hold register arrays' brackets unescaped, which findITerm
    # does not match
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "path pin $name is not in the database"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    if {[llength [$net getITerms]] > 9} {
      puts "ECO last: $name drives [expr {[llength [$net getITerms]] - 1}] loads, left"
      continue
    }
    dict set drivers $name $iterm
  }
}
puts "ECO last: [dict size $drivers] weak drivers: [dict keys $drivers]"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
dict for {name output} $drivers {
  set net [$output getNet]
  set buffer [odb::dbInst_create $block $buffer_master eco_last_buffer_$count]
  set buffered [odb::dbNet_create $block eco_last_net_$count]
  foreach load [$net getITerms] {
    if {$load ne $output} {
      $load disconnect
      $load connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[[$output getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "ECO last: eco_last_buffer_$count after $name"
  incr count
}

# Parasitics after the edits
# The extraction of a buffered net still holds the whole wire with the
# driver's pin, so the driver would see its old load. Those nets leave the
# SPEF copies that are read again, and take the placement estimate, as the
# new nets do.
# Names are compared without their escapes, which the SPEF and the
# database write differently for register arrays
set edited [lsort -unique [lmap {name output} $drivers {string map {\\ {}} [[$output getNet] getName]}]]
foreach corner {slow fast} {
  exec awk -v "nets=[join $edited { }]" {
    BEGIN { count = split(nets, list, " "); for (i = 1; i <= count; i++) wanted[list[i]] = 1 }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*D_NET/ { in_map = 0 }
    in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in wanted) dropped[$1] = 1 }
    /^\*D_NET / { skip = ($2 in dropped); if (skip) removed++ }
    skip && /^\*END/ { skip = 0; next }
    !skip { print }
    END { print "*REMOVED " removed + 0 > "/dev/stderr" }
  } build/flow/reports/5_6_joined_$corner.spef > build/flow/reports/5_7_edit_$corner.spef 2> build/flow/reports/5_7_edit_$corner.count
  set removed [lindex [exec cat build/flow/reports/5_7_edit_$corner.count] 1]
  if {$removed != [llength $edited]} {
    error "$removed of [llength $edited] edited nets left the $corner SPEF"
  }
}
read_corners 5_7_edit
report_eco "After the buffers"

# Sizing only: buffer removal is left out, since its move crashed OpenROAD
# (a segmentation fault in makeBufferedNetGroute from UnbufferMove) on the
# mended RTL's second-step database, and a removed buffer's net would need
# a route of its own
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal -setup_margin 0.1
report_eco "After the sizing"

# Latest core_clk branch
# The core_clk register with the latest slow arrival sits under a leaf
# buffer, and the branch net that feeds that leaf takes the trunk's
# double-width rule, which halves its resistance, and is routed again. On the
# release's tree this was the noise tracker's branch buffer, whose net drove
# 0.21 pF to five leaves and made insertion 3.503 ns against 3.5 ns. A twin of
# the buffer at its far leaves was tried first and made them 7 ps later,
# from the long wire that it put on the net above.
proc latest_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {^\d+ \S+ \S+ core_clk \^ } [$path tag]]} {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      $iterator finish
    }
  }
  return $latest
}

sta::find_timing
set latest_pin ""
set latest -inf
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [latest_arrival $pin]
  if {$arrival ne "" && $arrival > $latest} {
    set latest $arrival
    set latest_pin $pin
  }
}
if {$latest_pin eq ""} {
  error "no core_clk arrival at any register"
}
set widened {}
set leaf [[[sta::sta_to_db_pin $latest_pin] getNet] getFirstOutput]
set leaf_input [[$leaf getInst] findITerm A]
if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
  set branch_net [$leaf_input getNet]
  set branch [$branch_net getFirstOutput]
  if {$branch ne "NULL" && [string match clkbuf_* [[$branch getInst] getName]]} {
    $branch_net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    lappend widened [$branch_net getName]
  }
}
if {[llength $widened]} {
  puts [format "ECO last: latest core_clk register %s at %.3f ns, %s takes the clock_trunk rule" \
    [get_full_name $latest_pin] $latest [lindex $widened 0]]
} else {
  puts [format "ECO last: latest core_clk register %s at %.3f ns has no clock buffer two levels up, no net widened" \
    [get_full_name $latest_pin] $latest]
}

set moved [moved_cells]
legalize_new
restore_decap $moved
check_placement -verbose
source flow/supplies.tcl

set changed [changed_nets $before $widened]
puts "ECO last: [llength $changed] nets to route"
route_changed $changed
check_antennas -report_file build/flow/reports/5_7_last_antennas.log
source flow/supplies.tcl
write_db build/flow/5_7_routed.odb
