# Etamine-BGS, scan shift mode at 100 MHz. Times in ps, capacitance in fF (the asap7 libraries' units).

source /opt/signoff/sdc.tcl

# grade
# The functional period of clk_core, ps, which bounds the crossings below: a
# speed grade's parameter file (constraints/grades/), read ahead of this one,
# sets ::clk_core_period; the base's 1250 ps otherwise.
if {![info exists ::clk_core_period]} {
  set ::clk_core_period 1250
}
set core_period $::clk_core_period

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# Shift mode: scan flops take scan data, clock gates are held open, and the raw reset pins bypass the synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk_core: streams, memory master, reset and chains 0 to 6
# The tester drives rst_n with the shift clock while test_mode bypasses the synchroniser.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports -filter {direction == input} {m_axi_* s_axis_pt_* m_axis_fg_* m_axis_box_* rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter {direction == output} {m_axi_* s_axis_pt_* m_axis_fg_* m_axis_box_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# hclk: AHB-Lite, interrupt, reset and chain 7
set host [at_mean_arrival hclk]
set host_inputs [get_ports -filter {direction == input} {ahb_* hresetn scan_in[7]}]
set host_outputs [get_ports -filter {direction == output} {ahb_* irq scan_out[7]}]
set_input_delay {*}$host -max 4000 $host_inputs
set_input_delay {*}$host -min 0 $host_inputs
set_output_delay {*}$host -max 4000 $host_outputs
set_output_delay {*}$host -min 0 $host_outputs

# clock-domain crossings
# The functional crossings keep their functional bound: handshake flags into two-flop synchronisers and the
# shadow words that the handshake holds still, one functional clk_core period. No scan chain crosses.
# Hold is not timed across the boundary.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
