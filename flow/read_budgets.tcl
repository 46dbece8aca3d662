# Port budgets from the built tree

# Read the constraints again, so that the port budgets count from the clock as it stands. Scan enable is left free, so
# that the shift paths get hold repair too.
set ::clock_tree_built 1
set ::scan_en_free 1

# Make each scene answer to its own name as a command, as the constraints expect when they look up a corner.
# Where the timer's scene handles are no Tcl commands, they would otherwise take the handle for the name.
proc scene_name {name method} { return $name }
foreach scene [sta::scenes] {
  if {![llength [info commands $scene]]} {
    interp alias {} ::$scene {} scene_name [$scene name]
  }
}
unset_case_analysis [get_ports scan_en]
source $::env(BILLOW_SDC)

# Time scan enable for hold alone. It changes only in shift mode, whose period is 10 ns, so its setup paths at
# the function clock, into every scan mux and clock gate, are false.
set_false_path -setup -from [get_ports scan_en]
