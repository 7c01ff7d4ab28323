# Verilog netlist of a flow database, for the netlist simulations
# Run alone with NETLIST_DATABASE and NETLIST_FILE set, or source it and call
# write_netlist on a database already read.

# From clock tree synthesis on, some nets carry the name of an instance (a spare
# cell's tie and its net, the root clock buffers), which Verilog forbids in one
# scope. Such nets get the suffix _net in the netlist alone.
proc write_netlist {file} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
  puts "write_netlist: $renamed nets renamed apart from instances"
  file mkdir [file dirname $file]
  write_verilog $file
}

if {[info exists ::env(NETLIST_DATABASE)]} {
  read_db $::env(NETLIST_DATABASE)
  write_netlist $::env(NETLIST_FILE)
}
