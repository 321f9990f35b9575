# Routed length of each net of a database but the supplies, in um.
source [file join [file dirname [info script]] measure_common.tcl]

set database [readable_file [measure_env MEASURE_DATABASE]]
set lengths [measure_env MEASURE_NET_LENGTHS]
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
set out [open_output $lengths]
puts $out "net\ttype\tlength_um"
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  puts $out "[$net getName]\t[$net getSigType]\t[expr {double([$wire getLength]) / $dbu}]"
}
close_output $out $lengths
if {$routed == 0} {
  error "measure: $database has no routed net"
}
puts "measure: lengths of $routed routed nets of $database"
