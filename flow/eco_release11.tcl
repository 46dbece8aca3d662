# Release 1.1 functional ECO of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

set source_dir [file join .. $::env(ECO_SOURCE_VARIANT)]
load_design $source_dir/$::env(ECO_SOURCE_STEM).odb $source_dir/$::env(ECO_SOURCE_STEM).sdc
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc summary {label} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "%-6s %-5s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# Keep the router's guides, so that only the nets that the edits touch are routed again
global_route -start_incremental
remove_fillers

# Note every cell of release 1.0 with its placement status, to lock it while the new cells are placed
set old_status {}
foreach inst [$block getInsts] {
  dict set old_status [$inst getName] [$inst getPlacementStatus]
}
puts "release 1.0 cells: [dict size $old_status]"

# Note the pins on every net, so that the nets whose pins change can be routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set old_pins {}
foreach net [$block getNets] {
  dict set old_pins [$net getName] [net_pins $net]
}

# Add the ports after the last pin of their edge, the nearest free tracks to the valid pin that each travels with
# that leave every release 1.0 pin with its neighbours. Inside a group the pins stand at the least pitch, and a
# slot between two of them would give one of them a new neighbour.
set pin_layer [[$db getTech] findLayer $::env(ECO_PIN_LAYER)]
set pin_step [expr {round($::env(ECO_PIN_STEP) * $dbu)}]
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  centre $box
}
set edge_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    lassign [centre [$bpin getBBox]] x y
    dict lappend edge_pins $y $x
  }
}
set port_buffers {}
foreach {name direction} $eco_ports {
  regexp {^(\w+)} $name -> base
  set companion [dict get $::env(ECO_PIN_COMPANIONS) $base]
  lassign [pin_centre $companion] companion_x companion_y
  set row [lsort -integer [dict get $edge_pins $companion_y]]
  set after [expr {[lindex $row end] + $pin_step}]
  set before [expr {[lindex $row 0] - $pin_step}]
  set best [expr {abs($after - $companion_x) <= abs($before - $companion_x) ? $after : $before}]
  dict lappend edge_pins $companion_y $best
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [string toupper $direction]
  $bterm setSigType SIGNAL
  set companion_box [[lindex [[$block findBTerm $companion] getBPins] 0] getBBox]
  set width [expr {([$companion_box xMax] - [$companion_box xMin]) / double($dbu)}]
  set height [expr {([$companion_box yMax] - [$companion_box yMin]) / double($dbu)}]
  place_pin -pin_name $name -layer $::env(ECO_PIN_LAYER) -location [list [expr {$best / double($dbu)}] \
    [expr {$companion_y / double($dbu)}]] -pin_size [list $width $height] -force_to_die_boundary
  puts [format "port %s (%s) at %.3f um beside %s at %.3f um" $name $direction [expr {$best / double($dbu)}] \
    $companion [expr {$companion_x / double($dbu)}]]

  # Buffer the port as the flow buffered every other one, with its companion's buffer cell
  set companion_net [[$block findBTerm $companion] getNet]
  if {$direction eq "input"} {
    set companion_buffer ""
    foreach iterm [$companion_net getITerms] { set companion_buffer [$iterm getInst] }
    set buffer [odb::dbInst_create $block [$companion_buffer getMaster] eco_input_[string map {[ _ ] {}} $name]]
    set buffered [odb::dbNet_create $block eco_buffered_[string map {[ _ ] {}} $name]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    dict set port_buffers $name $buffered
  } else {
    set companion_buffer [[output_iterm $companion_net] getInst]
    set buffer [odb::dbInst_create $block [$companion_buffer getMaster] eco_output_[string map {[ _ ] {}} $name]]
    [$buffer findITerm Y] connect $net
    dict set port_buffers $name $buffer
  }
}

# Create the nets that the patch names, and its registers as scan flops
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

set new_registers {}
foreach {name master pins} $eco_registers {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    utl::error FLW 991 "Register $name is a $master, which has no scan twin."
  }
  # Escape the brackets as the netlist reader does for every register, so that no reader takes them for a bus
  set inst [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"] \
    [string map {[ \\[ ] \\]} $name]]
  lappend new_registers $inst
}
set new_cells {}
foreach {name master pins} $eco_cells {
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}

# Connect every pin of the patch to its net: a new one, a register's output, or a port through its buffer
proc patch_reference {ref} {
  global port_buffers
  set block [ord::get_db_block]
  lassign $ref kind name
  switch $kind {
    net { return [patch_net $name] }
    pin {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 992 "$name has no net to read."
      }
      return [$iterm getNet]
    }
    new_port { return [dict get $port_buffers $name] }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
}

foreach {name master pins} [concat $eco_registers $eco_cells] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  foreach {pin ref} $pins {
    set net [patch_reference $ref]
    if {[catch {[$inst findITerm $pin] connect $net} message]} {
      utl::error FLW 995 "Cannot connect $name/$pin to $ref ($net): $message"
    }
  }
}

# Feed the changed registers and the new output ports from their new cones
set rewired {}
foreach {point ref} $eco_rewire {
  set net [patch_reference $ref]
  if {[dict exists $port_buffers $point]} {
    [[dict get $port_buffers $point] findITerm A] connect $net
  } else {
    set slash [string last / $point]
    set iterm [[$block findInst [string range $point 0 [expr {$slash - 1}]]] findITerm [string range $point [expr {$slash + 1}] end]]
    $iterm disconnect
    $iterm connect $net
    lappend rewired $point
  }
}
puts "rewired: $rewired"

