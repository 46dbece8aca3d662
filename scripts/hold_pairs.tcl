# Hold paths through the internal hold buffers

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "hold pairs: $name is not set"
  }
  return $::env($name)
}

proc readable {name} {
  foreach path [setting $name] {
    if {![file readable $path] || [file size $path] == 0} {
      error "hold pairs: $name names $path, which is missing or empty"
    }
  }
  return [setting $name]
}

array set hold [list design [setting HOLD_DESIGN] corner [setting HOLD_CORNER] role [setting HOLD_ROLE] \
  out [setting HOLD_OUT] started [clock seconds]]
puts "== hold pairs of $hold(design) at $hold(corner)"

# Read the views, the netlist and its wires
if {[info exists ::env(HOLD_LEFS)]} {
  foreach lef [readable HOLD_LEFS] {
    read_lef $lef
  }
}
foreach lib [readable HOLD_LIBS] {
  read_liberty $lib
}
read_verilog [readable HOLD_NETLIST]
link_design $hold(design)
read_spef [readable HOLD_SPEF]

# Constrain the level in function mode after the tree, as a session of one corner
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $hold(corner)
set ::env(SIGNOFF_ROLE) $hold(role)
read_sdc [readable HOLD_SDC]
set_propagated_clock [all_clocks]
puts "constrained after [expr {[clock seconds] - $hold(started)}] s"

# Read the request
set channel [open [readable HOLD_REQUEST]]
set pins {}
set buffers {}
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    pin { lappend pins [lindex $line 1] }
    hold { lappend buffers [lindex $line 1] }
    "" {}
    default { error "hold pairs: cannot read the request line '$line'" }
  }
}
close $channel
puts "request: [llength $pins] clock pins, [llength $buffers] hold buffers"

set out [open $hold(out).part w]

# Write the early and late rising arrival of every clock pin
set missing 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts $out "missing\t$name"
    incr missing
    continue
  }
  puts $out [format "arrival\t%s\t%s\t%s" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Write the worst hold path through each buffer
set done 0
foreach name $buffers {
  set pin [get_pins -quiet $name/A]
  if {![llength $pin]} {
    puts $out "missing\t$name/A"
    incr missing
    continue
  }
  # Build the body as a list, because OpenSTA runs it in a scope of its own where $pin is unknown
  with_output_to_variable text [list report_checks -path_delay min -through $pin -format full_clock_expanded \
    -digits 3]
  puts $out "== hold $name"
  puts $out $text
  puts $out "== end"
  incr done
  if {$done % 500 == 0} {
    puts "reported $done of [llength $buffers] hold paths"
  }
}
close $out
file rename -force $hold(out).part $hold(out)
puts "reported $done hold paths, $missing names missing, in [expr {[clock seconds] - $hold(started)}] s"
