# Threshold recovery after detailed routing (release 1.3)
#
# Swap data cells from low to regular threshold where the paths through them keep their setup margin at the slow
# corner and their hold margin at the fast one. A regular-threshold twin has the low one's footprint, pins and
# obstructions, and differs only in its threshold layer, so every routed wire stays as it is. The clock network (tree
# buffers, root delay buffers, clock gates and the memories' clock buffers) and the registers are held: recovery there
# would move clock arrival and the registers' own setup and hold. Sizes are not recovered here, because another size
# has other pin shapes and would need its nets routed again.

set block [ord::get_db_block]
set setup_target $::env(RECOVER_SETUP_MARGIN)
set hold_target $::env(RECOVER_HOLD_MARGIN)
set slow [lindex [sta::scenes] 0]
set fast [lindex [sta::scenes] end]
foreach scene [sta::scenes] {
  if {[regexp -nocase {^(slow|ss|wc)} [$scene name]]} { set slow $scene }
  if {[regexp -nocase {^(fast|ff|bc)} [$scene name]]} { set fast $scene }
}
set slow [$slow name]
set fast [$fast name]

# Extract the routed wires, as the final report does
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_recover.spef
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}

proc recover_summary {label} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "%-9s %-5s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Worst slack of the paths through a pin at one corner; a large value where no timed path goes through it
proc through_slack {kind corner pin} {
  set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $pin] 0]
  if {$path eq ""} { return 1e6 }
  return [get_property $path slack]
}

# The clock network: every cell reached from a clock port through buffers, inverters and clock gates
set held {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net ne "NULL"} { lappend nets $net }
  }
}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} { continue }
    dict set held [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
}
set clock_cells [dict size $held]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { dict set held [$inst getName] 1 }
}
puts "held: $clock_cells clock network cells, [expr {[dict size $held] - $clock_cells}] registers"

recover_summary before
set before_power [lindex [sta::design_power [sta::cmd_scene]] 3]

# Setup floor (RECOVER_SETUP_FLOOR, ps), before recovery: on the worst path to each endpoint under the floor at the
# slow corner, regular-threshold data cells go to low threshold where hold through them keeps its margin at the fast
# corner, in rounds until no cell changes. The same twin footprint keeps every wire. Cells changed here are held
# from recovery, and listed in 5_2_setup_floor.tsv.
if {[info exists ::env(RECOVER_SETUP_FLOOR)] && $::env(RECOVER_SETUP_FLOOR) ne ""} {
  set floor $::env(RECOVER_SETUP_FLOOR)
  set floor_file [open $::env(RESULTS_DIR)/5_2_setup_floor.tsv w]
  puts $floor_file "instance\tfrom\tto"
  set raised 0
  for {set round 0} {$round < 4} {incr round} {
    set paths [find_timing_paths -path_delay max -corner $slow -slack_max $floor -group_path_count 100000 \
      -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {![llength $cell]} { continue }
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $held $name] || ![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} { continue }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[ord::get_db] findMaster $twin] eq "NULL"} { continue }
        replace_cell $name $twin
        set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
        if {[through_slack min $fast $output] < $hold_target} {
          replace_cell $name $master
          continue
        }
        puts $floor_file "$name\t$master\t$twin"
        dict set held $name 1
        incr raised
        incr changed
      }
    }
    if {!$changed} { break }
  }
  close $floor_file
  puts "setup floor: $raised regular-threshold data cells to low threshold on paths under $floor ps at $slow"
  recover_summary floor
}

# Candidates: low-threshold data cells with a regular twin, the most setup slack first
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $held $name] || [$inst isFixed] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
    continue
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [$inst isDoNotTouch]} { continue }
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {![llength $outputs]} { continue }
  lappend candidates [list $name $master $twin [through_slack max $slow [lindex $outputs 0]]]
}
puts "candidates: [llength $candidates] low-threshold data cells"

set swapped 0
set kept 0
set changes [open $::env(RESULTS_DIR)/5_2_recover_vt.tsv w]
puts $changes "instance\tfrom\tto"
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate name master twin
  set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  if {[through_slack max $slow $output] < $setup_target} {
    incr kept
    continue
  }
  replace_cell $name $twin
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set ok [expr {[through_slack max $slow $output] >= $setup_target && [through_slack min $fast $output] >= $hold_target}]
  foreach pin $inputs {
    # The twin's input load reaches the paths through its driver to the driver's other loads
    if {!$ok} { break }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    foreach through [concat $pin $drivers] {
      set ok [expr {$ok && [through_slack max $slow $through] >= $setup_target}]
    }
  }
  if {$ok} {
    puts $changes "$name\t$master\t$twin"
    incr swapped
  } else {
    replace_cell $name $master
    incr kept
  }
}
close $changes
puts "threshold recovery: $swapped cells to regular threshold, $kept kept low"
recover_summary after
set after_power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power at %s: %.4f mW before, %.4f mW after" [[sta::cmd_scene] name] [expr {$before_power * 1e3}] \
  [expr {$after_power * 1e3}]]
