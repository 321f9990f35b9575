# Spare check of a database against the spare list of its spare stage: every
# listed spare present, in its place, at its size, and connected to its
# island's ties, its domain's clock, scan_en and its chain alone; no unlisted
# spare. Also reports the reach (doc/plan.rst, Spare cells). Exits 1 on any
# fault. Reads SPARE_DATABASE, SPARE_LIST and writes SPARE_REPORT.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_db [env_value SPARE_DATABASE]
# SPARE_USED (optional): the spares that an ECO used, which the check skips
set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set faults [check_spares [env_value SPARE_LIST] [env_value SPARE_REPORT] $used_path]
set file [open [env_value SPARE_REPORT]]
puts [read $file]
close $file
if {$faults > 0} {
  puts "spare check: FAILED on [env_value SPARE_DATABASE]"
  exit 1
}
puts "spare check: passed on [env_value SPARE_DATABASE]"
