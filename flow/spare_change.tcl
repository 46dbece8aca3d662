# Metal-only change of a routed level through its spare cells
#
# Reads the level's final database, takes the spares that a change list names off their cluster's tie-low net,
# wires them and the rewired pins as the list says, and routes again only the nets whose pins changed. No cell is
# added, removed, moved or resized: the script stops if one is, and if the router leaves a violation or an
# antenna, since a diode would be a new cell.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

set source_dir [file join .. $::env(SPARE_SOURCE_VARIANT)]
set source_stage [expr {[info exists ::env(SPARE_SOURCE_STAGE)] ? $::env(SPARE_SOURCE_STAGE) : "6_final"}]
load_design $source_dir/$source_stage.odb $source_dir/$source_stage.sdc
set_propagated_clock [all_clocks]
source $::env(SPARE_CHANGE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell's master, place, orientation and status, fill and taps included
proc placement {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [placement]

# Every net's pins, so that the nets whose pins change can be routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_iterm {point} {
  set slash [string last / $point]
  set inst [[ord::get_db_block] findInst [string range $point 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 961 "No cell [string range $point 0 [expr {$slash - 1}]] for $point." }
  set iterm [$inst findITerm [string range $point [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { utl::error FLW 962 "No pin $point." }
  return $iterm
}

# A spare is free while every input is on its cluster's tie-low net and no output drives a net
proc spare_free {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} { return 0 }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Polarity of a net: the register or port that it carries, and whether inverted, through inverters and buffers
proc polarity {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "true, from port [$bterm getName]" }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { return "undriven" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {[regexp {^(SDF|DFF|SDFH|ASYNC)} $master]} {
    set sense [expr {$pin eq "QN" ? "inverted" : "true"}]
    return "$sense, from $pin of [$inst getName]"
  }
  if {$depth < 6 && [regexp {^(INV|BUF|HB)} $master]} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set upstream [polarity [$input getNet] [expr {$depth + 1}]]
      if {[string match INV* $master]} {
        if {[string match "true,*" $upstream]} {
          set upstream "inverted[string range $upstream 4 end]"
        } elseif {[string match "inverted,*" $upstream]} {
          set upstream "true[string range $upstream 8 end]"
        }
      }
      return "$upstream, through [$inst getName] ($master)"
    }
  }
  return "output $pin of [$inst getName] ($master)"
}

# Resolve every reference before anything changes, so that "pin" names the net as it was
proc reference {ref} {
  lassign $ref kind name
  switch $kind {
    pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} { utl::error FLW 963 "$name is on no net." }
      return [list pin $net]
    }
    net { return [list net $name] }
    default { utl::error FLW 964 "Unknown reference $ref." }
  }
}
proc reference_net {resolved} {
  lassign $resolved kind value
  if {$kind eq "pin"} { return $value }
  set block [ord::get_db_block]
  set net [$block findNet $value]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $value]
    $net setSigType SIGNAL
  }
  return $net
}
set resolved {}
foreach {use function pins} $spare_uses {
  foreach {pin ref} $pins { dict set resolved $use $pin [reference $ref] }
}
set resolved_rewire {}
foreach {point ref} $spare_rewire { lappend resolved_rewire $point [reference $ref] }

# Take the nearest free spare of each function to its use's anchor, nearest cluster first. A use without an anchor
# of its own takes the change's anchor.
set taken {}
global_route -start_incremental

