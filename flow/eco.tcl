# Timing, electrical and antenna ECO on the routed database
# The route reaches this stage with its margins, so the repair only sizes
# cells, adds the odd buffer or diode and routes the nets that it changed.

source flow/libraries.tcl
read_db build/flow/5_3_route.odb
source flow/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
source flow/eco_procs.tcl
source flow/eco_edits.tcl
set block [ord::get_db_block]
set ::block $block
set ::eco_name 5_4_eco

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

# Decap out
# With decap in place 14 new buffers of the repair found no site within
# reach (DPL-0036). It goes before the parasitics are read, since a removal
# after upsets the estimator (EST-0104).
decap_out

# Antennas of the detailed route
# The repair reads the routed wires, so one iteration is all it takes.
if {[check_antennas]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
}

# Extracted parasitics of the route (flow/extract.tcl)
# Nets that the repair changes fall back to placement estimates.
read_corners 5_3_route
report_eco "Routed"

# Clock pins over the slew limit
# Sign-off holds register clock pins to 150 ps at the typical corner, about
# 180 ps at the slow one. The route made a few leaf nets longer than the
# clock stage saw (a buf_16 with four loads near the memories at 255 ps).
# Each such leaf driver gets a twin that takes the farther half of its loads.
set slow_clock_drivers [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 0.15} {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        dict set slow_clock_drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
puts "ECO: [dict size $slow_clock_drivers] clock drivers with a pin over 0.15 ns"
# Each twin stands at the centre of the loads that it takes. Placed at its
# driver instead (an earlier ECO did so near macros, for route shorts whose
# cause was the new net's missing guides, flow/eco_edits.tcl), a twin drove
# its loads over the driver's span, up to 497 um, and one clock pin read
# 152 ps at the typical corner.
dict for {name driver} $slow_clock_drivers {
  split_clock_net $driver _slew 2
}
# The edits upset the parasitics that were read (EST-0104): estimates and
# extraction are read again.
read_corners 5_3_route

repair_electrical
read_corners 5_3_route
repair_all "Extracted" 0.05 0.05 1
report_eco "After the repair on extracted parasitics"

# Drivers that the extraction puts over a limit
set buffered [buffer_violators build/flow/reports/5_4_eco.violators.rpt eco_buffer]
read_corners 5_3_route
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin 0.05
report_eco "After the buffers and sizing"

set moved [moved_cells]
legalize_new
restore_decap $moved
check_placement -verbose
source flow/supplies.tcl

# Route of the changed nets
set changed [changed_nets $before $buffered]
puts "ECO: [llength $changed] nets changed"
route_changed $changed
check_antennas -report_file build/flow/reports/5_4_eco_antennas.log
source flow/supplies.tcl
write_db build/flow/5_4_eco.odb
