# Scan swap: every flop becomes its scan twin (DFFHQN to SDFH, DFFLQN to
# SDFL, same drive and flavour) with SE on scan_en; clock gates' SE moves
# from its tie to scan_en. SI stays open until the chains are stitched.
source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan_swap: no cell $name"
  }
  return $master
}

# The scan twin has two more pins, which swapMaster refuses: a new
# instance of the same name takes over the nets instead.
proc swap_to_scan {inst scan_master scan_enable} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $name has no pin $pin on [$scan_master getName]"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# Flops
set swapped 0
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    set scan_master [find_master SDF${edge}x${drive}_${flavour}]
    swap_to_scan $inst $scan_master $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend unmapped "[$inst getName] ($master_name)"
  }
}
if {[llength $unmapped] > 0} {
  error "scan_swap: [llength $unmapped] registers with no scan twin, such as [lindex $unmapped 0]"
}

# Clock gates: SE from its tie to scan_en, so shift clocks every register
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
  }
}

# Ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
global_connect

puts "scan_swap: $swapped flops swapped, $gates clock gates on scan_en, $removed idle ties removed"
save_stage 3_scan_swap
