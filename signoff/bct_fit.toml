include = "signoff/bct_fit.limits.toml"
design = "designs/bct_fit.json"

[files]
synth = "build/bct_fit/synth/bct_fit.v"
def = "build/bct_fit/final/6_final.def"
gds = "build/bct_fit/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bct_fit_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_fit_shift.sdc"]

# Every partition port is registered inside the partition with at most 25% of the
# period, so the top's share outside is 75% (555.5 ps), as the constraints note derives.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "zs0_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "zs1_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "zs2_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "zs3_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "ctr_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first placement"
