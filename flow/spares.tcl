# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cluster_count $::env(SPARE_CLUSTERS)

# Members of a cluster: name, function and cell. The buffer and one NAND2 are LVT, because a threshold swap is a
# base-layer change and a late change may sit on a setup-critical path.
set members {
  nand2_0 nand2 NAND2x1_ASAP7_75t_L
  nand2_1 nand2 NAND2x1_ASAP7_75t_R
  nor2_0 nor2 NOR2x1_ASAP7_75t_R
  nor2_1 nor2 NOR2x1_ASAP7_75t_R
  inv_0 inv INVx2_ASAP7_75t_R
  inv_1 inv INVx2_ASAP7_75t_R
  xor2_0 xor2 XOR2x1_ASAP7_75t_R
  aoi22_0 aoi22 AOI22x1_ASAP7_75t_R
  oai22_0 oai22 OAI22x1_ASAP7_75t_R
  buf_0 buf BUFx4_ASAP7_75t_L
  dff_0 dff SDFHx1_ASAP7_75t_R
  dff_1 dff SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Collect the registers' places, since late changes land next to registers
set registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $name] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName]]
  }
}
set register_count [llength $registers]
if {$register_count < $cluster_count} {
  utl::error FLW 951 "Only $register_count registers for $cluster_count spare clusters."
}
puts "Spares: $cluster_count clusters over $register_count registers"

# Find the cluster centres from the registers' places
set sites_in $::env(RESULTS_DIR)/3_3_spare_registers.tsv
set sites_out $::env(RESULTS_DIR)/3_3_spare_sites.tsv
set channel [open $sites_in w]
foreach register $registers { puts $channel [join $register \t] }
close $channel

# Keep the sites clear of the memories' pins, which need room for hold buffers
set keepout $::env(RESULTS_DIR)/3_3_spare_keepout.txt
set clearance [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
set channel [open $keepout w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^fake} [[$inst getMaster] getName]]} { continue }
  set pin_boxes {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend pin_boxes [$iterm getBBox] }
  }
  if {![llength $pin_boxes]} { continue }
  set x0 [tcl::mathfunc::min {*}[lmap box $pin_boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $pin_boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $pin_boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $pin_boxes { $box yMax }]]
  puts $channel "[expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]"
}
close $channel
puts [exec python3 $::env(FLOW_ROOT)/flow/spare_sites.py --registers $sites_in --clusters $cluster_count \
  --dbu $dbu --reach $::env(SPARE_REACH) --keepout $keepout --out $sites_out]
set centres {}
set channel [open $sites_out]
foreach line [split [string trim [read $channel]] \n] {
  lappend centres [lrange [split $line \t] 0 1]
}
close $channel
if {[llength $centres] != $cluster_count} {
  utl::error FLW 954 "[llength $centres] spare sites for $cluster_count clusters."
}

# Create each cluster in two rows around its centre, tie every input low and leave the outputs open
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set record [open $::env(RESULTS_DIR)/3_3_spares.tsv w]
puts $record "instance\tfunction\tcell\tx\ty\torient\tcluster"
set combinational {}
set index 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set cluster [format %02d $index]
  set low [odb::dbNet_create $block "spare_${cluster}_low"]
  $low setSigType SIGNAL
  set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie"]
  [$tie findITerm L] connect $low
  set width [expr {[$tie_master getWidth]}]
  foreach {suffix function cell} $members {
    set width [expr {$width + [[$db findMaster $cell] getWidth]}]
  }
  set x [expr {$centre_x - $width / 4}]
  set start_x $x
  set y [expr {$centre_y - $row_height}]
  set placed [list $tie TIELOx1_ASAP7_75t_R tie]
  foreach {suffix function cell} $members {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 952 "No cell $cell for the spares." }
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$suffix"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend placed $inst $cell $function
    if {$function ne "dff"} { lappend combinational [$inst getName] }
  }
  foreach {inst cell function} $placed {
    if {$x - $start_x > $width / 2} {
      set x $start_x
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  foreach {inst cell function} $placed {
    lassign [$inst getLocation] inst_x inst_y
    puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $function [[$inst getMaster] getName] \
      [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}] [$inst getOrient] $cluster]
  }
  lappend combinational [$tie getName]
  incr index
}
close $record

# Hold the combinational spares and ties through repair. The flip-flops stay free, because the tree builder stops
# on a flip-flop that is dont_touch; their tied clock keeps them out of the tree.
set_dont_touch [get_cells $combinational]
set_dont_touch [get_nets spare_*_low]
global_connect
puts "Spares: [expr {$index * [llength $members] / 3}] cells in $index clusters, recorded in 3_3_spares.tsv"

# Report how near the clusters lie to each named unit's registers
if {[info exists ::env(SPARE_UNITS)]} {
  foreach unit $::env(SPARE_UNITS) {
    set distances {}
    foreach register [lsearch -all -inline -glob -index 2 $registers "$unit.*"] {
      lassign $register x y
      lappend distances [tcl::mathfunc::min {*}[lmap centre $centres {
        expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
      }]]
    }
    if {![llength $distances]} { utl::error FLW 953 "No register of $unit for the spare report." }
    puts [format "Spares: %s, %d registers, nearest cluster at most %.1f um and on average %.1f um away" $unit \
      [llength $distances] [expr {double([tcl::mathfunc::max {*}$distances]) / $dbu}] \
      [expr {double([tcl::mathop::+ {*}$distances]) / [llength $distances] / $dbu}]]
  }
}

source $::env(FLOW_ROOT)/flow/place_checks.tcl
