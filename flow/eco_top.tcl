# Timing ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

# Read the final layout of the source variant with its extracted wires at every corner
set source_dir [file join .. $::env(ECO_SOURCE_VARIANT)]
load_design $source_dir/6_final.odb $source_dir/6_final.sdc
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/$source_dir/6_final.spef
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_HOLD_FLOOR)
set slow $::env(ECO_SLOW_CORNER)
set fast $::env(ECO_FAST_CORNER)

proc port_slack {port kind corner} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -to $port] 0]
  if {$path eq ""} {
    return 1e9
  }
  get_property $path slack
}

proc summary {label} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "%-6s %-5s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

summary before
set hold_before [sta::worst_slack -corner $fast -min]

# Keep the router's current guides, so that only what the edits touch is routed again
global_route -start_incremental

# Pick the outputs that miss the margin at the slow corner
# Flat timing of both levels reads these ports 12 to 20 ps worse than the top alone, because it counts the port
# budgets from the mean clock arrival over both levels, which lies earlier than the spine's own. The margin
# covers that difference.
set ports {}
foreach port [all_outputs] {
  set slack [port_slack $port max $slow]
  if {$slack < $setup_margin} {
    lappend ports $port
    puts [format "port %s: setup %.1f ps at %s, hold %.1f ps at %s" [get_full_name $port] $slack $slow \
      [port_slack $port min $fast] $fast]
  }
}
puts "ports under the margin of $setup_margin ps: [llength $ports]"

# Swap hold buffers on each port's path to the LVT cell of the same footprint, the buffer nearest the port first
# The hold buffers were sized for the fast-corner hold that the neighbours' later clock asks of these outputs,
# which the port still has to spare. An LVT twin has the same footprint and pins, so no cell moves and only
# the swapped cells' nets are routed again.
set swapped 0
set block [ord::get_db_block]
foreach port $ports {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -path_delay max -corner $slow -to $port] 0]
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {![string match hold* $inst_name] || ![regsub {_ASAP7_75t_R$} $cell {_ASAP7_75t_L} twin]} { continue }
    set net [get_nets -of_objects $pin]
    set loads [expr {[llength [get_pins -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]]}]
    if {$loads != 1} { continue }
    set buffers [linsert $buffers 0 $inst_name $cell $twin]
  }
  foreach {inst_name cell twin} $buffers {
    if {[port_slack $port max $slow] >= $setup_margin} { break }
    set master [[$block findInst $inst_name] getMaster]
    set twin_master [[ord::get_db] findMaster $twin]
    if {$twin_master eq "NULL" || [$master getWidth] != [$twin_master getWidth]} { continue }
    replace_cell $inst_name $twin
    if {[port_slack $port min $fast] < $hold_floor} {
      replace_cell $inst_name $cell
      puts "port $name: $inst_name kept as $cell, which the hold floor of $hold_floor ps needs"
      break
    }
    puts "port $name: $inst_name $cell to $twin"
    incr swapped
  }
  puts [format "port %s: setup %.1f ps at %s, hold %.1f ps at %s" $name [port_slack $port max $slow] $slow \
    [port_slack $port min $fast] $fast]
}
puts "hold buffers swapped: $swapped"

# Route again what the edits touched
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

summary after

# Stop if the edits cost the fast corner hold margin
set hold_after [sta::worst_slack -corner $fast -min]
if {$hold_after < $hold_before - 0.05} {
  utl::error FLW 982 [format "Hold at %s fell from %.1f to %.1f ps." $fast $hold_before $hold_after]
}

# Write the layout as the final stage of this variant
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "Wrote $::env(RESULTS_DIR)/6_final.odb, .def and .v"
