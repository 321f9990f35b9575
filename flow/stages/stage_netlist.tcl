# Verilog netlist of a layout stage, the candidate of the equivalence check (tools/equivalence.mk).
# EQUIVALENCE_DATABASE names the stage's database, EQUIVALENCE_NETLIST the netlist written.
read_db $::env(EQUIVALENCE_DATABASE)
write_verilog $::env(EQUIVALENCE_NETLIST)
