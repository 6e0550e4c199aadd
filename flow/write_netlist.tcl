# Writes the netlist held in a layout database (NETLIST_DB) as Verilog (NETLIST_OUT), for the
# netlist of record (flow/flow.mk).
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
