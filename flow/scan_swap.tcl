# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "The netlist has no scan_en net to drive the scan flops."
}

# Replace each mux-less flop by its scan twin, keeping name, nets and place
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} { lappend kept "[$inst getName] ($master_name)" }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must have become a scan flop
if {[llength $kept] > 0} {
  utl::error FLW 922 "[llength $kept] registers have no scan twin, such as [lrange $kept 0 4]."
}
puts "Swapped $swapped flops to scan flops"
