# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set port_bits $::env(SCAN_PORT_BITS)
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set group_size 24

# Place the cells once, so that the chains can follow their places
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced > 0} {
  puts "First placement of $unplaced cells for the scan order"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find the edge that holds the scan ports, from which the chains run out and back
set die [$block getDieArea]
set port_box [[$block findBTerm "scan_out\[[lindex $port_bits 0]\]"] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set distances [list [expr {[$die xMax] - $port_x}] [expr {$port_x - [$die xMin]}] \
  [expr {[$die yMax] - $port_y}] [expr {$port_y - [$die yMin]}]]
set edge [lindex {east west north south} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
if {$edge in {east west}} {
  set along_index 1
  set across_index 2
  set edge_coordinate [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]
} else {
  set along_index 2
  set across_index 1
  set edge_coordinate [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
}
puts "Scan ports on the $edge edge"

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 931 "Only $count scan flops for $chains chains."
}

# Order flops of one half as a snake of 5 um strips, moving away from the port edge or back to it
proc snake {flops along across edge_coordinate outward} {
  set strip [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    set distance [expr {abs([lindex $flop $along] - $edge_coordinate) / $strip}]
    set position [lindex $flop $across]
    lappend keyed [list [lindex $flop 0] [expr {$outward ? $distance : -$distance}] \
      [expr {$distance % 2 ? -$position : $position}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lmap flop $keyed { lindex $flop 0 }
}

# Share the flops into bands of equal count across the edge, each run out on one half and back on the other
set flops [lsort -integer -index $across_index $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set out [snake [lrange $band 0 [expr {$half - 1}]] $along_index $across_index $edge_coordinate 1]
  set back [snake [lrange $band $half end] $along_index $across_index $edge_coordinate 0]
  lappend orders [concat $out $back]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "The design has no port $name for a scan chain."
  }
  return $bterm
}

# Stitch each chain from its scan_in bit to its scan_out bit
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [lindex $port_bits $chain]
  set order [lindex $orders $chain]
  set scan_in [port_net "scan_in\[$bit\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # Drive scan_out through a buffer of its own, in place of the constant from synthesis
  set scan_out [port_net "scan_out\[$bit\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {![string match TIE* [[$driver getMaster] getName]]} {
        utl::error FLW 933 "scan_out\[$bit\] is driven by [$driver getName], not by a constant."
      }
    }
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [lsearch -all -inline -not [lmap t [$tie getITerms] { $t getNet }] NULL]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$bit"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end]
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts "Chain $chain: scan_in\[$bit\] to scan_out\[$bit\] through [llength $order] flops"
}

# Build the scan enable tree by place, groups of up to 24 loads under each buffer
set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
}
set level 0
set tree_buffers {}
while {[llength $loads] > $group_size} {
  set loads [lsort -integer -index 1 $loads]
  set columns [expr {int(ceil(sqrt([llength $loads] / double($group_size))))}]
  set per_column [expr {int(ceil([llength $loads] / double($columns)))}]
  set next {}
  set group_index 0
  for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $group_size} {
      set group [lrange $column $first [expr {$first + $group_size - 1}]]
      set name "scan_en_tree_${level}_$group_index"
      set net [odb::dbNet_create $block $name]
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $scan_enable
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree_buffers [$buffer getName]
      lappend next [list [$buffer findITerm A] $x $y]
      incr group_index
    }
  }
  puts "Scan enable tree level $level: $group_index buffers"
  set loads $next
  incr level
}

# Keep the tree through the placer's buffer removal
if {[llength $tree_buffers] > 0} {
  set_dont_touch [get_cells $tree_buffers]
}

# Join the new buffers to the supplies
global_connect
