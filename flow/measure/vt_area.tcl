# Cell area by threshold flavour (L, R, SL: LVT, RVT, SLVT) of a netlist or a
# layout database, from the cells' LEF sizes, as the floorplan stage sizes
# the die. Macros are left out; spare cells and taps are counted apart, so
# that the design's own cells compare between a netlist and its layout.
# Env: VT_AREA_INPUT (a synthesized .v or a .odb), VT_AREA_LABEL, VT_AREA_OUT
# (a TSV to which one row is appended).
source [file join [file dirname [info script]] .. stages common.tcl]

set input [env_value VT_AREA_INPUT]
set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_verilog $input
  link_design [env_value DESIGN_NAME]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix [env_value SPARE_PREFIX]
set tap [env_value TAP_CELL_NAME]
set count [dict create L 0 R 0 SL 0]
set area [dict create L 0.0 R 0.0 SL 0.0]
set other_count 0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$inst getName]
  if {[string match ${spare_prefix}* $name] || [$master getName] eq $tap} {
    incr other_count
    set other_area [expr {$other_area + $cell_area}]
    continue
  }
  if {![regexp {_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    error "vt area: no flavour in [$master getName]"
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + $cell_area}]
}

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
set total [expr {[dict get $area L] + [dict get $area R] + [dict get $area SL]}]
set out [env_value VT_AREA_OUT]
set new [expr {![file exists $out]}]
set handle [open $out a]
if {$new} {
  puts $handle [join {label cells area_um2 lvt_cells rvt_cells slvt_cells lvt_area_um2 rvt_area_um2 slvt_area_um2 \
    slvt_cells_pct slvt_area_pct spares_taps spares_taps_area_um2 input} "\t"]
}
set row [list [env_value VT_AREA_LABEL] $cells [format %.1f $total] \
  [dict get $count L] [dict get $count R] [dict get $count SL] \
  [format %.1f [dict get $area L]] [format %.1f [dict get $area R]] [format %.1f [dict get $area SL]] \
  [format %.2f [expr {100.0 * [dict get $count SL] / $cells}]] [format %.2f [expr {100.0 * [dict get $area SL] / $total}]] \
  $other_count [format %.1f $other_area] $input]
puts $handle [join $row "\t"]
close $handle
puts "vt area: [join $row { }]"
