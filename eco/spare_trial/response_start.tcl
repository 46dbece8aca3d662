# Spare-cell trial of release 1.4 on the routed slice, a change that no release carries: a tile-index response
# that arrives in the cycle of a start is not taken (response_start.patch in this folder is the same change in the
# RTL). The register response_valid takes (its old D) AND NOT start. The scan flop of start has only QN, which is
# NOT start, so the new D is INV(NAND2(old D, start QN)): one NAND2 and one inverter from the nearest cluster that
# has both free.
#
# Each use: a name for the log, the spare's function, and its pins. "pin INST/PIN" is the net on that pin before
# the change, "net NAME" a net of that name, made if it does not exist. Every input of a spare must be named.
set spare_anchor {response_valid$_SDFF_PP0_}
set spare_uses {
  gate nand2 {A {pin {response_valid$_SDFF_PP0_/D}} B {pin {start$_SDFF_PP0_/QN}} Y {net spare_trial_nand}}
  invert inv {A {net spare_trial_nand} Y {net spare_trial_d}}
}
# Pins taken off their net and put on another
set spare_rewire {
  {response_valid$_SDFF_PP0_/D} {net spare_trial_d}
}
