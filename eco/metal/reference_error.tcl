# Release 1.5 on release 1.4's routed top (rtl.patch in this folder is the same change in the RTL): the parser's
# reference register reads the OR of both error bits where it read bit 0. The netlist reads the true bit 0 on pin C
# of the parser's OR5. The status registers have only QN, so a NAND2 of the two inverted bits gives the true OR. The
# gate is taken beside the status registers, so that their outputs take short stubs, and its own output drives the
# route to the parser.
#
# Each use: a name for the log, the spare's function, and its pins. "pin INST/PIN" is the net on that pin before
# the change, "net NAME" a net of that name, made if it does not exist. Every input of a spare must be named.
set spare_anchor {u_dist.bl_stat_err[0]$_SDFF_PP0_}
set spare_anchors {
  either {u_dist.bl_stat_err[0]$_SDFF_PP0_}
}
set spare_uses {
  either nand2 {A {pin {u_dist.bl_stat_err[0]$_SDFF_PP0_/QN}} B {pin {u_dist.bl_stat_err[1]$_SDFF_PP0_/QN}} Y {net reference_error}}
}
# Pins taken off their net and put on another
set spare_rewire {
  _21680_/C {net reference_error}
}
# Paths read before detailed routing
set spare_report_through {reference_error}
set spare_report_ports {bl_*}
# Cells whose distance from each spare is read
set spare_report_cells {u_dist.bl_stat_err[0]$_SDFF_PP0_ u_dist.bl_stat_err[1]$_SDFF_PP0_ u_parser.cfg_ref$_DFFE_PP_}
