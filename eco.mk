# ECO REVISION
# The frozen design's RTL stays as it is. The revision's RTL is a copy with its patch from eco/
# applied, so that make still rebuilds the base. The metal revision's patch is metal.mk's.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := eco/multiplicity.patch
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_RTL_SOURCES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_SOURCES))

.PHONY: eco-rtl
eco-rtl: $(ECO_DIR)/rtl.stamp

$(ECO_DIR)/rtl.stamp: $(RTL_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_SOURCES) $(ECO_RTL_DIR)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	touch $@

$(ECO_RTL_SOURCES): $(ECO_DIR)/rtl.stamp

# ECO TILE
# The revision's tile is the base's final tile with the patch applied by script: its own synthesis
# of the patched RTL gives the new logic, and the module keeps the name bct_tile, so that the top
# takes either revision unchanged. It has the base tile's constraints, libraries and settings, in
# the folder that the Makefile names.
bct_tile_eco_FLOW := flow/tile
bct_tile_eco_TOP := bct_tile
bct_tile_eco_SOURCES := $(ECO_RTL_SOURCES)
bct_tile_eco_SDC := $(bct_tile_SDC)
bct_tile_eco_SHIFT_SDC := $(bct_tile_SHIFT_SDC)
bct_tile_eco_MACRO_LEFS := $(bct_tile_MACRO_LEFS)
bct_tile_eco_LIBS := $(bct_tile_LIBS)
bct_tile_eco_FAST_LIBS := $(bct_tile_FAST_LIBS)
bct_tile_eco_NETLIST := $(bct_tile_eco_DIR)/synth/bct_tile.v
bct_tile_eco_ENV = LEVEL_DIR=$(bct_tile_eco_DIR) LEVEL_FLOW=$(bct_tile_eco_FLOW) NETLIST=$(bct_tile_eco_NETLIST) \
  SDC=$(bct_tile_eco_SDC) SHIFT_SDC=$(bct_tile_eco_SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(bct_tile_eco_MACRO_LEFS)" SLOW_LIBS="$(bct_tile_eco_LIBS)" \
  FAST_LIBS="$(bct_tile_eco_FAST_LIBS)" DONT_USE="$(DONT_USE)"

# SYNTHESIS OF THE PATCHED RTL
$(bct_tile_eco_DIR)/stamps/synth.stamp: private STAMP_SETTINGS = $(SYNTH_RUN) $(TECH_LEF) $(CELL_LEFS) \
  $(bct_tile_eco_MACRO_LEFS) $(bct_tile_eco_LIBS) $(DONT_USE)
$(bct_tile_eco_DIR)/stamps/synth.stamp: $(bct_tile_eco_SOURCES) $(bct_tile_eco_SDC) $(SYNTH_SCRIPT)

$(bct_tile_eco_NETLIST): $(bct_tile_eco_DIR)/stamps/synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=$(bct_tile_eco_TOP) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(bct_tile_eco_SOURCES)" SYNTH_SDC=$(bct_tile_eco_SDC) \
	SYNTH_LIBS="$(bct_tile_eco_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(bct_tile_eco_MACRO_LEFS)" $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

# PATCH
# The registers whose next state changed, and the new ones, are found by comparing the two syntheses.
# Their cones come from the patched synthesis, down to the nets that the frozen layout already has.
bct_tile_eco_PATCH := $(bct_tile_eco_DIR)/eco/patch.txt
ECO_FUNCTION_LIBS := $(filter %_RVT_SS_nldm_211120.lib.gz %_RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS))

$(bct_tile_eco_DIR)/stamps/patch.stamp: private STAMP_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(bct_tile_eco_MACRO_LEFS) \
  $(ECO_FUNCTION_LIBS)
$(bct_tile_eco_DIR)/stamps/patch.stamp: $(bct_tile_NETLIST) $(bct_tile_eco_NETLIST) $(bct_tile_DIR)/final/6_final.def \
  scripts/eco_patch.py
$(bct_tile_eco_PATCH) $(bct_tile_eco_DIR)/eco/patch.rpt &: $(bct_tile_eco_DIR)/stamps/patch.stamp
	mkdir -p $(bct_tile_eco_DIR)/eco
	python3 scripts/eco_patch.py --base-netlist $(bct_tile_NETLIST) --eco-netlist $(bct_tile_eco_NETLIST) \
	  --layout $(bct_tile_DIR)/final/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(bct_tile_eco_MACRO_LEFS) \
	  --liberty $(ECO_FUNCTION_LIBS) --out $(bct_tile_eco_PATCH) --report $(bct_tile_eco_DIR)/eco/patch.rpt

# PATCH, PLACEMENT AND ROUTING
# One session from the base's final database to the routed tile, because the incremental global route
# spans the edits. Macros, pins, clock tree and the placement of every other cell stay. The stage
# reads the base tile's scripts and constraints of the routed stages.
$(bct_tile_eco_DIR)/stamps/eco.stamp: private STAMP_SETTINGS = $(bct_tile_CORNER_SETTINGS)
$(bct_tile_eco_DIR)/stamps/eco.stamp: $(bct_tile_DIR)/final/6_final.odb $(bct_tile_DIR)/place/scan_chains.txt \
  $(bct_tile_eco_PATCH) $(bct_tile_CORNER_INPUTS) $(bct_tile_eco_FLOW)/eco.tcl
$(bct_tile_eco_DIR)/route/5_2_detail.odb $(bct_tile_eco_DIR)/route/5_2_detail.def \
  $(bct_tile_eco_DIR)/place/scan_chains.txt &: $(bct_tile_eco_DIR)/stamps/eco.stamp
	mkdir -p $(bct_tile_eco_DIR)/route
	$(bct_tile_eco_ENV) ECO_BASE=$(bct_tile_DIR)/final/6_final.odb ECO_PATCH=$(bct_tile_eco_PATCH) \
	  ECO_CHAINS=$(bct_tile_DIR)/place/scan_chains.txt $(PNR_RUN) $(bct_tile_eco_FLOW)/eco.tcl 2>&1 \
	  | tee $(bct_tile_eco_DIR)/route/5_2_eco.log

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
$(bct_tile_eco_DIR)/stamps/finish.stamp: private STAMP_SETTINGS = $(bct_tile_CORNER_SETTINGS)
$(bct_tile_eco_DIR)/stamps/finish.stamp: $(bct_tile_eco_DIR)/route/5_2_detail.odb $(bct_tile_CORNER_INPUTS) \
  flow/finish.tcl
$(bct_tile_eco_DIR)/final/6_final.odb $(bct_tile_eco_DIR)/final/6_final.def $(bct_tile_eco_DIR)/final/6_final.v \
  $(bct_tile_eco_DIR)/final/6_final.spef &: $(bct_tile_eco_DIR)/stamps/finish.stamp
	mkdir -p $(bct_tile_eco_DIR)/final
	$(bct_tile_eco_ENV) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(bct_tile_eco_DIR)/final/6_final.log

# GDS
$(eval $(call gds_rules,$(bct_tile_eco_DIR),$(bct_tile_eco_DIR)/final/6_final.def,$(bct_tile_eco_TOP),\
  $(bct_tile_eco_MACRO_LEFS),))

# SIZE OF THE CHANGE
# Cells added and moved against the base's final placement, fillers and taps aside, at most 2% of its
# cells.
ECO_CHANGE_LIMIT_PCT := 2.0

$(bct_tile_eco_DIR)/stamps/change.stamp: private STAMP_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(bct_tile_eco_MACRO_LEFS) \
  $(ECO_CHANGE_LIMIT_PCT)
$(bct_tile_eco_DIR)/stamps/change.stamp: $(bct_tile_DIR)/final/6_final.def $(bct_tile_eco_DIR)/final/6_final.def \
  scripts/eco_change.py
$(bct_tile_eco_DIR)/reports/eco_change.txt: $(bct_tile_eco_DIR)/stamps/change.stamp
	mkdir -p $(@D)
	python3 scripts/eco_change.py --base $(bct_tile_DIR)/final/6_final.def --eco $(bct_tile_eco_DIR)/final/6_final.def \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(bct_tile_eco_MACRO_LEFS) --limit-pct $(ECO_CHANGE_LIMIT_PCT) | tee $@.new
	mv $@.new $@

.PHONY: bct_tile_eco-synth bct_tile_eco-patch bct_tile_eco-route bct_tile_eco-final bct_tile_eco-gds
bct_tile_eco-synth: $(bct_tile_eco_NETLIST)
bct_tile_eco-patch: $(bct_tile_eco_PATCH)
bct_tile_eco-route: $(bct_tile_eco_DIR)/route/5_2_detail.odb
bct_tile_eco-final: $(bct_tile_eco_DIR)/final/6_final.odb
bct_tile_eco-gds: $(bct_tile_eco_DIR)/final/6_final.gds $(bct_tile_eco_DIR)/reports/eco_change.txt
