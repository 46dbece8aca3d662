# Stage layout as a netlist

set stem $::env(STAGE_STEM)
read_db $::env(RESULTS_DIR)/$stem.odb
write_verilog $::env(RESULTS_DIR)/$stem.v
puts "Wrote $::env(RESULTS_DIR)/$stem.v"
