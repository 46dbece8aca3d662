# Clock gates held after the tree

# Keep every clock gate as the tree builder sized it, so that later repairs move no gated branch
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set_dont_touch $gates
puts "Held [llength $gates] clock gates as the tree left them"

source $::env(FLOW_ROOT)/flow/cts_after.tcl
