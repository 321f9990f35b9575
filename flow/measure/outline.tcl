# Die and notch of a database in um, the notch as the floorplan recorded it.
source [file join [file dirname [info script]] measure_common.tcl]

set database [readable_file [measure_env MEASURE_DATABASE]]
set output [measure_env MEASURE_OUTPUT]
read_lef [readable_file [measure_env TECH_LEF]]
foreach lef [concat [measure_env SC_LEF] [measure_env ADDITIONAL_LEFS]] {
  read_lef [readable_file $lef]
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "measure: $database holds no design"
}
set dbu [$block getDbUnitsPerMicron]

set out [open_output $output]
puts $out "shape\tx_low_um\ty_low_um\tx_high_um\ty_high_um"
set die [$block getDieArea]
puts $out [format "die\t%.3f\t%.3f\t%.3f\t%.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}]]
set notch {}
foreach name {notch_x_low notch_y_low notch_x_high notch_y_high} {
  set property [odb::dbIntProperty_find $block $name]
  if {$property eq "NULL"} {
    error "measure: $database has no $name"
  }
  lappend notch [expr {double([$property getValue]) / $dbu}]
}
puts $out [format "notch\t%.3f\t%.3f\t%.3f\t%.3f" {*}$notch]
close_output $out $output
