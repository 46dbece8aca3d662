# Spare cells fixed where legalized

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(RESULTS_DIR)/3_spares.tsv w]
puts $record "instance\tfunction\tcell\tx\ty\torient\tcluster"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> cluster function]} { continue }
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $record [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $function [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster]
  incr count
}
close $record

if {$count == 0} {
  utl::error FLW 955 "No spare cell to fix after detailed placement."
}
puts "Spares: fixed $count cells and ties where legalized, recorded in 3_spares.tsv"
