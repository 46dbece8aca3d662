# Netlist of a stage for simulation

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT)"
