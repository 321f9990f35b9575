# Horizontal and vertical Steiner length of each net of a placed database, as
# two SPEF files of estimates at 1 fF/um in one direction alone, for fit_rc.py.
source [file join [file dirname [info script]] .. stages common.tcl]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_timing_views
set database [env_value LENGTHS_DATABASE]
if {![file isfile $database] || [file size $database] == 0} {
  error "placement_lengths: cannot read $database"
}
read_db $database
foreach file [sdc_files SDC_FILE] {
  read_sdc $file
}

# The estimate does nothing at zero capacitance, so the other direction gets 1e-9.
set_wire_rc -signal -resistance 0 -h_capacitance 1 -v_capacitance 1e-9
estimate_parasitics -placement -spef_file [env_value LENGTHS_PREFIX]_h.spef
set_wire_rc -signal -resistance 0 -h_capacitance 1e-9 -v_capacitance 1
estimate_parasitics -placement -spef_file [env_value LENGTHS_PREFIX]_v.spef
