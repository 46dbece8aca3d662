# Outline of each level

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Grid of the top. Slices stand on whole sites and on the tracks of M1 to M7 across (1.728 um), and on
# whole rows and the M4 tracks of their pins upward (2.16 um).
set grid_x 1.728
set grid_y 2.16
set row_height 0.27

if {$::env(DESIGN_NAME) eq "billow_slice"} {

  # Count the cells at their size after the scan swap, and the line stores
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set line_stores 0
  set line_store NULL
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set line_store $master
      incr line_stores
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
      set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
      if {$twin ne "NULL"} {
        set master $twin
        incr flops
      }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
  if {$line_store eq "NULL"} {
    utl::error FLW 961 "The slice netlist has no line store to size the core by."
  }

  # Stack two line stores in each column, with a channel between them for the west column's wires
  set stack_gap 12.0
  set stack [expr {2 * [$line_store getHeight] / double($dbu) + $stack_gap}]
  set core_height [expr {ceil($stack / $row_height - 1e-6) * $row_height}]

  # Widen the core to the utilization wanted, on the grid of the top
  set margin 1.08
  set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
  set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
  set die_width [expr {round(($core_width + 2 * $margin) / $grid_x) * $grid_x}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_right [expr {$die_width - $margin}]
  set core_top [expr {$core_height + $margin}]
  set start [expr {100 * ($cell_area + $macro_area) / (($core_right - $margin) * $core_height)}]
  set summary [format "%d cells of %.1f um2 with %d flops at their scan twins' size, %d line stores of %.1f um2:\
 %.1f%% of the core" $cells $cell_area $flops $line_stores $macro_area $start]
  set die [list 0 0 $die_width $die_height]
  set core [list $margin $margin $core_right $core_top]

} else {

  # Put two slices each side of the spine, the north ones on the first grid line at least 4 um above the south ones
  set slice [$db findMaster billow_slice]
  if {$slice eq "NULL"} {
    utl::error FLW 962 "The top has no slice abstract to size its outline by."
  }
  set slice_width [expr {[$slice getWidth] / double($dbu)}]
  set slice_height [expr {[$slice getHeight] / double($dbu)}]
  set spine 69.12
  set least_channel 4.0
  set margin_x $grid_x
  set margin_y $grid_y
  set north [expr {ceil(($margin_y + $slice_height + $least_channel) / $grid_y - 1e-6) * $grid_y}]
  set channel [expr {$north - $margin_y - $slice_height}]

  # The keep-outs of the slices must close the channel to rows
  if {$channel > 10.0 || $channel >= 2 * $::env(MACRO_ROWS_HALO_Y)} {
    utl::error FLW 963 [format "The channel of %.3f um between the slices is over 10 um,\
 or too wide for their keep-outs to close." $channel]
  }
  set core_right [expr {$margin_x + 2 * $slice_width + $spine}]
  set core_top [expr {$north + $slice_height}]
  set summary [format "slices %.3f x %.3f um, spine %.2f um, channels %.3f um" \
    $slice_width $slice_height $spine $channel]
  set die [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
  set core [list $margin_x $margin_y $core_right $core_top]
}

# Hand the outline to the floorplan, and keep it for the checks
set ::env(DIE_AREA) [lmap value $die { format %.3f $value }]
set ::env(CORE_AREA) [lmap value $core { format %.3f $value }]
puts "Outline of $::env(DESIGN_NAME): die $::env(DIE_AREA), core $::env(CORE_AREA); $summary"
set record [open $::env(RESULTS_DIR)/2_outline.txt w]
puts $record "# $summary"
puts $record "DIE_AREA = $::env(DIE_AREA)"
puts $record "CORE_AREA = $::env(CORE_AREA)"
close $record
