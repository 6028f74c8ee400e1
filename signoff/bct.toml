include = "signoff/bct.limits.toml"
design = "designs/bct.json"

[files]
synth = "build/bct/synth/bct.v"
def = "build/bct/place/3_4_detail.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "bct_tile"

[[macro]]
name = "bct_fit"

[[mode]]
name = "func"
sdc = ["constraints/bct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_shift.sdc"]

# The locked budgets name the interfaces; clocks, resets, scan_en and the scan ports take the
# same driver and load.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first placement"
