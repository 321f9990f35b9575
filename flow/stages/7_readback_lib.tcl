# Read-back of one corner's Liberty view (VIEW_CORNER) as a top reads it:
# the view alone, one instance of the block in a top of the same ports, the
# compared ports timed as 7_readback_flat.tcl timed them on the flat block.
# Each arc's figure through the model must be within the tolerance of the
# block's; the figures go to readback_lib_CORNER.tsv.
source [file join [file dirname [info script]] 7_readback_common.tcl]

set corner [env_value VIEW_CORNER]
set design [env_value DESIGN_NAME]
# Tolerance, ps: the hold margin that the block's last repair keeps in hand
# (ECO_HOLD_MARGIN, flow/route.mk). A model further off than that spends
# more than the block keeps, so a top could meet hold on it and miss flat.
# Interpolation spends little of it: port and clock slews are 0 ps, the
# tables' first index, so the input checks are read at index points; only
# the outputs' 10 fF falls between two, on a near-linear stretch.
set tolerance [env_value READBACK_TOLERANCE_PS 5]
set check "lib $corner"
set lib_name ${design}_$corner.lib
set view [readback_file $check $lib_name]

set flat_file [file join [readback_dir] readback_flat_$corner.tsv]
if {![file isfile $flat_file]} {
  readback_fail $check "$flat_file is missing; run 7_readback_flat.tcl at $corner first"
}
set in [open $flat_file]
set arcs [lrange [split [string trim [read $in]] "\n"] 1 end]
close $in

# The reader's errors and warnings stop here, but for STA-9716 (an output
# with no timing group): the outputs tied to constants (AXI burst, length,
# size and strobes), which no path reaches.
set messages [logged $check { read_liberty $view }]
set bad [problems $messages {STA-9716}]
if {[llength $bad]} {
  readback_fail $check "$lib_name: [join $bad {; }]"
}
set cell [get_lib_cells -quiet ${design}_$corner/$design]
if {$cell eq ""} {
  readback_fail $check "$lib_name has no cell $design in library ${design}_$corner"
}

# A top with the block's ports, buses whole, and the block inside it
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins ${design}_$corner/$design/*] {
  set name [get_name $pin]
  set index -1
  regexp {^(.+)\[([0-9]+)\]$} $name -> name index
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
    dict set widths $name $index
  }
  dict set directions $name [get_property $pin direction]
}
set top_file [file join [readback_dir] readback_top_$corner.v]
set top [open $top_file w]
puts $top "module readback_top ([join [dict keys $widths] {, }]);"
dict for {name high} $widths {
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  set direction [dict get $directions $name]
  if {$direction ni {input output inout}} {
    readback_fail $check "$lib_name: port $name has direction $direction"
  }
  puts $top "  $direction $range$name;"
}
set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
puts $top "  $design u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top
# LPN-0068 says that the top links from Liberty alone, for timing: so it is.
set bad [problems [logged $check {
  read_verilog $top_file
  link_design readback_top
}] {LPN-0068}]
if {[llength $bad]} {
  readback_fail $check "top of $lib_name: [join $bad {; }]"
}

# The flat session's clocks, loads and port delays: clocks from the ports,
# propagated, so that the top counts the model's clock tree latency
# (min_clock_tree_path, max_clock_tree_path) as the flat block counts its
# tree; no uncertainty, and no derate: the view carries the block's own,
# with which the flat session times the block (7_timing_model.tcl).
foreach line $arcs {
  lassign [split $line "\t"] name kind clock port period load
  if {[get_clocks -quiet $clock] eq ""} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    set_load $load [get_ports $port]
  }
}
set_propagated_clock [all_clocks]

set out [open [file join [readback_dir] readback_lib_$corner.tsv] w]
puts $out "arc\tcorner\tport\tclock\tmodel_ps\tblock_ps\tdifference_ps"
set failed {}
set worst 0.0
foreach line $arcs {
  lassign [split $line "\t"] name kind clock port period load block
  set model [arc_figure $check $kind $clock $port]
  set difference [expr {$model - $block}]
  puts $out [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%+.2f" $name $corner $port $clock $model $block $difference]
  if {abs($difference) > $tolerance} {
    lappend failed [format "%s %s: model %.2f ps, block %.2f ps" $name $port $model $block]
  }
  set worst [expr {max($worst, abs($difference))}]
}
close $out
if {[llength $failed]} {
  readback_fail $check "$lib_name beyond $tolerance ps of the flat block: [join $failed {; }]"
}
write_record lib_$corner [list [format "lib %s: pass, %d arcs within %s ps of the flat block, worst %.2f ps" \
  $lib_name [llength $arcs] $tolerance $worst]]
