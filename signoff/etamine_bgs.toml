# Etamine-BGS sign-off configuration: the implementation's part. Limits are in the locked file.
include = "signoff/etamine_bgs.limits.toml"
design = "design.json"

[files]
synth = "build/synth/1_2_yosys.v"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode passes the raw reset pins around the synchronisers; the tester drives them with the shift clock"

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
names = ["scan_in"]
reason = "read only once the chains are stitched after global placement"
