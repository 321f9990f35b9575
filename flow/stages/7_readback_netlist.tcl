# Read-back of the two netlists, etamine_bgs.v and etamine_bgs_pg.v: each is
# linked with the cell and macro views, and must then hold what the routed
# database holds: the same ports, the same instances of each master, and as
# many pin connections, on supplies too for the netlist with supplies.
source [file join [file dirname [info script]] 7_readback_common.tcl]

set design [env_value DESIGN_NAME]

# Figures of a linked design or a database: ports, instances by master, pin
# connections to signal nets and to supply nets
proc design_figures {} {
  set block [ord::get_db_block]
  set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  set signal 0
  set supply 0
  foreach net [$block getNets] {
    set count [llength [$net getITerms]]
    # the netlist without supplies reads VDD and VSS as plain nets
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in {VDD VSS}} {
      incr supply $count
    } else {
      incr signal $count
    }
  }
  return [dict create ports $ports masters $masters signal $signal supply $supply]
}

read_db [file join [env_value RESULTS_DIR] 6_final.odb]
set routed [design_figures]
ord::clear

set records {}
foreach {name supplies} [list $design.v 0 ${design}_pg.v 1] {
  set check "netlist $name"
  set file [readback_file $check $name]
  link_view_netlist $check $file
  set linked [design_figures]
  set failed {}
  # the netlist without supplies has no VDD and VSS ports
  set want_ports [dict get $routed ports]
  if {!$supplies} {
    set want_ports [lsearch -all -inline -not -regexp $want_ports {^(VDD|VSS)$}]
  }
  if {[dict get $linked ports] ne $want_ports} {
    lappend failed "[llength [dict get $linked ports]] ports, the block has [llength $want_ports]"
  }
  set masters [dict get $linked masters]
  dict for {master count} [dict get $routed masters] {
    set have [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    if {$have != $count} {
      lappend failed "$have instances of $master, the block has $count"
    }
  }
  dict for {master count} $masters {
    if {![dict exists $routed masters $master]} {
      lappend failed "$count instances of $master, which the block has not"
    }
  }
  if {[dict get $linked signal] != [dict get $routed signal]} {
    lappend failed "[dict get $linked signal] signal pin connections, the block has [dict get $routed signal]"
  }
  if {$supplies && [dict get $linked supply] != [dict get $routed supply]} {
    lappend failed "[dict get $linked supply] supply pin connections, the block has [dict get $routed supply]"
  }
  if {[llength $failed]} {
    readback_fail $check "against 6_final.odb: [join [lrange $failed 0 4] {; }]"
  }
  set instances 0
  dict for {master count} $masters {
    incr instances $count
  }
  set line [format "netlist %s: pass, linked with LEF and slow Liberty, %d ports, %d instances of %d masters, %d signal connections" \
    $name [llength [dict get $linked ports]] $instances [dict size $masters] [dict get $linked signal]]
  if {$supplies} {
    append line [format ", %d supply connections" [dict get $linked supply]]
  }
  append line " = 6_final.odb"
  lappend records $line
  ord::clear
}
write_record netlist $records
