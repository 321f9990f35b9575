# Final database, DEF and netlist, then extracted timing of both modes at
# every corner. The database and DEF are written before extraction, which
# drops the router's patches.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 6_fill

set results [env_value RESULTS_DIR]
save_stage 6_final
write_verilog [file join $results 6_final.v]

# Extracted timing
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [file join $results 6_final.spef]
read_spef [file join $results 6_final.spef]
reread_constraints
report_stage_timing 6_final
