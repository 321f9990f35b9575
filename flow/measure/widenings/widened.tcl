# Runs a measurement script with a widenings file named on every
# set_extraction_rules_file call that the script makes, so that the
# project's estimate.tcl and estimates.tcl run unchanged with widenings
# (runs/widenings-study.rst). WIDENINGS_FILE: the file (an empty file names
# none); WIDENED_SCRIPT: the script. A named file holds until another is
# named, so an empty file is named rather than none.
if {![info exists ::env(WIDENINGS_FILE)] || ![file isfile $::env(WIDENINGS_FILE)]} {
  error "widenings: WIDENINGS_FILE is not set or not a file"
}
if {![info exists ::env(WIDENED_SCRIPT)] || ![file isfile $::env(WIDENED_SCRIPT)]} {
  error "widenings: WIDENED_SCRIPT is not set or not a file"
}
rename set_extraction_rules_file widenings_plain_set_extraction_rules_file
proc set_extraction_rules_file {args} {
  puts "widenings: set_extraction_rules_file with -widenings_file $::env(WIDENINGS_FILE)"
  widenings_plain_set_extraction_rules_file -widenings_file $::env(WIDENINGS_FILE) {*}$args
}
source $::env(WIDENED_SCRIPT)
