# Clock wires and the reset's long wires on the upper layers

source [file join [file dirname [info script]] clock_layers.tcl]

# Keep the reset's nets, from its port through the buffers that repair put on it, to the clock layers. The reset pin
# is on the north edge and the fabric registers that it resets on the south edge, 300 um away, and on the lower
# layers the buffer chain between them took 263 ps.
set block [ord::get_db_block]
set reset_nets {}
set queue [list [$block findNet $::env(RESET_LAYERS_PORT)]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [lsearch -exact $reset_nets $net] >= 0} { continue }
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [lmap net $reset_nets {
  get_nets -quiet [$net getName]
}]
puts "Kept [llength $reset_nets] nets of $::env(RESET_LAYERS_PORT) to $::env(MIN_CLK_ROUTING_LAYER) and above"
