# Netlist of a database

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: wrote $::env(CHECK_NETLIST)"
