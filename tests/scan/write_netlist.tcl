# Netlist of a layout database for the scan shift check
foreach name {SCAN_DATABASE SCAN_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_netlist: variable $name is not set"
  }
}
if {![file readable $::env(SCAN_DATABASE)]} {
  error "write_netlist: cannot read $::env(SCAN_DATABASE)"
}

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
