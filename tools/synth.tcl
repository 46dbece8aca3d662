# Billow-RFC synthesis

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS [file dirname $out]]
file mkdir $reports
puts "synthesis of $top into $out"

set_thread_count [setting SYNTH_THREADS 8]

# Read the cell libraries first, since the first one sets the units
foreach lib [setting SYNTH_CELL_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }

# Bar flops without a scan twin, so that every register can be swapped after the floorplan
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW] -per_port

# Keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Read the sources, with the macros and hardened blocks as black boxes
set sources [setting SYNTH_SOURCES]
set text ""
foreach file $sources {
  set channel [open $file]
  append text [read $channel] "\n"
  close $channel
}
set boxes {}
foreach box [setting SYNTH_BLACKBOXES] {
  if {[regexp "\\mmodule\\s+$box\\M" $text]} { lappend boxes -blackbox $box }
}
set includes {}
foreach dir [setting SYNTH_INCLUDE_DIRS] { lappend includes -include $dir }
read_rtl -top $top {*}$includes {*}$boxes {*}$sources

# Read the constraints, which may source the clock-arrival helper
set sdc_dirs {}
foreach dir [setting SYNTH_SDC_DIRS] { lappend sdc_dirs -read_dir $dir }
read_sdc {*}$sdc_dirs [setting SYNTH_SDC]

# Gate the clock of register banks that share an enable, where asked, except the listed registers
set gate [setting SYNTH_CLOCK_GATE]
if {$gate ne ""} {
  set except {}
  set except_file [setting SYNTH_CLOCK_GATE_EXCEPT]
  if {$except_file ne ""} {
    set channel [open $except_file]
    set except [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set_clock_gating -cells $gate -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 8] \
    -max_bits [setting SYNTH_CLOCK_GATE_MAX_BITS 16] -except $except
  puts "clock gating with $gate, [llength $except] register words kept on their multiplexers"
}

# Keep the inner stages where asked, as hints for the equivalence check
set options {}
if {[setting SYNTH_STAGES] ne ""} { lappend options -stages [setting SYNTH_STAGES] }
synthesize -effort [setting SYNTH_EFFORT medium] {*}$options
if {$gate ne "" && [setting SYNTH_STAGES] ne ""} { write_hints [setting SYNTH_STAGES]/gating }

# Write the netlist and the reports
write_netlist $out
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
puts "synthesis of $top done"
