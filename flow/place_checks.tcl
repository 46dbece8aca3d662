# Checks after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Check that every endpoint is constrained and the constraints are complete
with_output_to_variable setup_report { check_setup -verbose }

# Leave out the spare flip-flops by name, whose clock is tied low, and keep every other item
set blocks {}
set spare_items 0
foreach line [split [string trim $setup_report] \n] {
  if {[regexp {^\s} $line] && [llength $blocks]} {
    if {[regexp {^\s*spare_\d+_dff_\d+/} $line]} {
      incr spare_items
      lset blocks end 2 1
    } else {
      lset blocks end 1 [concat [lindex $blocks end 1] [list $line]]
    }
  } elseif {$line ne ""} {
    lappend blocks [list $line {} 0]
  }
}
set kept {}
foreach block_entry $blocks {
  lassign $block_entry header items spared
  if {[llength $items] || !$spared} { lappend kept $header {*}$items }
}
puts "check_setup: $spare_items items of spare flip-flops left out"
set setup_report [join $kept \n]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports gaps in the constraints"
} else {
  puts "check_setup: clean"
}

# Read the constraints again, counting each pattern that matches nothing
namespace eval ::unmatched {
  variable found {}
  variable commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}
proc ::unmatched::wrap {command args} {
  set options {}
  set patterns {}
  set checked 1
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -glob -- $word {
      -of_objects { set checked 0; lappend options $word [lindex $args [incr index]] }
      -filter { lappend options $word [lindex $args [incr index]] }
      -quiet { set checked 0 }
      -* { lappend options $word }
      default { lappend patterns {*}$word }
    }
  }
  if {$checked} {
    foreach pattern $patterns {
      if {[llength [::unmatched::$command {*}$options -quiet $pattern]] == 0} {
        lappend ::unmatched::found "$command $pattern"
      }
    }
  }
  return [::unmatched::$command {*}$args]
}
foreach command $::unmatched::commands {
  rename ::$command ::unmatched::$command
  proc ::$command {args} "::unmatched::wrap $command {*}\$args"
}
set sdc_error [catch { source $::env(BILLOW_SDC) } message]
foreach command $::unmatched::commands {
  rename ::$command {}
  rename ::unmatched::$command ::$command
}
if {$sdc_error} {
  lappend failures "the constraints could not be read again: $message"
}
if {[llength $::unmatched::found] > 0} {
  foreach item [lsort -unique $::unmatched::found] { puts "Matches nothing: $item" }
  lappend failures "[llength [lsort -unique $::unmatched::found]] constraint patterns match nothing"
} else {
  puts "Constraint patterns: all match"
}

# Check that every macro is placed, fixed, inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Macro $name is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    puts "Macro $name is turned to [$inst getOrient]"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Macro $name leaves the core"
    incr macro_faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "Macro $name is off the manufacturing grid"
    incr macro_faults
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} { continue }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macros $name and [$other getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults > 0} {
  lappend failures "$macro_faults macro placement faults"
} else {
  puts "Macros: [llength $macros] placed legally"
}

# Check that every supply pin of every cell is on a supply net
set unjoined {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unjoined "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unjoined] > 0} {
  lappend failures "[llength $unjoined] supply pins are unconnected, such as [lrange $unjoined 0 4]"
} else {
  puts "Supply pins: all connected"
}
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net -floorplanning } message]} {
    lappend failures "the $net grid is not connected: $message"
  } else {
    puts "Grid $net: connected"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures { puts "FAIL: $failure" }
  utl::error FLW 941 "[llength $failures] checks after global placement failed."
}
puts "Checks after global placement: all passed"
