# Etamine-BGS, functional mode. Times in ps, capacitance in fF (the asap7 libraries' units).

source /opt/signoff/sdc.tcl

# grade
# The period of clk_core, ps: a speed grade's parameter file (constraints/grades/),
# read ahead of this one, sets ::clk_core_period; the base's 1250 ps otherwise.
# Every time below that follows the period is worked out from it.
if {![info exists ::clk_core_period]} {
  set ::clk_core_period 1250
}
set core_period $::clk_core_period

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# mode
# Functional mode: scan shift off, and the reset synchronisers and clock gates in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk_core: memory master
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 440 [get_ports -filter {direction == input} m_axi_*]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} m_axi_*]
set_output_delay {*}$core -max 440 [get_ports -filter {direction == output} m_axi_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} m_axi_*]

# clk_core: point input
set_input_delay {*}$core -max 625 [get_ports -filter {direction == input} s_axis_pt_*]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} s_axis_pt_*]
set_output_delay {*}$core -max 625 [get_ports -filter {direction == output} s_axis_pt_*]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} s_axis_pt_*]

# clk_core: foreground points and boxes out
set_input_delay {*}$core -max 560 [get_ports -filter {direction == input} {m_axis_fg_* m_axis_box_*}]
set_input_delay {*}$core -min 0 [get_ports -filter {direction == input} {m_axis_fg_* m_axis_box_*}]
set_output_delay {*}$core -max 560 [get_ports -filter {direction == output} {m_axis_fg_* m_axis_box_*}]
set_output_delay {*}$core -min 0 [get_ports -filter {direction == output} {m_axis_fg_* m_axis_box_*}]

# hclk: AHB-Lite slave and interrupt
set host [at_mean_arrival hclk]
set_input_delay {*}$host -max 2500 [get_ports -filter {direction == input} ahb_*]
set_input_delay {*}$host -min 0 [get_ports -filter {direction == input} ahb_*]
set_output_delay {*}$host -max 2500 [get_ports -filter {direction == output} {ahb_* irq}]
set_output_delay {*}$host -min 0 [get_ports -filter {direction == output} {ahb_* irq}]

# scan ports
# With scan_en at 0 no path leaves scan_in, and scan_out is observed only in
# shift, where its 4.0 ns budget stands. In this mode both are timed on their
# chain's clock with half the clk_core period outside (chain 7 on hclk too), so
# that every port is constrained in both modes; sign-off wants an outside delay
# above zero.
set core_scan_budget [expr {$core_period / 2.0}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$host -max $core_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$host -max $core_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[7]}]

# asynchronous resets
# rst_n and hresetn reach only the first stage of their two-flop synchronisers here.
if {[info exists ::synthesis_run] && $::synthesis_run} {
  # Synthesis alone times the raw pins as inputs. The test-mode bypass puts them, and test_mode, into
  # every register's enable, and synthesis makes no clock gate from an enable that an untimed pin or an
  # exception reaches.
  set_input_delay -clock clk_core 0 [get_ports {rst_n test_mode scan_en}]
  set_input_delay -clock hclk 0 [get_ports hresetn]
} else {
  # One destination period bounds the wire to the first stage.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  # One destination period bounds the wire to the first stage.
  set_max_delay 5000 -ignore_clock_latency -from [get_ports hresetn]
  # An asynchronous pin has no hold requirement.
  set_false_path -hold -from [get_ports {rst_n hresetn}]
}

# clock-domain crossings
# Between hclk and clk_core only handshake flags into two-flop synchronisers cross, and the shadow words
# that the handshake holds still. One clk_core period bounds each path, so every word settles well
# before its request has passed the two stages. Hold is not timed across the asynchronous boundary.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
