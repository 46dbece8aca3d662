# Gated memories on the tree

# Keep each gated memory on its own gate while the memory clock pins are taken off the tree. The tree builder
# balances the branches behind gates against the rest, so a gate's memory is clocked with the registers, and the
# gate takes the place of the memory's own clock buffer.
set block [ord::get_db_block]
set gated_memory_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set output_net [[$inst findITerm GCLK] getNet]
  if {$output_net eq "NULL"} { continue }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      lappend gated_memory_pins [list $iterm $output_net]
      $iterm disconnect
    }
  }
}

source $::env(FLOW_ROOT)/flow/cts_before.tcl

foreach entry $gated_memory_pins {
  lassign $entry iterm net
  $iterm connect $net
}
puts "Kept [llength $gated_memory_pins] gated memory clock pins on their gates"