# Read the named ports on global-route wires before the change, to set beside the same reports after it
proc report_ports {when} {
  if {![info exists ::spare_report_ports]} { return }
  estimate_parasitics -global_routing
  foreach ports $::spare_report_ports {
    puts "== $when the change, ports $ports"
    report_checks -to [get_ports $ports] -path_delay max -corner slow -digits 1 -format end -group_path_count 20
    report_checks -to [get_ports $ports] -path_delay min -corner fast -digits 1 -format end -group_path_count 20
  }
}
report_ports before
foreach {use function pins} $spare_uses {
  set anchor $spare_anchor
  if {[info exists spare_anchors] && [dict exists $spare_anchors $use]} { set anchor [dict get $spare_anchors $use] }
  set anchor_inst [$block findInst $anchor]
  if {$anchor_inst eq "NULL"} { utl::error FLW 971 "No anchor cell $anchor for $use." }
  lassign [centre $anchor_inst] anchor_x anchor_y
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d+_${function}_\\d+\$" [$inst getName]] || [$inst getName] in $taken} { continue }
    if {![spare_free $inst]} { continue }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 965 "No free $function spare for $use." }
  lappend taken [$best getName]
  # The spares and their tie nets are dont_touch, which holds them through repair but also bars any change of their
  # pins; a used spare is a working cell from here on
  $best setDoNotTouch 0
  regexp {^spare_(\d+)_} [$best getName] -> cluster
  set low [$block findNet "spare_${cluster}_low"]
  $low setDoNotTouch 0
  puts [format "spare %s (%s) for %s, %.2f um from %s" [$best getName] [[$best getMaster] getName] $use \
    [expr {$best_distance / double($dbu)}] $anchor]
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $resolved $use $pin]} {
      if {[$iterm isInputSignal]} { utl::error FLW 966 "Input $pin of the $use spare is not named." }
      continue
    }
    set net [reference_net [dict get $resolved $use $pin]]
    $iterm disconnect
    $iterm connect $net
    if {[$iterm isInputSignal]} {
      puts "  [$best getName]/$pin on [$net getName]: [polarity $net]"
    } else {
      puts "  [$best getName]/$pin drives [$net getName]"
    }
  }
}
foreach name $taken {
  regexp {^spare_(\d+)_} $name -> cluster
  [$block findNet "spare_${cluster}_low"] setDoNotTouch 1
}
foreach {point ref} $resolved_rewire {
  set iterm [find_iterm $point]
  set net [reference_net $ref]
  set old_net [$iterm getNet]
  set old_polarity [polarity $old_net]
  $iterm disconnect
  $iterm connect $net
  puts "rewired $point from [$old_net getName] ($old_polarity) to [$net getName] ([polarity $net])"
}

# Distances from each spare to the rewired cells and to any other cells that the change names
foreach name $taken {
  lassign [centre [$block findInst $name]] x y
  set targets {}
  foreach {point ref} $spare_rewire { lappend targets [[find_iterm $point] getInst] }
  foreach other [expr {[info exists spare_report_cells] ? $spare_report_cells : {}}] {
    set inst [$block findInst $other]
    if {$inst eq "NULL"} { utl::error FLW 972 "No cell $other to measure to." }
    lappend targets $inst
  }
  foreach target $targets {
    lassign [centre $target] target_x target_y
    puts [format "distance from %s to %s: %.2f um" $name [$target getName] \
      [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
  }
}

# Take the wires off every net whose pins changed, so that the router joins its pins again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} { continue }
  lappend touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "nets whose pins changed: [llength $touched]"
foreach name $touched { puts "  changed net $name" }
global_route -end_incremental

# Read the new paths on global-route wires before detailed routing: setup at the slow corner, hold at the fast one
if {[info exists spare_report_through]} {
  estimate_parasitics -global_routing
  foreach through $spare_report_through {
    set nets [get_nets $through]
    puts "== before detailed routing, paths through $through"
    report_checks -through $nets -path_delay max -corner slow -format full_clock_expanded -digits 1
    report_checks -through $nets -path_delay min -corner fast -format full_clock_expanded -digits 1
  }
}
report_ports after

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$violations} { utl::error FLW 967 "The router left $violations violations." }
set antennas [check_antennas]
if {$antennas} { utl::error FLW 968 "$antennas nets break the antenna rule; a diode would be a base-layer change." }
if {![design_is_routed]} { utl::error FLW 969 "The change left nets unrouted." }

# The base layers: every cell as it was
set cells_after [placement]
set differ 0
dict for {name value} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts "removed $name"
    incr differ
  } elseif {[dict get $cells_after $name] ne $value} {
    puts "changed $name: $value to [dict get $cells_after $name]"
    incr differ
  }
}
dict for {name value} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts "added $name"
    incr differ
  }
}
if {$differ} { utl::error FLW 970 "$differ cells were added, removed, moved or resized." }
puts "cells: all [dict size $cells_after] as they were; spares used: $taken"

# Write the layout as the final stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "Wrote $::env(RESULTS_DIR)/6_final.odb, .def and .v"
