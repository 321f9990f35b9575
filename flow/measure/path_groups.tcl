# Path groups: setup at SS in the functional mode on a placed database, with
# placement's own estimate (ideal clocks, the forecast of the extraction
# rules), one group per top-level unit or per one-cycle recurrence.
# Env: PATH_GROUPS_DATABASE (a placed .odb), PATH_GROUPS_KIND (units: a group
# for the endpoints of each top-level unit and one for the output ports;
# recurrences: a group for each recurrence of PATH_GROUPS_RECURRENCES, from
# its registers to its registers and their clock gates), PATH_GROUPS_DIR.
# The two kinds run in sessions of their own, since a path belongs to one
# group, and a recurrence's paths would otherwise leave its unit's group.
# Writes PATH_GROUPS_DIR/KIND.tsv (a row per group), KIND_paths.rpt (each
# group's worst path) and, for recurrences, KIND_registers.tsv (the worst
# slack into each of a recurrence's RTL registers).
source [file join [file dirname [info script]] .. stages common.tcl]

set kind [env_value PATH_GROUPS_KIND]
set out_dir [env_value PATH_GROUPS_DIR]
set margin [env_value PLACE_SETUP_MARGIN]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_timing_views
read_db [env_value PATH_GROUPS_DATABASE]
read_constraints
use_placement_forecast
estimate_parasitics -placement

# groups
set groups {}
if {$kind eq "units"} {
  # Top-level units: the first part of each flat instance name that has one.
  set units {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set dot [string first . $name]
    if {$dot > 0} {
      dict incr units [string range $name 0 [expr {$dot - 1}]]
    }
  }
  foreach unit [lsort [dict keys $units]] {
    group_path -name $unit -to [get_cells $unit.*]
    lappend groups $unit unit
  }
  group_path -name output_ports -to [all_outputs]
  lappend groups output_ports ports
} elseif {$kind eq "recurrences"} {
  set members {}
  set handle [open [env_value PATH_GROUPS_RECURRENCES]]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] recurrence role instance
    dict lappend members $recurrence $role $instance
  }
  close $handle
  dict for {recurrence list} $members {
    set registers {}
    set gates {}
    foreach {role instance} $list {
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $instance]]
      if {$cell eq ""} {
        error "path groups: $instance of $recurrence is not in the database"
      }
      if {$role eq "register"} {
        lappend registers $cell
      } else {
        lappend gates $cell
      }
    }
    set name rec_[string map {. _} $recurrence]
    group_path -name $name -from $registers -to [concat $registers $gates]
    lappend groups $name recurrence
  }
} else {
  error "path groups: PATH_GROUPS_KIND is units or recurrences, not $kind"
}
# Endpoints in no group fall into their clock's group.
lappend groups clk_core rest hclk rest

# Logic depth: cells that the data path passes, the launching register aside.
proc path_depth {path_end} {
  set outputs 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return $outputs
  }
  return [expr {$outputs - 1}]
}

# Data arrival: from the launching clock edge, with ideal clocks, to the
# endpoint: a register's clock-to-output, or a port's outside delay, and the
# logic. Slack is the period less uncertainty, setup time and this.
proc path_arrival {path_end} {
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

set table [open [file join $out_dir $kind.tsv] w]
puts $table [join {group kind endpoints failing tns_ps under_margin worst_slack_ps arrival_ps depth startpoint endpoint} "\t"]
set registers_table [open [file join $out_dir ${kind}_registers.tsv] w]
puts $registers_table [join {group register worst_slack_ps} "\t"]
set report [file join $out_dir ${kind}_paths.rpt]
file delete $report
set period [get_property [get_clocks clk_core] period]
puts "path groups: [env_value PATH_GROUPS_DATABASE], clk_core period $period ps, $kind"
foreach {group group_kind} $groups {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    continue
  }
  # Rising and falling data come as paths of their own: an endpoint counts
  # once, at its worse.
  set endpoint_slacks {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoint_slacks $pin] || $slack < [dict get $endpoint_slacks $pin]} {
      dict set endpoint_slacks $pin $slack
    }
  }
  set failing 0
  set under 0
  set tns 0.0
  dict for {pin slack} $endpoint_slacks {
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $margin} {
      incr under
    }
  }
  # A recurrence's RTL registers apart: the worst slack into each, its bits'
  # data pins and clock gates (named by the register they clock) together.
  if {$group_kind eq "recurrence"} {
    set by_register {}
    dict for {pin slack} $endpoint_slacks {
      set register [regsub {(\[\d+\])*$} [lindex [split [lindex [split $pin /] 0] $] 0] ""]
      if {![dict exists $by_register $register] || $slack < [dict get $by_register $register]} {
        dict set by_register $register $slack
      }
    }
    dict for {register slack} $by_register {
      puts $registers_table [join [list $group $register [format %.1f $slack]] "\t"]
    }
  }
  set worst [lindex $ends 0]
  set row [list $group $group_kind [dict size $endpoint_slacks] $failing [format %.1f $tns] $under \
    [format %.1f [get_property $worst slack]] [format %.1f [path_arrival $worst]] [path_depth $worst] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts $table [join $row "\t"]
  puts "path groups: [join $row { }]"
  set handle [open $report a]
  puts $handle "# group $group ($group_kind): worst of [dict size $endpoint_slacks] endpoints"
  close $handle
  report_checks -path_delay max -path_group $group -group_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
}
close $table
close $registers_table

# the whole design
report_worst_slack -max
report_tns
