# Filler cells in every gap of every row, taps kept, supplies joined.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 6_eco

filler_placement [env_value FILL_CELLS]
global_connect
check_placement -verbose

# Fillers can meet wires: check again
set results [env_value RESULTS_DIR]
drt::check_drc -output_file [file join $results 6_fill_drc.rpt]

save_stage 6_fill
