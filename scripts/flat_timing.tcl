# Flat timing of both levels

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "flat timing: $name is not set"
  }
  return $::env($name)
}

proc readable {name} {
  foreach path [setting $name] {
    if {![file readable $path] || [file size $path] == 0} {
      error "flat timing: $name names $path, which is missing or empty"
    }
  }
  return [setting $name]
}

# Keep the settings apart, because the constraints run at the global level and set names of their own
array set flat [list mode [setting FLAT_MODE] corner [setting FLAT_CORNER] role [setting FLAT_ROLE] \
  out [setting FLAT_OUT] slices [setting FLAT_SLICES] started [clock seconds]]
file mkdir $flat(out)
puts "== flat timing, $flat(mode) mode at $flat(corner)"

# Read the views and both netlists
foreach lef [expr {[info exists ::env(FLAT_LEFS)] ? [readable FLAT_LEFS] : {}}] {
  read_lef $lef
}
foreach lib [readable FLAT_LIBS] {
  read_liberty $lib
}
read_verilog [readable FLAT_TOP_NETLIST]
read_verilog [readable FLAT_SLICE_NETLIST]
link_design -hier billow_top

# Check that every copy of the slice is linked to its netlist
# The linker renames the module of each further copy after its instance, as billow_slice_u_slice1.
foreach slice $flat(slices) {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || ![regexp {^billow_slice(_.*)?$} [get_property $cell ref_name]]
      || ![get_property $cell is_hierarchical]} {
    error "flat timing: $slice is not a linked billow_slice"
  }
}
puts "linked billow_top with [llength $flat(slices)] slices"

# Read the top's wires, then each slice's into its own instance
proc read_wires {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/"} {
    error "flat timing: $file divides names by $divider, where the netlists use /"
  }
  read_spef {*}$args $file
}
set flat(top_spef) [readable FLAT_TOP_SPEF]
set flat(slice_spef) [readable FLAT_SLICE_SPEF]
read_wires $flat(top_spef)
foreach slice $flat(slices) {
  read_wires $flat(slice_spef) -path $slice
}

# Constrain the top in this mode, as sign-off does after the tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $flat(mode)
set ::env(SIGNOFF_CORNER) $flat(corner)
set ::env(SIGNOFF_ROLE) $flat(role)
read_sdc [readable FLAT_TOP_SDC]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Take the slice's own derates on its macros from its constraints
# The top's file derates only the top's memories, and the line stores inside the slices have a typical view too.
set channel [open [readable FLAT_SLICE_SDC]]
set slice_derates 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr slice_derates
  }
}
close $channel
puts "slice macro derates taken: $slice_derates"

# Read the top's wires again, since a load set by the constraints is not seen on a net that was already timed
read_wires $flat(top_spef)

# Fail on a driven net without wires, except tie-offs and pins that drive nothing
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $text] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend bare $name
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { continue }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} { continue }
  lappend bare $name
}
puts "unannotated nets with loads: [llength $bare]"
if {[llength $bare]} {
  error "flat timing: [llength $bare] driven nets have no wires, such as [lrange $bare 0 4]"
}

# Summarize setup and hold, and list every failing endpoint
proc endpoints {kind} {
  with_output_to_variable text {
    report_checks -path_delay $kind -format end -group_path_count 1000000 -slack_max 0 -digits 2
  }
  regexp -all -inline -line {^(\S+) .*\s(-[0-9.]+) \(VIOLATED\)\s*$} $text
}
set summary [open $flat(out)/summary.tsv.part w]
puts $summary "mode\t$flat(mode)"
puts $summary "corner\t$flat(corner)"
foreach {kind label} {max setup min hold} {
  set failing [open $flat(out)/${label}_failing.tsv w]
  set count 0
  foreach {line pin slack} [endpoints $kind] {
    puts $failing "$pin\t$slack"
    incr count
  }
  close $failing
  set wns [sta::worst_slack -$kind]
  set tns [sta::total_negative_slack -$kind]
  puts $summary [format "%s_wns\t%.2f" $label $wns]
  puts $summary [format "%s_tns\t%.2f" $label $tns]
  puts $summary "${label}_failing\t$count"
  puts [format "%-5s WNS %8.2f ps, TNS %10.2f ps, %d failing endpoints" $label $wns $tns $count]
  with_output_to_variable paths {
    report_checks -path_delay $kind -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
      -digits 2
  }
  set channel [open $flat(out)/$label.rpt w]
  puts $channel $paths
  close $channel
}

