# Timing ECO on the routed database
# Extracted parasitics, setup and hold repair at both corners, and a new
# route for the nets whose pins changed. A database without a miss passes
# through unchanged.

source flow/libraries.tcl
read_db build/flow/5_3_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

puts "Before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "ECO: nothing to repair"
  write_db build/flow/5_4_eco.odb
  exit
}

# Net pins before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_signature $net]
  }
}

# Repair
# The decap is taken out so that new and resized cells find room, and
# placed again in the gaps that are left.
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 0.01
repair_timing -hold -hold_margin 0.02
detailed_placement

# Wires of the nets whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc build/flow/reports/5_4_eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1

filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
source flow/supplies.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "After the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
write_db build/flow/5_4_eco.odb
