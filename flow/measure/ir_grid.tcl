# Static IR drop of both supplies of a routed database, one CSV of pin voltages each.
source [file join [file dirname [info script]] measure_common.tcl]

set database [measure_env MEASURE_DATABASE]
set source [measure_env MEASURE_PARASITICS]
set supply [measure_env MEASURE_SUPPLY_VOLTAGE]
set macro_power [measure_env MEASURE_MACRO_POWER]
set activity [measure_env MEASURE_ACTIVITY]
set folder [measure_env MEASURE_OUTPUT]
load_database $database TYPICAL
read_functional_constraints 1
load_parasitics $source 1

# M8 and M9 resistance
# The kit gives the mesh layers none. The platform copy's setRC.tcl, read
# with the constraints, sets them; without them the mesh would be guessed.
set channel [open [file join [measure_env PLATFORM_DIR] setRC.tcl]]
set wire_values [read $channel]
close $channel
foreach layer {M8 M9} {
  if {![regexp -line "^set_layer_rc -layer $layer -resistance \\S+" $wire_values]} {
    error "measure: setRC.tcl of the platform copy gives $layer no resistance"
  }
}

# Power
# Each SRAM macro takes the requirements' 3 mW in place of its Liberty's.
set_power_activity -global -activity $activity
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  }
}
if {$macros == 0} {
  error "measure: $database has no macro"
}
report_power

# Sources at the M9 block pins
# Each pin's shape is covered by squares as wide as the pin, along its length.
proc write_sources {net_name volts path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "measure: no supply net $net_name"
  }
  set out [open $path w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set width [expr {min([$box getDX], [$box getDY])}]
        set along_x [expr {[$box getDX] > [$box getDY]}]
        set length [expr {max([$box getDX], [$box getDY])}]
        for {set offset [expr {$width / 2}]} {$offset < $length} {incr offset $width} {
          if {$along_x} {
            set x [expr {[$box xMin] + $offset}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
          } else {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {[$box yMin] + $offset}]
          }
          puts $out [format "%.3f,%.3f,%.3f,%.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($width) / $dbu}] $volts]
          incr count
        }
      }
    }
  }
  close $out
  if {$count == 0} {
    error "measure: $net_name has no M9 block pin"
  }
  puts "measure: $net_name fed at $count points of its M9 pins"
}

file mkdir $folder
foreach {net volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  write_sources $net $volts [file join $folder $net.sources]
  analyze_power_grid -net $net -vsrc [file join $folder $net.sources] \
    -voltage_file [file join $folder $net.voltage.csv.[pid].tmp] -error_file [file join $folder $net.errors]
  file rename -force [file join $folder $net.voltage.csv.[pid].tmp] [file join $folder $net.voltage.csv]
}
