# Power grid: M1/M2 rails, M5/M6 straps, M7 joins, M8/M9 mesh with the
# block's supply pins on M9; macro grids on the SRAMs' M4 pins, denser
# over the ring, whose 24 mW sits where the notch cuts the mesh.
source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
set core_pitch [env_value PDN_CORE_PITCH]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $core_pitch -offset 2.7
# M8 and M9 carry no signals, so the mesh there is dense everywhere
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches: pdngen's own via arrays break V6 and V8 spacing on this kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5/M6 straps over each SRAM join its M4 supply bars to M7.
# The ring's M5 straps are twice as dense; its M6 stays at the others'
# pitch, since M6 is the only east-west layer over a macro.
set ring_pitch [env_value PDN_RING_PITCH]
set macro_pitch [expr {$core_pitch / 2}]
set ring_names {}
foreach inst [macros_of fakeram7_128x64 {u_ring\.u_ring_ram\[[0-9]+\]}] {
  lappend ring_names [regsub -all {([][\\.])} [$inst getName] {\\\1}]
}
define_pdn_grid -name ring -macro -instances $ring_names -halo {2.0 0.0 2.0 0.0} -voltage_domains CORE
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 0.072 -pitch $ring_pitch -offset 1.0
add_pdn_stripe -grid ring -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_pitch -offset 1.213
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}
add_pdn_connect -grid ring -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memory -macro -default -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch -offset 1.0
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_pitch -offset 1.213
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch 0.078

pdngen

# Nothing of the grid may enter the notch
lassign [notch_box] notch_x_low notch_y_low notch_x_high notch_y_high
set intruders 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] > $notch_x_low && [$sbox yMax] > $notch_y_low
          && [$sbox xMin] < $notch_x_high && [$sbox yMin] < $notch_y_high} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  error "pdn: $intruders grid shapes inside the notch"
}

save_stage 2_pdn
