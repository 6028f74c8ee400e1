include = "signoff/bct.limits.toml"
design = "designs/bct.json"

[files]
synth = "build/bct/synth/bct.v"
def = "build/bct/final/6_final.def"
gds = "build/bct/final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Partition views written by the flow from each partition's last database.
[[macro]]
name = "bct_tile"
lef = "build/bct_tile/views/bct_tile.lef"
lib = { slow = "build/bct_tile/views/bct_tile_slow.lib", typical = "build/bct_tile/views/bct_tile_typical.lib", fast = "build/bct_tile/views/bct_tile_fast.lib" }
gds = "build/bct_tile/final/6_final.gds"

[[macro]]
name = "bct_fit"
lef = "build/bct_fit/views/bct_fit.lef"
lib = { slow = "build/bct_fit/views/bct_fit_slow.lib", typical = "build/bct_fit/views/bct_fit_typical.lib", fast = "build/bct_fit/views/bct_fit_fast.lib" }
gds = "build/bct_fit/final/6_final.gds"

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

# The scan ports carry no data in functional mode; the SDC gives them the shift mode's budget there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first placement"
