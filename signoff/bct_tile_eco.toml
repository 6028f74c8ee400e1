include = "signoff/bct_tile.limits.toml"
name = "bct_tile-eco"
design = "designs/bct_tile_eco.json"

[files]
synth = "build/bct_tile_eco/synth/bct_tile.v"
def = "build/bct_tile_eco/final/6_final.def"
gds = "build/bct_tile_eco/final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bct_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bct_tile_shift.sdc"]

# Every partition port is registered inside the partition with at most 25% of the
# period, so the top's share outside is 75% (555.5 ps), as the constraints note derives.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.5555]
output_ns = [0.0, 0.5555]

[[timing.port]]
name = "zs_*"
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

# The revision is the base's final layout with the patch of the multiplicity change. Two kinds of
# change are expected. The eight add_mult registers are new sinks on existing leaves of their own
# unit's clock gate. The cells listed after them formed the old next-state cones of the write_count
# registers and were left unread once those registers read the new logic, so they are removed. The
# list is the removed lines of the stage's change report (scripts/eco_change.py) on the current base.
[frozen]
start = "build/bct_tile/final/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "g_bank[*].u_accumulate.add_mult[*]$_DFF_P_",
  "_063596_", "_063597_", "_063598_", "_063599_", "_063600_", "_063601_", "_063602_",
  "_063603_", "_063604_", "_063605_", "_063606_", "_063607_", "_063608_", "_063609_",
  "_063610_", "_063611_", "_063612_", "_063623_", "_063624_", "_063625_", "_063626_",
  "_063627_", "_063628_", "_063629_", "_063630_", "_063631_", "_063716_", "_063717_",
  "_063718_", "_063719_", "_063720_", "_063721_", "_063722_", "_063723_", "_063724_",
  "_063725_", "_063726_", "_064150_", "_064151_", "_064152_", "_064153_", "_064154_",
  "_064155_", "_064156_", "_064157_", "_064158_", "_064159_", "_064160_", "_064161_",
  "_064162_", "_064163_", "_064164_", "_064165_", "_064166_", "_064167_", "_064168_",
  "_064169_", "_064170_", "_064171_", "_064172_", "_064173_", "_064174_", "_064175_",
  "_064176_", "_064177_", "_064178_", "_064894_", "_064895_", "_064896_", "_064897_",
  "_064898_", "_064899_", "_064900_", "_064901_", "_065212_", "_065213_", "_065219_",
  "_065220_", "_065221_", "_065222_", "_065223_", "_065224_", "_065225_", "_065226_",
  "_065227_", "_065228_", "_065229_", "_065230_", "_065231_", "_065232_", "_077396_",
  "_077409_", "_077440_", "_077441_", "_077442_", "_077443_", "_077444_", "_077445_",
  "_077446_", "_077447_", "_077448_", "_077760_", "_077761_", "_078074_", "_078075_",
  "_078076_", "_078077_", "_078078_", "_078079_", "_078080_", "_078081_", "_080294_",
  "_080295_", "_080296_", "_080297_", "_081363_", "_081364_", "_081365_", "_081366_",
  "_081404_", "_081452_", "_081453_", "_081454_", "_081455_", "_081456_", "_081457_",
  "_081458_", "_081459_", "_081460_", "_081461_", "_089759_", "_089760_", "_089761_",
  "_089762_", "_089763_", "_089967_", "_089972_", "_089979_", "_089980_", "_089981_",
  "_089987_", "_089991_", "_089992_", "_090954_", "_090955_", "_090956_", "_090957_",
  "_091287_", "_091298_", "_091299_", "_091406_", "_091410_", "_091411_", "_091412_",
  "_091413_", "_091414_", "_091424_", "_091426_", "_091431_", "_091432_", "_091433_",
  "_091434_", "_091435_", "_091436_", "_091437_", "_091438_", "_091439_", "_091440_",
  "_091441_", "_091442_", "_091443_", "_091444_", "_091445_", "_091446_", "_094372_",
  "_094373_", "_094374_", "_094375_", "_094376_", "_094383_", "_094384_", "_094385_",
  "_094386_", "_094387_", "_094445_", "_094472_", "_094473_", "_094511_", "_094512_",
  "_094514_", "_094515_", "_094938_", "_094939_", "_094942_", "_094943_", "_095008_",
  "_095009_", "_095010_", "_095011_", "_095012_", "_095013_", "_095014_", "_095015_",
  "_095016_", "_095017_", "_095018_", "_095019_", "_095020_", "_095021_", "_095022_",
  "_095023_", "_095029_", "_095030_", "_095031_", "_095032_", "_095033_", "_095034_",
  "_095035_", "_095036_", "_095037_", "_095038_", "_095039_", "_095040_", "_095199_",
  "_095344_", "_095345_", "_095346_", "_095441_", "_095442_", "_097002_", "_097003_",
  "_097004_", "_097005_", "_097006_", "_097007_", "_097008_", "_097009_", "_097010_",
  "_097011_", "_097012_", "_097013_", "_097014_", "_097015_", "_097016_", "_097017_",
  "_097085_", "remap5700",
]
reason = "the new add_mult registers join the clock tree, and the old write_count cones that the multiplicity change leaves unread are removed"

# At most 2% of the tile's 58,100 cells (the base's final stage report) may be added or moved.
[[goal]]
figure = "cells_added"
max = 1162

[[goal]]
figure = "cells_moved"
max = 1162

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 1162
