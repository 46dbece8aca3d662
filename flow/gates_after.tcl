# Clock gates held after the tree

# Keep every clock gate as the tree builder sized it, so that later repairs move no gated branch
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set_dont_touch $gates
puts "Held [llength $gates] clock gates as the tree left them"

# Clock each gated memory from a branch of its own, taken this many tree levels above the leaf that its gate sits
# on, so that the memory is clocked ahead of the registers that write it, which shortens the hold padding on its
# inputs. The branch buffer is small and stands beside the buffer that it is taken from, so that the tree above
# carries no more than one small pin, and no branch is taken from the clock port's own net.
#
# With MEMORY_CLOCK_LEAD set, the branch is taken no higher than keeps the memory's clock at most that many ps ahead
# of its leaf at the slow corner (estimated parasitics), one level lower at a time, and not at all if even the lowest
# branch leads by more: memory clock pins count in the skew over both levels, whose limit an unbounded lead breaks.
if {[info exists ::env(MEMORY_CLOCK_LEVELS)] && $::env(MEMORY_CLOCK_LEVELS) > 1} {
  set block [ord::get_db_block]
  set branches {}
  set lead_cap ""
  if {[info exists ::env(MEMORY_CLOCK_LEAD)] && $::env(MEMORY_CLOCK_LEAD) ne ""} {
    set lead_cap $::env(MEMORY_CLOCK_LEAD)
    source $::env(ESTIMATE_RULES_TCL)
    estimate_parasitics -placement
    set lead_scene [lindex [sta::scenes] 0]
    foreach scene [sta::scenes] {
      if {[regexp -nocase {^(slow|ss|wc)} [$scene name]]} { set lead_scene $scene }
    }
    set lead_scene [$lead_scene name]
    proc gate_clock_arrival {gate scene} {
      set pin {}
      foreach candidate [get_pins -of_objects $gate] {
        if {[get_property $candidate lib_pin_name] eq "CLK"} { lappend pin $candidate }
      }
      if {[llength $pin] != 1} { utl::error FLW 974 "No single CLK pin on [get_full_name $gate]." }
      with_output_to_variable text { report_arrival -scene $scene -digits 3 [lindex $pin 0] }
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 975 "No clock arrival at [get_full_name $gate] CLK."
      }
      expr {($early + $late) / 2}
    }
  }
  foreach gate $gates {
    set inst [sta::sta_to_db_inst $gate]
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net eq "NULL"} { continue }

    # Follow the gate's clock through the buffers below it to its memories and registers
    set memories 0
    set registers 0
    set nets [list $output_net]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          incr memories
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        } else {
          incr registers
        }
      }
    }
    if {!$memories || $registers} { continue }

    # Climb the tree from the gate's leaf
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set net $leaf
    set source NULL
    set candidates {}
    for {set level 0} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} { break }
      set above [[$driver findITerm A] getNet]
      if {[llength [$above getBTerms]]} { break }
      set source $driver
      set net $above
      lappend candidates [list $driver $above]
    }
    if {$source eq "NULL" || $net eq $leaf} { continue }
    if {$lead_cap ne ""} { set before [gate_clock_arrival $gate $lead_scene] }

    # Branch off beside the source's own buffer
    set name "clock_memory_branch_[llength $branches]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MEMORY_BRANCH_CELL)] $name]
    set branch_net [odb::dbNet_create $block "${name}_clk"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
    unset_dont_touch $gate
    $clock_pin disconnect
    $clock_pin connect $branch_net
    set_dont_touch $gate

    # Bound the lead: step the branch down a level while it leads the leaf by more than the cap
    if {$lead_cap ne ""} {
      set level [llength $candidates]
      while 1 {
        estimate_parasitics -placement
        set lead [expr {$before - [gate_clock_arrival $gate $lead_scene]}]
        puts [format "Memory gate %s: branch %d levels up leads its leaf by %.1f ps" [$inst getName] $level $lead]
        if {$lead <= $lead_cap || $level <= 1} { break }
        incr level -1
        lassign [lindex $candidates [expr {$level - 1}]] source net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
        $buffer setLocation {*}[$source getLocation]
      }
      if {$lead > $lead_cap} {
        unset_dont_touch $gate
        $clock_pin disconnect
        $clock_pin connect $leaf
        set_dont_touch $gate
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch_net
        estimate_parasitics -placement
        puts [format "Memory gate %s stays on its leaf: even one level up leads by more than %s ps" \
          [$inst getName] $lead_cap]
        continue
      }
    }
    lappend branches $name
    puts "Memory gate [$inst getName] clocked by $name from [$net getName]"
  }
  if {[llength $branches]} {
    global_connect
    detailed_placement
    set_dont_touch [get_cells $branches]
  }
  puts "Clocked [llength $branches] memory gates from branches up to $::env(MEMORY_CLOCK_LEVELS) levels above their leaves"
}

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
  set spares 0
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[regexp {^spare_\d+_dff_\d+$} [$inst getName]]} {
      incr spares
      continue
    }
    if {![$master isBlock] && ![string match ICG* [$master getName]]} { lappend sinks $pin }
  }
  puts "Root trim: $spares spare flip-flops left out"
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

# Reorder the scan chains by clock leaf, ahead of hold repair
if {[info exists ::env(SCAN_REORDER_TCL)]} {
  source $::env(SCAN_REORDER_TCL)
}

source $::env(FLOW_ROOT)/flow/cts_after.tcl
