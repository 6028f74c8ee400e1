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

# Each partition's current at the top, from its own whole sign-off run on the
# workload (runs/signoff.csv), so that the top's grid carries it.
[power]
macro_mw.bct_tile = 78.2
macro_mw.bct_fit = 0.82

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.acknowledge_q", "u_reg_port.request_q"]
reason = "four-phase request and acknowledge of the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "outside reset of the core, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
reason = "outside reset of the register port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.stage2"]
reason = "the register port's reset state, passed to the core through a two-stage synchronizer so that no access is done while that side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_q", "u_reg_port.request_address_q", "u_reg_port.request_wdata_q"]
to = ["u_reg_block.capture_write_q", "u_reg_block.capture_address_q", "u_reg_block.capture_wdata_q"]
reason = "held by the requester side while the request is high, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.read_data_q"]
to = ["u_reg_port.reg_rdata_q"]
reason = "held by the core until the next access, captured when the synchronized acknowledge rises"

# Bits 31 to 21 of every event slot are reserved, and the interface specification says they
# are ignored.
[[allow]]
what = "unread_input"
names = ["ev_data[21]", "ev_data[22]", "ev_data[23]", "ev_data[24]", "ev_data[25]", "ev_data[26]", "ev_data[27]", "ev_data[28]", "ev_data[29]", "ev_data[30]", "ev_data[31]", "ev_data[53]", "ev_data[54]", "ev_data[55]", "ev_data[56]", "ev_data[57]", "ev_data[58]", "ev_data[59]", "ev_data[60]", "ev_data[61]", "ev_data[62]", "ev_data[63]", "ev_data[85]", "ev_data[86]", "ev_data[87]", "ev_data[88]", "ev_data[89]", "ev_data[90]", "ev_data[91]", "ev_data[92]", "ev_data[93]", "ev_data[94]", "ev_data[95]", "ev_data[117]", "ev_data[118]", "ev_data[119]", "ev_data[120]", "ev_data[121]", "ev_data[122]", "ev_data[123]", "ev_data[124]", "ev_data[125]", "ev_data[126]", "ev_data[127]"]
reason = "reserved bits of the event slots, ignored by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after the first placement"
