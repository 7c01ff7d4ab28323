# Standard-cell power of one activity window, for scripts/idle_power.sh

package require json

set database $::env(IDLE_DATABASE)
set activity $::env(IDLE_ACTIVITY)
set scope $::env(IDLE_SCOPE)
set report $::env(IDLE_REPORT)
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

proc read_json {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [json::json2dict $text]
}

read_db $database
set block [ord::get_db_block]

# Liberty
# The targets are judged at the slow corner, and the typical one is reported
# beside it.
define_corners slow typ
foreach {corner std_cell io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
} {
  read_liberty -corner $corner $libs/sg13g2_stdcell_$std_cell.lib
  read_liberty -corner $corner $libs/sg13g2_io_$io.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_libs/${macro}_$sram.lib
  }
}

# Functional constraints
# Clocks are propagated once the database holds clock trees. The TAP clock is
# stopped in both windows, and STA would otherwise give its flops the 20 MHz
# of the SDC clock in place of the activity file's zero.
set ::clock_tree_built $::env(IDLE_CLOCK_TREE)
read_sdc flow/constraints/func.sdc
delete_clock [get_clocks tck]

# Parasitics
if {[info exists ::env(IDLE_SPEF)] && $::env(IDLE_SPEF) ne ""} {
  read_spef $::env(IDLE_SPEF)
  set wires "SPEF $::env(IDLE_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

# Activity
read_vcd -scope $scope $activity

# Standard-cell pins and where their activity came from
# Macros and pads are found by their LEF class, and every other instance with
# signal pins is a standard cell.
set excluded [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || [string match PAD* $type]} {
    dict set excluded [$inst getName] $type
  }
}
set origins [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[dict exists $excluded [string map {\\ {}} $inst]] || [dict exists $excluded $inst]} {
    continue
  }
  dict incr origins [lindex [get_property $pin activity] 2]
  incr pins
}
set annotated 0
foreach origin {vcd constant} {
  if {[dict exists $origins $origin]} {
    incr annotated [dict get $origins $origin]
  }
}

# Power by group and corner
# OpenSTA puts memories in the Macro group and cells with pad_cell in the Pad
# group. The excluded instances, summed one by one, must give the same figure.
set out [open $report w]
puts $out "database $database"
puts $out "activity $activity"
puts $out "wires $wires"
puts $out "clock_tree $::clock_tree_built"
puts $out "excluded_instances [dict size $excluded]"
puts $out "std_cell_pins $pins annotated $annotated origins $origins"

foreach corner {slow typ} {
  report_power -corner $corner -format json -digits 6 > $report.$corner.json
  report_power -corner $corner -format json -digits 6 -instances [get_cells [dict keys $excluded]] \
    > $report.$corner.excluded.json
  set groups [read_json $report.$corner.json]
  set macro_pad [read_json $report.$corner.excluded.json]
  set excluded_sum 0.0
  foreach entry $macro_pad {
    set excluded_sum [expr {$excluded_sum + [dict get $entry total]}]
  }
  set line "power $corner"
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    append line " $group [dict get $groups $group total]"
  }
  append line " excluded_sum $excluded_sum"
  puts $out $line
}
close $out
