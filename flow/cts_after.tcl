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
  # With BLOCK_CLOCK_LEAD set (below), every block gets a buffer of its own, to be sized toward its target
  if {$driver ne "NULL" && ($loads > 1 || [info exists ::env(BLOCK_CLOCK_LEAD)])} {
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

# With BLOCK_CLOCK_LEAD set, bring each hardened block's clock pin to that many ps ahead of the mean midway arrival of
# the level's own registers at the slow corner, by sizing its buffer and, where that is not enough, by buffers of
# BLOCK_CLOCK_DELAY_CELL ahead of it, one at a time. The tree builder balances a block's pin against the registers
# only as well as its choice of levels allows, which left the slices' registers 13 to 28 ps ahead of the spine's
# over both levels in one build. A pin later than its target only has its buffer sized.
if {[info exists ::env(BLOCK_CLOCK_LEAD)] && [llength [get_cells -quiet clock_block_buffer_*]]} {
  set slow [lindex [sta::scenes] 0]
  foreach scene [sta::scenes] {
    if {[regexp -nocase {^(slow|ss|wc)} [$scene name]]} { set slow $scene }
  }
  set slow [$slow name]
  proc block_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 976 "No clock arrival at [get_full_name $pin]."
    }
    expr {($early + $late) / 2}
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^spare_\d+_dff_\d+$} [$inst getName]]} { continue }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} { continue }
    set sum [expr {$sum + [block_arrival $pin $slow]}]
    incr count
  }
  set register_mean [expr {$sum / $count}]
  set target [expr {$register_mean - $::env(BLOCK_CLOCK_LEAD)}]
  puts [format "Block clock pins: register mean at %s %.1f ps over %d pins, pins aimed at %.1f ps" $slow \
    $register_mean $count $target]
  # Size one stage to bring the pin nearest the target; returns the gap left
  proc size_block_stage {name pin corner target} {
    unset_dont_touch [get_cells $name]
    set best [get_property [get_cells $name] ref_name]
    estimate_parasitics -placement
    set best_gap [expr {abs($target - [block_arrival $pin $corner])}]
    foreach size {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4f BUFx4 BUFx3 BUFx2} {
      replace_cell [get_cells $name] ${size}_ASAP7_75t_L
      estimate_parasitics -placement
      set gap [expr {abs($target - [block_arrival $pin $corner])}]
      if {$gap < $best_gap} {
        set best ${size}_ASAP7_75t_L
        set best_gap $gap
      }
    }
    replace_cell [get_cells $name] $best
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
    return $best_gap
  }
  foreach buffer_name [lsort [lmap cell [get_cells clock_block_buffer_*] { get_full_name $cell }]] {
    set head [$block findInst $buffer_name]
    set pin NULL
    foreach iterm [[[$head findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$pin eq "NULL"} { continue }
    set before [block_arrival $pin $slow]
    set gap [size_block_stage $buffer_name $pin $slow $target]
    set added 0
    set stage $head
    while {$target - [block_arrival $pin $slow] >= 3.0 && $added < 4} {
      # One more buffer ahead of the chain, sized, and kept only if it brings the pin nearer the target
      set delay_name "clock_block_delay_${added}_[string range $buffer_name 19 end]"
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BLOCK_CLOCK_DELAY_CELL)] $delay_name]
      set delay_net [odb::dbNet_create $block "${delay_name}_clk"]
      $delay_net setSigType CLOCK
      set above [[$stage findITerm A] getNet]
      [$delay findITerm A] connect $above
      [$delay findITerm Y] connect $delay_net
      unset_dont_touch [get_cells [$stage getName]]
      [$stage findITerm A] disconnect
      [$stage findITerm A] connect $delay_net
      set_dont_touch [get_cells [$stage getName]]
      $delay setLocation {*}[$stage getLocation]
      $delay setPlacementStatus PLACED
      set new_gap [size_block_stage $delay_name $pin $slow $target]
      if {$new_gap >= $gap} {
        unset_dont_touch [get_cells [list $delay_name [$stage getName]]]
        [$stage findITerm A] disconnect
        [$stage findITerm A] connect $above
        set_dont_touch [get_cells [$stage getName]]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
      }
      set gap $new_gap
      incr added
      set stage $delay
    }
    puts [format "%s: %.1f ps to %.1f ps with %d buffers ahead, target %.1f ps" [get_full_name $pin] $before \
      [block_arrival $pin $slow] $added $target]
  }
  detailed_placement
  estimate_parasitics -placement
}

source $::env(FLOW_ROOT)/flow/read_budgets.tcl
estimate_parasitics -placement
set ::clock_report_stem 4_cts_clock_before_repair
source $::env(FLOW_ROOT)/flow/report_clock.tcl

# With KEEP_PORT_BUFFERS set, hold the buffer on each port's net (the input buffers and the output buffers that the
# flow put at the ports) through every later repair, whose buffer removal could leave a port meeting logic directly.
# The reset port's buffer (RESET_LAYERS_PORT) heads a tree that repair sizes, and stays free.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS)} {
  set port_buffers {}
  set free_ports [expr {[info exists ::env(RESET_LAYERS_PORT)] ? $::env(RESET_LAYERS_PORT) : ""}]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $free_ports} { continue }
    set net [get_nets -quiet -of_objects $port]
    if {![llength $net]} { continue }
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^BUF} [get_property $cell ref_name]]} { lappend port_buffers $cell }
    }
  }
  set port_buffers [lsort -unique $port_buffers]
  if {[llength $port_buffers]} { set_dont_touch $port_buffers }
  puts "Held [llength $port_buffers] port buffers through repair"
}

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set ::clock_report_stem 4_cts_clock
source $::env(FLOW_ROOT)/flow/report_clock.tcl
