# Read-back of each mode's constraints, etamine_bgs_func.sdc and
# etamine_bgs_shift.sdc, sourced in a mode of its own on the linked netlist
# (etamine_bgs.v with the cell and macro views), as a top reads them. Any
# error or warning fails: the reader warns, and goes on, where a name
# matches nothing.
source [file join [file dirname [info script]] 7_readback_common.tcl]

set design [env_value DESIGN_NAME]
link_view_netlist "sdc netlist" [readback_file "sdc netlist" $design.v]

set records {}
foreach mode {func shift} {
  set name ${design}_$mode.sdc
  set check "sdc $name"
  set file [readback_file $check $name]
  set messages [logged $check { read_sdc -mode $mode $file }]
  set bad [problems $messages]
  if {[llength $bad]} {
    readback_fail $check "[llength $bad] messages, first [lindex $bad 0]"
  }
  set_mode $mode
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk_core hclk}} {
    readback_fail $check "clocks $clocks, not clk_core and hclk"
  }
  lappend records "sdc $name: pass, read in mode $mode on $design.v with no error or warning, clocks [join $clocks {, }]"
}
write_record sdc $records
