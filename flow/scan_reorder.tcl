# Scan chain reorder by clock leaf

set block [ord::get_db_block]
set port_bits $::env(SCAN_PORT_BITS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Follow a net through repeaters to the scan input it reaches, or to the scan_out port
proc next_on_chain {net end_port} {
  set queue [list $net]
  set seen [list [$net getName]]
  set found {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $end_port} { lappend found PORT }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $inst]} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
              [lsearch -exact $seen [[$output getNet] getName]] < 0} {
            lappend seen [[$output getNet] getName]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain as stitched after global placement
set chains {}
foreach bit $port_bits {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set order {}
  while {1} {
    set found [next_on_chain $net "scan_out\[$bit\]"]
    if {[llength $found] != 1} {
      utl::error FLW 961 "Chain scan_in\[$bit\] forks or ends after [llength $order] flip-flops ($found)."
    }
    if {$found eq "PORT"} { break }
    lappend order $found
    set net [[$found findITerm QN] getNet]
  }
  lappend chains $order
  puts "Reorder: chain scan_in\[$bit\] has [llength $order] flip-flops"
}

# List the clock tree's nets below the clock port, depth first, each net's children nearest first
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_order {}
set visited {}
set stack [list [list [[$block findBTerm clk] getNet] 0 0]]
while {[llength $stack]} {
  lassign [lindex $stack end] net from_x from_y
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited [$net getName]]} { continue }
  dict set visited [$net getName] 1
  lappend leaf_order $net
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!([is_repeater $inst] || ([string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"))} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [centre $inst] x y
        lappend children [list [$output getNet] $x $y]
      }
    }
  }

  # Push the farthest child first, so that the nearest is taken next
  set keyed {}
  foreach child $children {
    lassign $child child_net x y
    lappend keyed [list $child [expr {abs($x - $from_x) + abs($y - $from_y)}]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $keyed] {
    lappend stack [lindex $entry 0]
  }
}

# Order the flip-flops between each chain's first and last by leaf, nearest first within a leaf
set ends {}
foreach order $chains {
  dict set ends [[lindex $order 0] getName] 1
  dict set ends [[lindex $order end] getName] 1
}
set interior {}
set leaf_changes_before 0
foreach order $chains {
  set previous_leaf {}
  foreach inst [lrange $order 1 end-1] {
    lappend interior $inst
  }
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes_before }
    set previous_leaf $leaf
  }
}
set by_leaf {}
foreach inst $interior {
  dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
}
set sequence {}
lassign [centre [lindex $chains 0 0]] at_x at_y
set placed 0
foreach net $leaf_order {
  if {![dict exists $by_leaf [$net getName]]} { continue }
  set left [dict get $by_leaf [$net getName]]
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [centre $inst] x y
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend sequence $inst
    lassign [centre $inst] at_x at_y
  }
  incr placed [llength [dict get $by_leaf [$net getName]]]
}
if {[llength $sequence] != [llength $interior]} {
  utl::error FLW 962 "[expr {[llength $interior] - [llength $sequence]}] chain flip-flops have no leaf under clk."
}

# Cut the sequence into the chains' own lengths, so that every chain keeps its length and its ends
set start 0
set new_chains {}
foreach order $chains {
  set length [expr {[llength $order] - 2}]
  lappend new_chains [concat [list [lindex $order 0]] [lrange $sequence $start [expr {$start + $length - 1}]] \
    [list [lindex $order end]]]
  incr start $length
}

# Join each scan input to the output of the flip-flop before it
set moved 0
set old_nets {}
foreach order $new_chains {
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set previous [lindex $order [expr {$index - 1}]]
    set si [$inst findITerm SI]
    set qn_net [[$previous findITerm QN] getNet]
    if {[$si getNet] eq $qn_net} { continue }
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [$si getNet]
      $si disconnect
    }
    $si connect $qn_net
    incr moved
  }
}

# Remove repeaters that the old order left without a load
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]]} { continue }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} { continue }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { continue }
  set inst [$driver getInst]
  if {![is_repeater $inst] || [$inst isDoNotTouch]} { continue }
  set input [[lindex [lsearch -all -inline -not [lmap term [$inst getITerms] {
    expr {[$term isInputSignal] ? $term : ""}
  }] {}] 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { lappend old_nets $input }
  incr removed
}

# Count the leaf changes along the new chains
set leaf_changes_after 0
foreach order $new_chains {
  set previous_leaf {}
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_changes_after }
    set previous_leaf $leaf
  }
}
puts "Reorder: $moved scan inputs moved, $removed repeaters removed, leaf changes $leaf_changes_before before and\
 $leaf_changes_after after, over [dict size $by_leaf] leaves"

# Trace the chains again and hold each to its stitched length and ends
foreach bit $port_bits order $chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set traced {}
  while {1} {
    set found [next_on_chain $net "scan_out\[$bit\]"]
    if {[llength $found] != 1} {
      utl::error FLW 963 "Reordered chain scan_in\[$bit\] forks or ends after [llength $traced] flip-flops."
    }
    if {$found eq "PORT"} { break }
    lappend traced $found
    set net [[$found findITerm QN] getNet]
  }
  if {[llength $traced] != [llength $order] || [lindex $traced 0] ne [lindex $order 0] ||
      [lindex $traced end] ne [lindex $order end]} {
    utl::error FLW 964 "Reordered chain scan_in\[$bit\] has [llength $traced] flip-flops or other ends."
  }
  puts "Reorder: chain scan_in\[$bit\] keeps [llength $traced] flip-flops and its ends"
}
