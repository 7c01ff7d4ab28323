# Detailed route and antenna repair

source flow/libraries.tcl
read_db build/flow/5_2_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Nets named as an instance
# The root buffers of flow/clock_cells.tcl once gave their output nets their
# own names, which a Verilog netlist cannot hold.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

set route_args [list -output_drc build/flow/reports/5_3_route_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -or_seed 42 -verbose 1]
detailed_route {*}$route_args

# Antenna repair
# Each round costs the router's early passes again, so two rounds at most.
for {set round 0} {$round < 2} {incr round} {
  if {![check_antennas]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file build/flow/reports/5_3_antennas.log
source flow/supplies.tcl

write_db build/flow/5_3_route.odb
