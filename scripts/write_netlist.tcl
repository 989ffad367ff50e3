# Verilog netlist of a database

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
