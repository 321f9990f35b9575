# Etamine-BGS change order ECO-2 as a metal-only ECO on the speed grade's die
# (route sg1066-r4): sign-off configuration, the implementation's part. Limits
# are in the locked file. The sources are the frozen RTL's copies patched by
# ECO-1 and ECO-2 ('make eco1-sources'); the layout is the ECO of 'make
# sg1066_eco2-layout' on the grade's final database (flow/eco.mk,
# flow/grades/sg1066_eco2.mk). The design description is theirs with clk_core
# at the grade's period ('make sg1066_eco2-design'): the bench runs at 0.9375
# ns and the SDC's target is 0.9375 ns.
include = "signoff/etamine_bgs_sg1066_eco2.limits.toml"
design = "build/sg1066_eco2/design.json"
# About 62,000 placed cells: the tools get twice their usual time.
patience = 2

[files]
# The grade's synthesized netlist with ECO-2's delta (flow/stages/eco_netlist.py),
# proven equal to the patched RTL by the equivalence checker (make eq-sg1066_eco2-synth)
synth = "build/sg1066_eco2/layout/eco_synth.v"
def = "build/sg1066_eco2/layout/6_final.def"
gds = "build/sg1066_eco2/layout/6_final.gds"

# metal-only: every cell of the grade's die in its place, the same pins,
# outline, ports and clock tree; the grade's die holds the base's slot
[frozen]
start = "build/sg1066/layout/6_final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
reason = "ECO-2 reconnects spare cells of the speed grade's base layers and reroutes only the changed nets"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the changed nets of the apply stage (build/sg1066_eco2/layout/eco_changed_nets.txt): 20
[[goal]]
figure = "nets_rerouted"
max = 20

# modes
# The grade's parameter file, read first, sets the clk_core period that both
# SDCs read (constraints/grades/sg1066.sdc).
[[mode]]
name = "func"
sdc = ["constraints/grades/sg1066.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grades/sg1066.sdc", "constraints/shift.sdc"]

# scan ports in func
# Scan ports carry no functional data, and the specification budgets them in
# shift only (4.0 ns, the locked limits). In func they are timed on their
# chain's clock with half the clk_core period outside, 0.46875 ns at 0.9375 ns,
# so that every port is constrained in both modes; this entry states that
# functional budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]

# SRAM macros from the kit
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "outside reset pins, each into a two-flop synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw reset pin around its synchroniser, and the tester drives it with the shift clock; hresetn then reaches hclk flops alone and is timed as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_host.commit_req", "u_regs.u_host.geom_req", "u_regs.u_host.status_req", "u_regs.u_host.host_reset_flag",
        "u_regs.u_core.commit_ack", "u_regs.u_core.geom_ack", "u_regs.u_core.status_ack", "u_regs.u_core.core_reset_flag"]
reason = "request and acknowledge levels of the commit, geometry and status handshakes, and each side's reset state, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_host.shadow_cfg", "u_regs.u_host.shadow_enable", "u_regs.u_host.geom_beam", "u_regs.u_host.geom_data_hi",
        "u_regs.u_host.geom_word_lo"]
reason = "shadows and the geometry mailbox word stay still while their request is pending; the core loads them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snap_*"]
reason = "the status snapshot stays still until its acknowledge; the host copies it on the synchronised acknowledge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

# constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb"]
reason = "every burst is 16 beats of 16 bytes, incrementing, with all byte lanes written"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the AHB-Lite slave serves every beat as a single transfer and has no protection levels"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
         "ahb_htrans[0]"]
reason = "the register map decodes haddr[7:2] only, and htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["s_axis_pt_tdata[7]", "s_axis_pt_tdata[10]", "s_axis_pt_tdata[11]", "s_axis_pt_tdata[12]", "s_axis_pt_tdata[13]",
         "s_axis_pt_tdata[14]", "s_axis_pt_tdata[15]", "s_axis_pt_tdata[40]", "s_axis_pt_tdata[41]", "s_axis_pt_tdata[42]",
         "s_axis_pt_tdata[43]", "s_axis_pt_tdata[44]", "s_axis_pt_tdata[45]", "s_axis_pt_tdata[46]", "s_axis_pt_tdata[47]"]
reason = "reserved bits of the point format, which the specification says are ignored"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the read engine counts the 16 beats of each burst; rlast is only checked by an assertion"

# committed hand-off views of the level (make sg1066_eco2-views-refresh, views/sg1066_eco2/)
[[rebuilt]]
committed = "views/sg1066_eco2/etamine_bgs.lef"
built = "build/sg1066_eco2/layout/views/etamine_bgs.lef"

[[rebuilt]]
committed = "views/sg1066_eco2/etamine_bgs_slow.lib"
built = "build/sg1066_eco2/layout/views/etamine_bgs_slow.lib"

[[rebuilt]]
committed = "views/sg1066_eco2/etamine_bgs_typical.lib"
built = "build/sg1066_eco2/layout/views/etamine_bgs_typical.lib"

[[rebuilt]]
committed = "views/sg1066_eco2/etamine_bgs_fast.lib"
built = "build/sg1066_eco2/layout/views/etamine_bgs_fast.lib"

[[rebuilt]]
committed = "views/sg1066_eco2/etamine_bgs_func.sdc"
built = "build/sg1066_eco2/layout/views/etamine_bgs_func.sdc"

[[rebuilt]]
committed = "views/sg1066_eco2/etamine_bgs_shift.sdc"
built = "build/sg1066_eco2/layout/views/etamine_bgs_shift.sdc"
