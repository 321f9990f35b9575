name,figure,value
etamine_bgs,bench_cycles,13070
etamine_bgs,bench_fg_latency_max,11
etamine_bgs,bench_stall_cycles,0
etamine_bgs,cell_area_um2,11422.1
etamine_bgs,core_area_um2,29901.8
etamine_bgs,die_area_um2,31447.1
etamine_bgs,excepted_endpoints,1592
etamine_bgs,exceptions,15
etamine_bgs,hold_slack_ns,0.012492
etamine_bgs,max_delays_ns,6.25
etamine_bgs,period_ns,1.25
etamine_bgs,power_mw,73.3261
etamine_bgs,setup_slack_ns,0.242271
etamine_bgs,synth_cells,57901
etamine_bgs,timed_endpoints,69064
etamine_bgs,wire_length_um,575549
etamine_bgs_eco1,bench_cycles,13070
etamine_bgs_eco1,bench_fg_latency_max,11
etamine_bgs_eco1,bench_stall_cycles,0
etamine_bgs_eco1,cell_area_um2,11422.1
etamine_bgs_eco1,core_area_um2,29901.8
etamine_bgs_eco1,die_area_um2,31447.1
etamine_bgs_eco1,excepted_endpoints,1594
etamine_bgs_eco1,exceptions,15
etamine_bgs_eco1,hold_slack_ns,0.012489
etamine_bgs_eco1,max_delays_ns,6.25
etamine_bgs_eco1,period_ns,1.25
etamine_bgs_eco1,power_mw,73.3303
etamine_bgs_eco1,setup_slack_ns,0.242271
etamine_bgs_eco1,synth_cells,57957
etamine_bgs_eco1,timed_endpoints,69069
etamine_bgs_eco1,wire_length_um,577603
etamine_bgs_sg1066,bench_cycles,15184
etamine_bgs_sg1066,bench_fg_latency_max,11
etamine_bgs_sg1066,bench_stall_cycles,0
etamine_bgs_sg1066,cell_area_um2,11531.7
etamine_bgs_sg1066,core_area_um2,29901.8
etamine_bgs_sg1066,die_area_um2,31447.1
etamine_bgs_sg1066,excepted_endpoints,1592
etamine_bgs_sg1066,exceptions,15
etamine_bgs_sg1066,hold_slack_ns,0.012254
etamine_bgs_sg1066,max_delays_ns,5.9375
etamine_bgs_sg1066,period_ns,0.9375
etamine_bgs_sg1066,power_mw,96.8205
etamine_bgs_sg1066,setup_slack_ns,0.05878
etamine_bgs_sg1066,synth_cells,56642
etamine_bgs_sg1066,timed_endpoints,69054
etamine_bgs_sg1066,wire_length_um,585203
etamine_bgs_sg1066_800,bench_cycles,13070
etamine_bgs_sg1066_800,bench_fg_latency_max,11
etamine_bgs_sg1066_800,bench_stall_cycles,0
etamine_bgs_sg1066_800,cell_area_um2,11531.7
etamine_bgs_sg1066_800,core_area_um2,29901.8
etamine_bgs_sg1066_800,die_area_um2,31447.1
etamine_bgs_sg1066_800,excepted_endpoints,1592
etamine_bgs_sg1066_800,exceptions,15
etamine_bgs_sg1066_800,hold_slack_ns,0.012254
etamine_bgs_sg1066_800,max_delays_ns,6.25
etamine_bgs_sg1066_800,period_ns,1.25
etamine_bgs_sg1066_800,power_mw,73.459
etamine_bgs_sg1066_800,setup_slack_ns,0.351921
etamine_bgs_sg1066_800,synth_cells,56642
etamine_bgs_sg1066_800,timed_endpoints,69054
etamine_bgs_sg1066_800,wire_length_um,585203
etamine_bgs_sg1066_800_eco2,bench_cycles,13070
etamine_bgs_sg1066_800_eco2,bench_fg_latency_max,11
etamine_bgs_sg1066_800_eco2,bench_stall_cycles,0
etamine_bgs_sg1066_800_eco2,cell_area_um2,11531.7
etamine_bgs_sg1066_800_eco2,core_area_um2,29901.8
etamine_bgs_sg1066_800_eco2,die_area_um2,31447.1
etamine_bgs_sg1066_800_eco2,excepted_endpoints,1592
etamine_bgs_sg1066_800_eco2,exceptions,15
etamine_bgs_sg1066_800_eco2,hold_slack_ns,0.012254
etamine_bgs_sg1066_800_eco2,max_delays_ns,6.25
etamine_bgs_sg1066_800_eco2,period_ns,1.25
etamine_bgs_sg1066_800_eco2,power_mw,73.4593
etamine_bgs_sg1066_800_eco2,setup_slack_ns,0.351865
etamine_bgs_sg1066_800_eco2,synth_cells,56650
etamine_bgs_sg1066_800_eco2,timed_endpoints,69054
etamine_bgs_sg1066_800_eco2,wire_length_um,585432
etamine_bgs_sg1066_eco2,bench_cycles,15184
etamine_bgs_sg1066_eco2,bench_fg_latency_max,11
etamine_bgs_sg1066_eco2,bench_stall_cycles,0
etamine_bgs_sg1066_eco2,cell_area_um2,11531.7
etamine_bgs_sg1066_eco2,core_area_um2,29901.8
etamine_bgs_sg1066_eco2,die_area_um2,31447.1
etamine_bgs_sg1066_eco2,excepted_endpoints,1592
etamine_bgs_sg1066_eco2,exceptions,15
etamine_bgs_sg1066_eco2,hold_slack_ns,0.012254
etamine_bgs_sg1066_eco2,max_delays_ns,5.9375
etamine_bgs_sg1066_eco2,period_ns,0.9375
etamine_bgs_sg1066_eco2,power_mw,96.8208
etamine_bgs_sg1066_eco2,setup_slack_ns,0.058723
etamine_bgs_sg1066_eco2,synth_cells,56650
etamine_bgs_sg1066_eco2,timed_endpoints,69054
etamine_bgs_sg1066_eco2,wire_length_um,585432
