# Clock wires on the upper layers

# Keep every clock net, the last ones at the registers too, to the clock layers. The router's own clock layer range
# holds only the nets that reach no register, so the last nets ran 87% on M2 to M4.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net }
}
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) [lmap net $clock_nets {
  get_nets -quiet [$net getName]
}]
puts "Kept [llength $clock_nets] clock nets to $::env(MIN_CLK_ROUTING_LAYER) and above"
