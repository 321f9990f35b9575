# Static IR drop of the placed design at the slow corner, fed over the M9
# supply pins, with 3 mW in each SRAM macro: an estimate for the grid's
# design, before the sign-off's own analysis.
source [file join [file dirname [info script]] .. stages common.tcl]

load_stage 3_place

set_power_activity -global -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
set_pdnsim_net_voltage -net VDD -voltage [env_value SUPPLY_VOLTAGE]
set_pdnsim_net_voltage -net VSS -voltage 0.0

set folder [file join [env_value RESULTS_DIR] reports]
report_power > [file join $folder ir_estimate.rpt]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file [file join $folder ir_$net.csv]
}
