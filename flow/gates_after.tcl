# Clock gates held after the tree

# Keep every clock gate as the tree builder sized it, so that later repairs move no gated branch
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set_dont_touch $gates
puts "Held [llength $gates] clock gates as the tree left them"

# Trim the root delay to the registers' planned mean arrival
# The tree builder's choice of levels moved the whole tree by 35 ps between netlists. Each stage of the root chain
# is sized in turn, the last first, to bring the mean of the registers' midway arrival at the slow corner nearest
# CLOCK_ROOT_TARGET, release 1.1's mean at this stage, so that port registers keep release 1.1's arrival.
if {[info exists ::env(CLOCK_ROOT_TARGET)] && [llength [get_cells -quiet clock_delay_*]]} {
  source $::env(ESTIMATE_RULES_TCL)
  estimate_parasitics -placement
  set slow [lindex [sta::scenes] 0]
  foreach scene [sta::scenes] {
    if {[regexp -nocase {^(slow|ss|wc)} [$scene name]]} { set slow $scene }
  }
  set slow [$slow name]
  proc root_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 973 "No clock arrival at [get_full_name $pin]."
    }
    expr {($early + $late) / 2}
  }
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} { lappend sinks $pin }
  }
  set sum 0.0
  foreach pin $sinks { set sum [expr {$sum + [root_arrival $pin $slow]}] }
  set mean [expr {$sum / [llength $sinks]}]
  set stages [lsort -dictionary -decreasing [lmap cell [get_cells clock_delay_*] { get_full_name $cell }]]
  set probe [get_pins [lindex $stages 0]/Y]
  set start [root_arrival $probe $slow]
  set shortfall [expr {$::env(CLOCK_ROOT_TARGET) - $mean}]
  puts [format "register mean at %s: %.1f ps over %d pins, target %s ps" $slow $mean [llength $sinks] \
    $::env(CLOCK_ROOT_TARGET)]
  foreach stage $stages {
    set moved [expr {[root_arrival $probe $slow] - $start}]
    if {abs($shortfall - $moved) < 5.0} { break }
    unset_dont_touch [get_cells $stage]
    set best [get_property [get_cells $stage] ref_name]
    set best_gap [expr {abs($shortfall - $moved)}]
    foreach size {BUFx16f BUFx12f BUFx8 BUFx6f BUFx4f BUFx4 BUFx3 BUFx2} {
      replace_cell $stage ${size}_ASAP7_75t_L
      set gap [expr {abs($shortfall - ([root_arrival $probe $slow] - $start))}]
      if {$gap < $best_gap} {
        set best ${size}_ASAP7_75t_L
        set best_gap $gap
      }
    }
    replace_cell $stage $best
    set_dont_touch [get_cells $stage]
    puts [format "%s: %s, root moved by %.1f ps" $stage $best [expr {[root_arrival $probe $slow] - $start}]]
  }
  detailed_placement
  set moved [expr {[root_arrival $probe $slow] - $start}]
  puts [format "register mean at %s after the root trim: about %.1f ps" $slow [expr {$mean + $moved}]]
}

source $::env(FLOW_ROOT)/flow/cts_after.tcl
