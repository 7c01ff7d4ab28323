# A stitched netlist with the chain cut at its middle flop, whose scan input is
# tied low instead

set database build/flow/4_2_scan.odb
if {[info exists ::env(SCAN_DATABASE)]} {
  set database $::env(SCAN_DATABASE)
}
set netlist build/flow/cases/cut_chain.v
if {[info exists ::env(CASE_NETLIST)]} {
  set netlist $::env(CASE_NETLIST)
}
read_db $database
set block [ord::get_db_block]

# Next element of the chain
# Branch buffers at port registers and hold buffers may sit between a flop and
# the next scan input, so the search looks through buffers and delay cells.
proc next_on_chain {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        return $inst
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend nets $output
        }
      }
    }
  }
  return {}
}

# Chain from TDI
foreach iterm [[[$block findBTerm jtag_tdi] getNet] getITerms] {
  set output [[$iterm getInst] findITerm p2c]
  if {$output ne "NULL"} {
    set net [$output getNet]
  }
}
set flops {}
while {[set next [next_on_chain $net]] ne {}} {
  if {[string match sg13g2_sdf* [[$next getMaster] getName]]} {
    lappend flops $next
  }
  set net [[$next findITerm Q] getNet]
  if {$net eq "NULL"} {
    break
  }
}
if {[llength $flops] < 3} {
  error "only [llength $flops] flops found on the chain from TDI"
}

# Cut
set victim [lindex $flops [expr {[llength $flops] / 2}]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] cut_chain_tie]
set low [odb::dbNet_create $block cut_chain_low]
[$tie findITerm L_LO] connect $low
[$victim findITerm SCD] disconnect
[$victim findITerm SCD] connect $low
puts "cut the chain of [llength $flops] flops at [$victim getName]"

source scripts/write_netlist.tcl
write_netlist $netlist
