# Estimates from the extraction rules

# The router's estimates follow these rules once they are named, and then come within about 10 ps of extraction on
# the top's clock tree, where the platform's wire values with clock wires as M5 read 55 ps late.
set_extraction_rules_file $::env(RCX_RULES)
