# Shared by the read-back stages, which read each hand-off view with the
# tool that consumes it: where the views are read (READBACK_VIEWS) and where
# the records go (READBACK_DIR), both $RESULTS_DIR/views by default, so that
# a copy of a view can be read from a folder of its own.
source [file join [file dirname [info script]] common.tcl]

proc readback_views {} {
  return [env_value READBACK_VIEWS [file join [env_value RESULTS_DIR] views]]
}

proc readback_dir {} {
  set dir [env_value READBACK_DIR [readback_views]]
  file mkdir $dir
  return $dir
}

# A view that must be there: a missing file fails its check by name, not
# later as a reader's error about some other object.
proc readback_file {check name} {
  set file [file join [readback_views] $name]
  if {![file isfile $file]} {
    readback_fail $check "$file is missing"
  }
  return $file
}

proc readback_fail {check message} {
  error "readback $check: FAIL $message"
}

# Runs BODY in the caller's frame and returns the logger's messages that it
# printed, which are still shown. The readers warn, where a script would want
# an error, on a name that matches nothing or a cell that is not found. An
# error in BODY fails CHECK with those messages.
proc logged {check body} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $body} result]
  set text [utl::teeStringEnd]
  if {$code == 1} {
    readback_fail $check [join [concat [problems $text] [list $result]] {; }]
  }
  return $text
}

# Warning and error lines of a logged text, less those whose code is in ALLOWED
proc problems {text {allowed {}}} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind code]} {
      if {$code ni $allowed} {
        lappend found $line
      }
    }
  }
  return $found
}

# The worst path of a search, which must find one
proc worst_end {check args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    readback_fail $check "no timed path $args"
  }
  return [lindex $ends 0]
}

# An arc's figure, in ps, on the flat block or through the model alike, with
# the port's delay at 0 from the clock's edge at its port and no clock
# uncertainty: setup is the period less the setup slack, hold the hold slack
# negated, a clock-to-output arc the latest (max) or earliest (min) arrival.
proc arc_figure {check kind clock port} {
  set clk [get_clocks $clock]
  set period [get_property $clk period]
  switch $kind {
    setup {
      set end [worst_end $check -from [get_ports $port] -to $clk -path_delay max]
      return [expr {$period - [get_property $end slack]}]
    }
    hold {
      set end [worst_end $check -from [get_ports $port] -to $clk -path_delay min]
      return [expr {-[get_property $end slack]}]
    }
    out_max {
      return [get_property [worst_end $check -from $clk -to [get_ports $port] -path_delay max] arrival]
    }
    out_min {
      return [get_property [worst_end $check -from $clk -to [get_ports $port] -path_delay min] arrival]
    }
  }
  error "readback: arc kind $kind is none of setup hold out_max out_min"
}

# Links a view netlist with the cell and macro views: their LEF, and the slow
# corner's Liberty, whose library the SDC's driving cells name. A warning
# fails the check, but for ORD-2011 (a LEF master with no Liberty cell) on
# masters with no signal pin, the fillers, decaps and taps of the layout.
proc link_view_netlist {check file} {
  read_physical_views
  foreach lib [env_value SLOW_LIB_FILES] {
    read_liberty $lib
  }
  set messages [logged $check {
    read_verilog $file
    link_design [env_value DESIGN_NAME]
  }]
  set bad {}
  foreach line [problems $messages] {
    if {[regexp {^\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]} {
      set signals 0
      foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        continue
      }
    }
    lappend bad $line
  }
  if {[llength $bad]} {
    readback_fail $check "[file tail $file]: [join $bad {; }]"
  }
}

# One line a check into readback_NAME.txt; make gathers them in readback.txt.
proc write_record {name lines} {
  set file [file join [readback_dir] readback_$name.txt]
  set out [open $file w]
  foreach line $lines {
    puts $out $line
    puts "readback: $line"
  }
  close $out
}
