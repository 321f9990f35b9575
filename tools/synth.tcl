# Sourced by gatesyn's ORFS script before the design is linked.

# registers for sign-off
# The RTL check pairs registers by name, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints for synthesis
# The SDC files test this variable for the few lines that only synthesis reads.
set ::synthesis_run 1
# A speed grade's constraint parameters (SDC_PARAMETERS, flow/grades/): gatesyn
# reads each SDC file apart, with copies of this script's globals, so the file
# that sets them is sourced here and not read as an SDC of its own.
if {[info exists ::env(SDC_PARAMETERS)] && $::env(SDC_PARAMETERS) ne ""} {
  source $::env(SDC_PARAMETERS)
}
# A grade's synthesis target (GRADE_SYNTH_PERIOD, flow/grades/): the clk_core
# period, ps, that synthesis alone aims at, where it differs from the
# constraints'; every later stage and sign-off time the constraints' period.
if {[info exists ::env(SYNTH_CLK_CORE_PERIOD)] && $::env(SYNTH_CLK_CORE_PERIOD) ne ""} {
  set ::clk_core_period $::env(SYNTH_CLK_CORE_PERIOD)
}

# clock gate test enables
# gatesyn ties each inferred gate's SE low. Shift mode needs the gates open, so SE is moved to
# the scan_en port in the written netlist, and a tie cell left without loads is removed.
proc after_synthesis {} {
  set path $::netlist
  set in [open $path]
  set lines [split [read $in] \n]
  close $in

  set cell ""
  set gates 0
  set moved 0
  set freed {}
  set out {}
  foreach line $lines {
    if { [regexp {^  (\S+) .* \($} $line -> name] } {
      set cell $name
      if { [string match ICGx* $cell] } { incr gates }
    }
    if { [string match ICGx* $cell] && [regexp {^(    \.SE\()(.*)(\),?)$} $line -> head net tail] } {
      lappend freed $net
      set line "${head}scan_en$tail"
      incr moved
    }
    lappend out $line
  }
  if { $moved != $gates } { error "clock gates: $gates in the netlist, but $moved SE pins found" }
  if { $gates == 0 } { return }
  set text [join $out \n]
  if { ![regexp -line {^  input scan_en;$} $text] } { error "clock gates need the input port scan_en" }

  # tie cells that only the test enables read
  foreach net [lsort -unique $freed] {
    if { ![regexp {^_\d+_$} $net] } { continue }
    # left: its wire declaration and the tie cell's output
    if { [regexp -all "\\m${net}\\M" $text] != 2 } { continue }
    regsub "\n  wire ${net};" $text "" text
    regsub "\n  TIE(LO|HI)x1_ASAP7_75t_\[A-Z\]+ \\S+ \\(\n    \\.\[LH\]\\(${net}\\)\n  \\);" $text "" text
  }
  set out [open $path w]
  puts -nonewline $out $text
  close $out
  puts "clock gates: $gates test enables moved to scan_en"
}
