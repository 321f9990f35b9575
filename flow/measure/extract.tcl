# OpenRCX extraction of a routed layout with the platform's rules, into a SPEF file.
# It runs in OpenROAD, on the DEF: the router's own extraction is another engine,
# which read about 11% more capacitance.
source [file join [file dirname [info script]] measure_common.tcl]

set def [readable_file [measure_env MEASURE_DEF]]
set spef [measure_env MEASURE_SPEF]
read_lef [readable_file [measure_env TECH_LEF]]
foreach lef [concat [measure_env SC_LEF] [measure_env ADDITIONAL_LEFS]] {
  read_lef [readable_file $lef]
}
read_def $def
if {[ord::get_db_block] eq "NULL"} {
  error "measure: $def holds no design"
}

extract_parasitics -ext_model_file [readable_file [measure_env RCX_RULES]]
file mkdir [file dirname $spef]
write_spef $spef.[pid].tmp
file rename -force $spef.[pid].tmp $spef
puts "measure: $def extracted into $spef"
