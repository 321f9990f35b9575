# Hand-off views that do not depend on a corner: the block's LEF abstract,
# its netlist with and without supplies, and each mode's constraints as the
# router reads them after the tree, flattened for a top that has no copy of
# the project's SDC helper.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 6_final

set views [env_value VIEWS_DIR [file join [env_value RESULTS_DIR] views]]
file mkdir $views
set design [env_value DESIGN_NAME]

# Every layer in use is blocked over the die; pins stay open. The writer
# blocks the whole die box, notch included; the notch is the top's, so each
# of those rectangles is cut to the L: the band below the notch and the
# part beside it.
proc write_l_abstract {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set notch [notch_box]
  set full [format {RECT  %s %s %s %s ;} {*}[lmap v $die_box {expr {double($v) / $units}}]]
  write_abstract_lef -bloat_occupied_layers $file
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  lassign [lmap v $die_box {expr {double($v) / $units}}] x0 y0 x1 y1
  lassign [lmap v $notch {expr {double($v) / $units}}] nx0 ny0 nx1 ny1
  if {$nx1 != $x1 || $ny1 != $y1} {
    error "views: the notch $notch is not at the die's upper right corner $die_box"
  }
  set out {}
  set in_obs 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*RECT\M} $line]} {
      set numbers [lrange [regexp -all -inline {\S+} $line] 1 4]
      if {[lmap v $numbers {expr {double($v)}}] ne [list $x0 $y0 $x1 $y1]} {
        error "views: obstruction '$line' is not the die box; the abstract writer changed"
      }
      lappend out [format {     RECT  %g %g %g %g ;} $x0 $y0 $x1 $ny0]
      lappend out [format {     RECT  %g %g %g %g ;} $x0 $ny0 $nx0 $y1]
      incr cut
      continue
    }
    lappend out $line
  }
  if {$cut == 0} {
    error "views: the abstract has no obstruction to cut"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: $cut die-box obstructions cut to the L"
}

write_l_abstract [file join $views $design.lef]

write_verilog [file join $views $design.v]
write_verilog -include_pwr_gnd [file join $views ${design}_pg.v]

foreach {mode variable} $::route_modes {
  write_sdc -mode $mode [file join $views ${design}_$mode.sdc]
}
