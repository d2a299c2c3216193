# Netlist of the placed design

read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
