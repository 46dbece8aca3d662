# Scan swap with clock gates

source $::env(FLOW_ROOT)/flow/scan_swap.tcl

# Put the test enable of every clock gate on scan_en, so that shift mode clocks every register
# Synthesis ties the test enable of the gates that it infers low.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set moved 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} { continue }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
}

# Remove the tie cells that drive nothing now
set removed 0
foreach tie [lsort -unique $ties] {
  set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
puts "Put the test enable of $moved of $gates clock gates on scan_en, removed $removed tie cells"
