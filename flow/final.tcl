# Filler cells and final views

source flow/libraries.tcl
read_db $::env(FINAL_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
source flow/supplies.tcl

write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog build/flow/6_final.v
write_verilog -include_pwr_gnd build/flow/6_final_pg.v
