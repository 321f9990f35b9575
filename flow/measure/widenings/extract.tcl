# The router's own extraction of the final database with the kit's rules and
# a widenings file (WIDENINGS_FILE), into a SPEF file: what widenings do
# where they act. OpenRCX, the measurements' reference, runs in OpenROAD,
# which reads no widenings, so the reference stays as it is.
source [file join [file dirname [info script]] .. measure_common.tcl]

set database [readable_file [measure_env MEASURE_DATABASE]]
set spef [measure_env MEASURE_SPEF]
read_lef [readable_file [measure_env TECH_LEF]]
foreach lef [concat [measure_env SC_LEF] [measure_env ADDITIONAL_LEFS]] {
  read_lef [readable_file $lef]
}
read_db $database
extract_parasitics -ext_model_file [readable_file [measure_env RCX_RULES]] \
  -widenings_file [measure_env WIDENINGS_FILE]
file mkdir [file dirname $spef]
write_spef $spef.[pid].tmp
file rename -force $spef.[pid].tmp $spef
puts "widenings: $database extracted with [measure_env WIDENINGS_FILE] into $spef"
