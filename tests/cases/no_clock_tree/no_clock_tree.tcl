# Finished layout with the buffers of the core_clk tree taken out
# Every sink hangs on its root gate or mux again, as before clock tree
# synthesis. Run from the project root; check_insertion.tcl must reject the
# result.

read_db $::env(CHECK_LAYOUT_DATABASE)
set block [ord::get_db_block]

# Pad output
set nets {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    lappend nets [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {[llength $nets] != 1} {
  error "core_clk has no pad cell"
}

# Tree
# A buffer's loads move to its input net, and that net is searched again
# until it drives no buffer. The root mux and the clock gates are followed to
# their outputs.
set removed 0
set done {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $done [$net getName]]} {
    continue
  }
  dict set done [$net getName] 1
  set collapsed 1
  while {$collapsed} {
    set collapsed 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        $output setDoNotTouch 0
        foreach load [$output getITerms] {
          [$load getInst] setDoNotTouch 0
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
      }
      incr removed
      set collapsed 1
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match sg13g2_mux2_* $cell] || [string match sg13g2_*lgcp_* $cell])} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
}
puts "Removed $removed core_clk tree buffers"
write_db $::env(CASE_DATABASE)
