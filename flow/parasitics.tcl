# Wire values for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, on which the tree is routed, in place of the platform's average of the low layers
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Behind the built tree, estimate as the extraction will find, so that repairs and port budgets follow the
# routed clock. The make rules of the stages after the tree set ESTIMATE_BEHIND_TREE.
if {[info exists ::env(ESTIMATE_BEHIND_TREE)]} {
  source $::env(ESTIMATE_RULES_TCL)
}
