# Constraints resolved at one corner

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "resolved constraints: $name is not set"
  }
  return $::env($name)
}

proc readable {name} {
  foreach path [setting $name] {
    if {![file readable $path] || [file size $path] == 0} {
      error "resolved constraints: $name names $path, which is missing or empty"
    }
  }
  return [setting $name]
}

set resolve(sdc) [readable RESOLVE_SDC]
set resolve(spef) [readable RESOLVE_SPEF]
set resolve(slacks) [setting RESOLVE_SLACKS]
set resolve(out) [expr {[info exists ::env(RESOLVE_OUT)] ? $::env(RESOLVE_OUT) : ""}]
puts "== [expr {$resolve(out) eq "" ? "reading" : "resolving"}] $resolve(sdc) at [setting SIGNOFF_CORNER]"

# Read the corner's views and the routed level
foreach lib [readable RESOLVE_LIBS] {
  read_liberty $lib
}
read_db [readable RESOLVE_DB]
read_spef $resolve(spef)

# Constrain the level as sign-off does after the tree
# A resolved file must stand alone, so it is read with no flag set and with the helper's procedures failing.
if {$resolve(out) ne ""} {
  set ::clock_tree_built 1
  foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    set ::$name [setting $name]
  }
  read_sdc $resolve(sdc)
  set_propagated_clock [all_clocks]
} else {
  foreach name {at_mean_arrival mean_clock_arrival} {
    proc ::$name {args} "error \"resolved constraints: $name is called, which only the sign-off helper defines\""
  }
  read_sdc $resolve(sdc)
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the wires again, because the helper asks for arrivals before the loads are set, and the timer keeps the
# nets' reduced models from then on
read_spef $resolve(spef)

# Write the constraints as the timer holds them
if {$resolve(out) ne ""} {
  write_sdc -no_timestamp -digits 4 $resolve(out)
  puts "Wrote $resolve(out)"
}

# Report the worst slacks, and the worst slack of each port
proc slack {value} {
  if {abs($value) > 1e20} {
    return inf
  }
  return [format %.3f $value]
}

set channel [open $resolve(slacks) w]
puts $channel "worst\tsetup\t[slack [sta::worst_slack -max]]"
puts $channel "worst\thold\t[slack [sta::worst_slack -min]]"
set ports 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  puts $channel "port\t$name\t[get_property $port direction]\t[slack [get_property $port slack_max]]\t[slack [get_property $port slack_min]]"
  incr ports
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $channel "clock\t[get_full_name $source]\t[get_full_name $clock]"
  }
}
close $channel
puts "setup [slack [sta::worst_slack -max]] ps, hold [slack [sta::worst_slack -min]] ps, $ports ports"
puts "Wrote $resolve(slacks)"
