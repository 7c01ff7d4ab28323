# Spare cells, clock trees and timing repair in the functional mode

source flow/libraries.tcl
read_db build/flow/4_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_sdc flow/constraints/func.sdc

# Spare cells
# They go in before the tree, so that the tree and the repairs find their
# places taken.
source flow/spares.tcl
detailed_placement
source flow/supplies.tcl

source flow/clock_cells.tcl

# Clock trees
# The kit's Liberty allows a fanout of 8, which binds the leaves as well.
# Repeaters every 100 um made chains of twenty buffers across the core, and
# 6.2 ns of insertion at the slow corner. A buf_16 drives 300 um of clock
# wire with a slew of well under 100 ps.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -balance_levels \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets
detailed_placement
write_db build/flow/5_0_tree.odb

# Constraints with propagated clocks
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source flow/flow_exceptions.sdc
estimate_parasitics -placement
report_clock_latency -clock core_clk
report_clock_skew

# Electrical and timing repair at both corners
# The scan enable net stays free for its own repair, as in placement.
unset_case_analysis [get_pins {u_core/u_test/u_tap/scan_en*/Q}]
repair_design
set_case_analysis 0 [get_pins {u_core/u_test/u_tap/scan_en*/Q}]
repair_timing -setup -skip_pin_swap -setup_margin 0.05
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10

detailed_placement
check_placement -verbose
source flow/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

write_db build/flow/5_0_cts.odb