# Report the paths through named nets and to named ports, for a change that a run has to read
foreach name [expr {[info exists ::env(FLAT_THROUGH)] ? $::env(FLAT_THROUGH) : {}}] {
  set nets [get_nets -quiet $name]
  if {![llength $nets]} { error "flat timing: no net $name to report through" }
  with_output_to_variable paths {
    report_checks -through $nets -path_delay [expr {$flat(role) eq "slow" ? "max" : "min"}] \
      -format full_clock_expanded -fields {slew cap} -digits 2
  }
  set channel [open $flat(out)/through_$name.rpt w]
  puts $channel $paths
  close $channel
  regexp -line {^\s*(-?[0-9.]+)\s+slack} $paths -> slack
  puts "through $name: slack $slack ps"
}
foreach pattern [expr {[info exists ::env(FLAT_TO_PORTS)] ? $::env(FLAT_TO_PORTS) : {}}] {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} { error "flat timing: no port $pattern to report" }
  with_output_to_variable paths {
    report_checks -to $ports -path_delay [expr {$flat(role) eq "slow" ? "max" : "min"}] -format end \
      -group_path_count 100 -digits 2
  }
  set channel [open $flat(out)/to_[string map {* all} $pattern].rpt w]
  puts $channel $paths
  close $channel
}

# Read the uncertainty that the constraints put on each check from the worst path
foreach {kind label} {max setup min hold} {
  with_output_to_variable paths { report_checks -path_delay $kind -format full_clock_expanded -digits 3 }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $paths -> uncertainty]} {
    error "flat timing: no clock uncertainty on the worst $label path"
  }
  puts $summary [format "%s_uncertainty\t%.3f" $label [expr {abs($uncertainty)}]]
}
puts $summary [format "period\t%.3f" [get_property [get_clocks clk] period]]

# Clock arrival at every flip-flop and memory, from the top's clk pin
# Clock gates are left out, because they are no sinks of the tree.
set source [get_property [get_ports clk] arrival_max_rise]
puts $summary [format "clk_port_arrival\t%.3f" $source]
set sinks [open $flat(out)/clock_sinks.tsv w]
puts $sinks "pin\tlevel\tkind\tcell\tearly\tlate"
set counts [dict create flop 0 memory 0 gate 0 spare 0 missing 0]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {[get_property $inst is_clock_gate]} {
    dict incr counts gate
    continue
  }

  # Spare flip-flops have their clock tied low, by name
  if {[regexp {(^|/)spare_\d+_dff_\d+$} [get_full_name $inst]]} {
    dict incr counts spare
    continue
  }
  set kind [expr {[get_property $inst is_macro] || [get_property $inst is_memory] ? "memory" : "flop"}]
  set name [get_full_name $pin]
  set level spine
  foreach slice $flat(slices) {
    if {[string match $slice/* $name]} { set level $slice }
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    dict incr counts missing
    puts $sinks "$name\t$level\t$kind\t$cell\t-\t-"
    continue
  }
  dict incr counts $kind
  puts $sinks [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $level $kind $cell \
    [expr {$early - $source}] [expr {$late - $source}]]
}
close $sinks
dict for {kind count} $counts {
  puts $summary "sinks_$kind\t$count"
}
puts "clock sinks: [dict get $counts flop] flip-flops, [dict get $counts memory] memories,\
  [dict get $counts gate] clock gates and [dict get $counts spare] spare flip-flops left out,\
  [dict get $counts missing] without a clock"

# Count the sequential cells of the netlist, so that a sink missed by the timer shows
set sequential 0
set memories 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst is_clock_gate]} { continue }
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    incr memories
  } elseif {[get_property $inst is_sequential] && ![regexp {(^|/)spare_\d+_dff_\d+$} [get_full_name $inst]]} {
    incr sequential
  }
}
puts $summary "flop_cells\t$sequential"
puts $summary "memory_cells\t$memories"

# Time every slice pin against the mean clock arrival of that slice's own registers
set ports [open $flat(out)/slice_ports.tsv w]
puts $ports "slice\tport\tdirection\tmean\tarrival_max\tarrival_min\trequired_max\trequired_min"
foreach slice $flat(slices) {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![string match $slice/* [get_full_name $pin]] || [get_property $inst is_macro]
        || [get_property $inst is_clock_gate]} { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { continue }
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    error "flat timing: no clocked register in $slice"
  }
  set mean [expr {$total / $count}]
  puts $summary [format "mean_%s\t%.3f" $slice $mean]
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} { continue }
    set times {}
    foreach property {arrival_max arrival_min required_max required_min} {
      set value [get_property $pin $property]
      lappend times [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.3f $value] : "-"}]
    }
    puts $ports [join [list $slice $port [get_property $pin direction] [format %.3f $mean] {*}$times] \t]
  }
}
close $ports

# Least margin of each port group, from the ports or to them
proc worst_path {kind args} {
  set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
  if {$path eq ""} {
    return [list - - -]
  }
  list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
set groups [open $flat(out)/port_groups.tsv w]
puts $groups "group\tdirection\tcheck\tslack\tstart\tend"
foreach group {bl_* fab_* rst_n scan_*} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $group]
    if {![llength $ports]} { continue }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {kind label} {max setup min hold} {
      puts $groups [join [list $group $direction $label {*}[worst_path $kind $side $ports]] \t]
    }
  }
}
close $groups

puts $summary "seconds\t[expr {[clock seconds] - $flat(started)}]"
close $summary
file rename -force $flat(out)/summary.tsv.part $flat(out)/summary.tsv
puts "== flat timing, $flat(mode) mode at $flat(corner), written to $flat(out) in [expr {[clock seconds] - $flat(started)}] s"
