# Billow-RFC top, function mode

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The index SRAMs and the staging register files have a typical view only, so their delays get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# Scan enable
# The flow sets scan_en_free to 1 before reading this file, so that the shift paths get hold repair too.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Hold scan_en low, because function mode never shifts and its scan muxes and clock-gate test pins are not timed
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Set port_drivers to 0 before reading this file to write timing views, because the timing model would count
# the clock port's driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] billow_top.budgets.tcl]
set outside [at_mean_arrival clk]

# The blender and the fabric bridge clock their registers later than this block's mean (590 against about 500 ps
# at the slow corner). Their data reaches the inputs later, and they need the outputs held longer, than the port
# limits assume. Widen those budgets by the difference at each corner, only where that tightens them.
# Before the tree the planned mean stands in for the measured one.
set later [expr {[dict get $neighbour_insertion slow] - $planned_mean}]
set earlier 0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set later 0
    set scenes [sta::scenes]
    foreach scene $scenes {
        set corner [expr {[llength [info commands $scene]] ? [$scene name] : $scene}]
        if {[llength $scenes] == 1 && [info exists ::env(SIGNOFF_ROLE)]} {
            set role $::env(SIGNOFF_ROLE)
        } elseif {[regexp -nocase {^(slow|ss|wc)} $corner]} {
            set role slow
        } elseif {[regexp -nocase {^(fast|ff|bc)} $corner]} {
            set role fast
        } elseif {[regexp -nocase {^(typ|tt|tc)} $corner]} {
            set role typical
        } else {
            set role unknown
        }
        if {[llength $scenes] == 1} {
            set mean [mean_clock_arrival clk]
        } else {
            set mean [mean_clock_arrival clk $corner]
        }
        if {$mean == 0} {
            set offset [expr {[dict get $neighbour_insertion slow] - $planned_mean}]
        } elseif {[dict exists $neighbour_insertion $role]} {
            set offset [expr {round([dict get $neighbour_insertion $role] - $mean)}]
        } else {
            error "corner $corner has no role (slow, typical or fast) to compare the neighbours' clock insertion at"
        }
        set later [expr {max($later, $offset)}]
        set earlier [expr {max($earlier, -$offset)}]
    }
}
puts "port budgets: neighbours clocked $later ps later, $earlier ps earlier than the mean"

foreach {ports input output} $top_budgets {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {![llength $inputs] && ![llength $outputs]} {
        error "top budget $ports matches no port"
    }
    set extra_late 0
    set extra_early 0
    if {$ports in $neighbour_groups} {
        set extra_late $later
        set extra_early $earlier
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max [expr {$input + $extra_late}] $inputs
        set_input_delay {*}$outside -min [expr {$top_budget_min - $extra_early}] $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max [expr {$output + $extra_early}] $outputs
        set_output_delay {*}$outside -min [expr {$top_budget_min - $extra_late}] $outputs
    }
}
