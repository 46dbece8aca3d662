# Timing repair behind the clock tree

set block [ord::get_db_block]

# Follow a clock net up through the tree's buffers to its root, or to a gate that is no buffer
proc clock_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# List the register tree's last nets, each by its buffer's place and the root above it
set leaves {}
foreach net [$block getNets] {
  set driver NULL
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || !$registers} { continue }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} { continue }
  lappend leaves [list $net {*}[centre [[$driver getInst] getBBox]] [[clock_root $net] getName]]
}

# Give each memory clock pin a buffer of its own beside it, driven from the net above the nearest last net under
# its own root, so that it is clocked at about the time of the registers around it. Hung on a last net directly,
# the pins came 40 ps after the registers' mean, over a wire of up to 33 um.
set dbu [$block getDbUnitsPerMicron]
set memory_buffers {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin root
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [centre [$iterm getBBox]] x y
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} { continue }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 971 "No register tree under $root for the clock pin $inst_name/$pin."
  }
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm getIoType] eq "OUTPUT"} { set leaf_buffer [$leaf_iterm getInst] }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "clock_memory_buffer_[llength $memory_buffers]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend memory_buffers $name
  puts [format "Clocked %s/%s by %s from %s, beside %s" $inst_name $pin $name [$parent getName] [$best getName]]
}

# Give each hardened block's clock pin a net of its own without a non-default rule. With the rule's double
# spacing, or on one net with its twin across the spine, the router reached an east slice's pin only over the
# channel between the slices, 180 um round, and clocked it 45 ps after its west twin.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [regexp {^fake} [$master getName]]} { continue }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
  set net [$iterm getNet]
  set driver NULL
  set loads 0
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] } else { incr loads }
  }
  if {$driver ne "NULL" && $loads > 1} {
    set name "clock_block_buffer_[$inst getName]"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend memory_buffers $name
    puts "Clocked [$inst getName]/clk by $name of its own"
  }
  $net setNonDefaultRule NULL
}

global_connect
detailed_placement
set_dont_touch [get_cells $memory_buffers]

# Estimate as the extraction will find from here on, since the tree is built, and before the budgets are taken
# from the clock arrivals
source $::env(ESTIMATE_RULES_TCL)
estimate_parasitics -placement

source $::env(FLOW_ROOT)/flow/read_budgets.tcl
estimate_parasitics -placement
set ::clock_report_stem 4_cts_clock_before_repair
source $::env(FLOW_ROOT)/flow/report_clock.tcl

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set ::clock_report_stem 4_cts_clock
source $::env(FLOW_ROOT)/flow/report_clock.tcl
