# Etamine-BGS at 800 MHz on the speed grade's die with change order ECO-2: the specification's
# sign-off limits for the layout of the level etamine_bgs_sg1066_eco2 timed with clk_core at the
# LPDDR5-6400 command rate, for the 800 MHz parts. The limits are etamine_bgs_sg1066_800's own.
# Modes: func (main) and shift. Clocks: clk_core, hclk. Port prefixes: m_axi_, s_axis_pt_,
# m_axis_fg_, m_axis_box_, ahb_, irq; scan_en, test_mode, scan_in, scan_out.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.5               # static IR drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for power

[power]
macro_mw.fakeram7_128x64 = 3.0  # 3 mW per SRAM macro
macro_mw.fakeregfile_128x64 = 3.0

# Clocks: functional periods, and scan shift at 100 MHz. Uncertainty [hold, setup].
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets: delay outside the block, from the mean clock arrival at the registers.
[[timing.port]]
name = ["m_axi_*"]              # memory master
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["s_axis_pt_*"]          # point input
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["m_axis_fg_*", "m_axis_box_*"]   # output streams
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*", "irq"]         # AHB-Lite and its interrupt, on hclk
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]                    # every timed port in scan shift, against the 10 ns shift clock
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                    # drivers and loads, every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one point per cycle (no input stall at full rate with the sinks ready).
[[goal]]
figure = "bench_stall_cycles"
max = 0

# Foreground flag at most 11 cycles after its point enters.
[[goal]]
figure = "bench_fg_latency_max"
max = 11

# Outline: the base block's (217.3 um x 144.7 um = 31,447 um2, with 1% for the
# grid snap), the floorplan slot of the 800 MHz parts.
[[goal]]
figure = "die_area_um2"
max = 31750
