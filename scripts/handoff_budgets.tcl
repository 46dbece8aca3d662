# Slice port budgets as the timer reads them

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Read the mode's constraints as sign-off does, but with the tree taken as unbuilt
# Every delay then counts from the clock edge and carries no reference pin. The figures are the same as after the
# tree, where they count from the register nearest the mean arrival.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "Wrote $::env(HANDOFF_OUT)"

# List the ports of each budget group
set channel [open $::env(HANDOFF_GROUPS) w]
foreach {pattern input output} $::slice_budgets {
  foreach port [get_ports -quiet $pattern] {
    puts $channel "[get_full_name $port]\t$pattern"
  }
}
close $channel
puts "Wrote $::env(HANDOFF_GROUPS)"
