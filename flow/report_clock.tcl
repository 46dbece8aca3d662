# Clock insertion at each corner

# Read the early and late arrival of the clock's rising edge at a pin, in ps
proc clock_arrival_at {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set clock_sinks {}
set memory_sinks {}
set block_sinks {}
set spare_sinks 0
foreach pin [all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[regexp {^spare_\d+_dff_\d+$} [$inst getName]]} {
    incr spare_sinks
  } elseif {[$master isBlock]} {
    if {[regexp {^fake} [$master getName]]} { lappend memory_sinks $pin } else { lappend block_sinks $pin }
  } elseif {![string match ICG* [$master getName]]} {
    lappend clock_sinks $pin
  }
}

if {$spare_sinks} { puts "Clock report: $spare_sinks spare flip-flops left out" }

# Summarize each group of sinks: mean of the midway arrivals, earliest early, latest late, and the spread
set clock_report {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {group pins} [list registers $clock_sinks memories $memory_sinks blocks $block_sinks] {
    if {![llength $pins]} { continue }
    set sum 0.0
    set count 0
    set earliest {}
    set latest {}
    set low {}
    set high {}
    foreach pin $pins {
      set times [clock_arrival_at $pin $corner]
      if {![llength $times]} { continue }
      lassign $times early late
      set middle [expr {($early + $late) / 2}]
      set sum [expr {$sum + $middle}]
      incr count
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest eq "" || $late > $latest} { set latest $late }
      if {$low eq "" || $middle < $low} { set low $middle }
      if {$high eq "" || $middle > $high} { set high $middle }
    }
    if {!$count} { continue }
    set line [format "%-5s %-9s %5d sinks: mean %6.1f, midway %6.1f to %6.1f (spread %5.1f),\
 earliest %6.1f, latest %6.1f ps" $corner $group $count [expr {$sum / $count}] $low $high [expr {$high - $low}] \
      $earliest $latest]
    puts $line
    lappend clock_report $line
  }
}
with_output_to_variable skew_text { report_clock_skew -include_internal_latency }
with_output_to_variable latency_text { report_clock_latency -include_internal_latency }
puts $skew_text

# Keep the figures beside the stage's reports
set channel [open $::env(REPORTS_DIR)/$::clock_report_stem.rpt w]
puts $channel [join $clock_report \n]
puts $channel $latency_text
puts $channel $skew_text
close $channel