# Remove the logic that the change left without a load, until none is left
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP)} [$master getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} { continue }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} { set loaded 1 }
    }
    if {$outputs == 0 || $loaded} { continue }
    set name [$inst getName]
    if {![dict exists $old_status $name]} {
      utl::error FLW 993 "New cell $name has no load."
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    lappend removed "$name [$master getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    set sweeping 1
  }
}
puts "removed [llength $removed] cells left without a load"
foreach entry $removed { puts "  removed $entry" }

# Place each new cell at the mean of the drivers of its inputs and the loads of its outputs, repeated so that
# chains of new cells settle. A high-fanout input counts by its driver alone, so that it pulls no cell away.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_status [$inst getName]]} { lappend new_insts $inst }
}
proc pin_location {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}
set place {}
foreach inst $new_insts {
  dict set place [$inst getName] {}
}
proc point_of {iterm} {
  global place
  set name [[$iterm getInst] getName]
  if {[dict exists $place $name]} { return [dict get $place $name] }
  pin_location $iterm
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} { continue }
        if {$output == ([$other getIoType] eq "OUTPUT")} { continue }
        lappend points [point_of $other]
      }
      foreach bterm [$net getBTerms] {
        lappend points [centre [[lindex [$bterm getBPins] 0] getBBox]]
      }
    }
    set xs {}
    set ys {}
    foreach point $points {
      if {$point eq ""} { continue }
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    if {[llength $xs]} {
      dict set place [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  if {$x eq ""} { utl::error FLW 994 "New cell [$inst getName] is connected to nothing placed." }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every release 1.0 cell locked
proc lock_old {lock} {
  global old_status
  set block [ord::get_db_block]
  dict for {name status} $old_status {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    $inst setPlacementStatus [expr {$lock ? "LOCKED" : $status}]
  }
}
lock_old 1
detailed_placement
check_placement -verbose

# Clock each new register from the nearest last net of the register tree, so that no clock buffer changes
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf* [$net getName]]} { continue }
  set driver [output_iterm $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} { lappend leaves [list $net {*}[centre [[$driver getInst] getBBox]] $registers] }
}
foreach inst $new_registers {
  lassign [centre [$inst getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  $best setSigType CLOCK
  puts [format "register %s clocked from %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Label every register of release 1.0 with its chain. Each scan input is traced back through buffers to the
# register or scan port ahead of it, and each chain is then followed from its port.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|HB|INV)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set follower {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $old_status [$inst getName]]} { continue }
  set source [scan_source [$inst findITerm SI]]
  if {$source ne ""} { dict set follower $source [$inst getName] }
}
set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { continue }
  set length 0
  set name [$bterm getName]
  while {[dict exists $follower $name]} {
    set name [dict get $follower $name]
    dict set chain_of $name $bit
    incr length
  }
  if {$length} { dict set chain_length $bit $length }
}
puts "top chains: $chain_length"

# Give each chain its share of the new registers, so that the chains stay as even as the stitcher left them, and
# insert each new register ahead of the nearest register of a chain that still takes one
set chains [lsort -integer [dict keys $chain_length]]
set total [expr {[tcl::mathop::+ {*}[dict values $chain_length]] + [llength $new_registers]}]
set wanted {}
set index 0
foreach bit $chains {
  set count [llength $chains]
  dict set wanted $bit [expr {($index + 1) * $total / $count - $index * $total / $count - [dict get $chain_length $bit]}]
  incr index
}
puts "new registers wanted by chain: $wanted"
foreach inst $new_registers {
  lassign [centre [$inst getBBox]] x y
  set best ""
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {![dict exists $chain_of $other_name] || [dict get $wanted [dict get $chain_of $other_name]] <= 0} { continue }
    lassign [centre [$other getBBox]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 996 "No chain takes register [$inst getName]." }
  set bit [dict get $chain_of [$best getName]]
  dict incr wanted $bit -1
  set next_si [$best findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  [$inst findITerm SI] connect $chain_net
  $next_si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts [format "register %s joins chain %d ahead of %s, %.1f um away" [$inst getName] $bit [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Take the wires off every release 1.0 net whose pins changed, so that the router joins its pins again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] eq [net_pins $net]} { continue }
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "release 1.0 nets whose pins changed: [llength $touched]"
foreach name $touched { puts "  changed net $name" }

# Route the new nets globally, and read the constraints again for the new ports
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(FLOW_ROOT)/flow/read_budgets.tcl
estimate_parasitics -global_routing
summary placed

# Repair only the new nets and cells: every release 1.0 cell and net is kept as it is
foreach inst [$block getInsts] {
  if {[dict exists $old_status [$inst getName]]} { $inst setDoNotTouch 1 }
}
set new_nets {}
foreach net [$block getNets] {
  set touched 0
  foreach iterm [$net getITerms] {
    if {![dict exists $old_status [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {!$touched && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
summary repaired

# Route what the edits touched
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# Give the cells back their own status, clear the repair's hold, and fill
lock_old 0
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
filler_placement $::env(FILL_CELLS)
global_connect

# Write the layout as the final stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "Wrote $::env(RESULTS_DIR)/6_final.odb, .def and .v"
