# Memory clock pins off the tree

# Take the SRAMs' clock pins off their nets, so that the tree is built for the registers alone. They are hung on the
# register tree after it is built, because the tree builder would give them a tree of their own, clocked apart.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {^fake(ram|regfile)} [$master getName]]} { continue }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::memory_clock_pins] memory clock pins off the tree"

# Delay the whole tree at its root, where the level's own tree is shorter than the planned insertion. The stages
# go back and forth between the clock pin and a point a fixed wire inward, so that the delay is partly wire and
# scales between corners about as a tree does. The last one stands at the pin, because a chain that ended
# further in only took the place of the tree's own trunk.
set stages [expr {[info exists ::env(CLOCK_DELAY_STAGES)] ? $::env(CLOCK_DELAY_STAGES) : 0}]
if {$stages > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set spacing [expr {round($::env(CLOCK_DELAY_SPACING) * $dbu)}]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 972 "No cell $::env(CLOCK_DELAY_CELL) for the clock delay."
  }
  set port [$block findBTerm clk]
  set clock_net [$port getNet]
  set pin_box [$port getBBox]
  set die [$block getDieArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [list [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] [expr {$y - [$die yMin]}] \
    [expr {[$die yMax] - $y}]]
  set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set step_x [lindex [list $spacing -$spacing 0 0] $edge]
  set step_y [lindex [list 0 0 $spacing -$spacing] $edge]

  # Move every load of the clock port behind the chain
  set loads [lsearch -all -inline -not [lmap iterm [$clock_net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}
  }] {}]
  set previous $clock_net
  set delay_cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "clock_delay_$stage"
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $net
    set inward [expr {($stages - 1 - $stage) % 2}]
    set cell_x [expr {$x + $inward * $step_x + ($step_x > 0 ? 2 : ($step_x < 0 ? -2 : 0)) * $dbu}]
    set cell_y [expr {$y + $inward * $step_y + ($step_y > 0 ? 2 : ($step_y < 0 ? -2 : 0)) * $dbu}]
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    lappend delay_cells $name
    set previous $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  global_connect
  detailed_placement
  set_dont_touch [get_cells $delay_cells]
  puts "Delayed the clock root by $stages stages of $::env(CLOCK_DELAY_CELL), $::env(CLOCK_DELAY_SPACING) um apart,\
 ahead of [llength $loads] loads"
}
