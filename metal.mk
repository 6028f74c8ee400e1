# METAL REVISION
# The base top's final layout with a fix in metal alone: the new gates of the patch take spare cells
# of the base, and only metal and via layers change. The tiles and the fit are the base's. The RTL is
# a copy of the frozen RTL with the metal patch applied, so that make still rebuilds the base.
METAL_DIR := $(BUILD)/metal
METAL_PATCHES := eco/metal_revision.patch
METAL_RTL_DIR := $(METAL_DIR)/rtl
METAL_RTL_SOURCES := $(patsubst rtl/%,$(METAL_RTL_DIR)/%,$(RTL_SOURCES))

.PHONY: metal-rtl
metal-rtl: $(METAL_DIR)/rtl.stamp

$(METAL_DIR)/rtl.stamp: $(RTL_SOURCES) $(METAL_PATCHES)
	rm -rf $(METAL_RTL_DIR)
	mkdir -p $(METAL_RTL_DIR)
	cp $(RTL_SOURCES) $(METAL_RTL_DIR)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	touch $@

$(METAL_RTL_SOURCES): $(METAL_DIR)/rtl.stamp

# METAL TOP
# The module keeps the name bct and the base top's constraints, libraries, partition views and
# settings, in its own layout folder.
bct_metal_DIR := $(BUILD)/bct_metal
bct_metal_TOP := bct
bct_metal_FLOW := $(bct_FLOW)
bct_metal_SOURCES := $(filter-out $(METAL_RTL_DIR)/bct_tile.sv $(METAL_RTL_DIR)/bct_fit.sv,$(METAL_RTL_SOURCES))
bct_metal_SDC := $(bct_SDC)
bct_metal_SHIFT_SDC := $(bct_SHIFT_SDC)
bct_metal_MACRO_LEFS := $(bct_MACRO_LEFS)
bct_metal_LIBS := $(bct_LIBS)
bct_metal_FAST_LIBS := $(bct_FAST_LIBS)
bct_metal_VIEWS := $(bct_VIEWS)
bct_metal_NETLIST := $(bct_metal_DIR)/synth/bct.v
bct_metal_ENV = LEVEL_DIR=$(bct_metal_DIR) LEVEL_FLOW=$(bct_metal_FLOW) NETLIST=$(bct_metal_NETLIST) \
  SDC=$(bct_metal_SDC) SHIFT_SDC=$(bct_metal_SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(bct_metal_MACRO_LEFS)" SLOW_LIBS="$(bct_metal_LIBS)" \
  FAST_LIBS="$(bct_metal_FAST_LIBS)" DONT_USE="$(DONT_USE)"

# The base whose spares the revision uses: its final layout and the synthesis it was built from.
METAL_BASE := $(bct_DIR)/final/6_final
METAL_BASE_NETLIST := $(bct_NETLIST)

# SPARE MASTERS
# Synthesis of the patched RTL may use only the masters of the base's spare cells, so that every new
# gate has a spare to go to. The asynchronous flops of the reset synchronizers, the instantiated clock
# gates and the tie cells stay allowed, because the rest of the design needs them. The patch's own
# check fails if a new cell needs one of them.
METAL_CELL_LIBS := $(filter-out $(SRAM_LIB),$(SLOW_LIBS))
METAL_SYNTH_KEEP := DFFASRH* ICG* TIE*
METAL_SPARES := $(bct_metal_DIR)/eco/spares.txt
METAL_DONT_USE := $(bct_metal_DIR)/eco/dont_use.txt

$(bct_metal_DIR)/stamps/spares.stamp: private STAMP_SETTINGS = $(METAL_CELL_LIBS) $(METAL_SYNTH_KEEP)
$(bct_metal_DIR)/stamps/spares.stamp: $(METAL_BASE).def scripts/metal_spares.py
$(METAL_SPARES) $(METAL_DONT_USE) &: $(bct_metal_DIR)/stamps/spares.stamp
	mkdir -p $(@D)
	python3 scripts/metal_spares.py --layout $(METAL_BASE).def --liberty $(METAL_CELL_LIBS) \
	  --masters $(METAL_SPARES) --dont-use $(METAL_DONT_USE) --keep $(METAL_SYNTH_KEEP)

# SYNTHESIS OF THE PATCHED RTL
$(bct_metal_DIR)/stamps/synth.stamp: private STAMP_SETTINGS = $(SYNTH_RUN) $(TECH_LEF) $(CELL_LEFS) \
  $(bct_metal_MACRO_LEFS) $(bct_metal_LIBS)
$(bct_metal_DIR)/stamps/synth.stamp: $(bct_metal_SOURCES) $(bct_metal_SDC) $(SYNTH_SCRIPT) $(bct_metal_VIEWS) \
  $(METAL_DONT_USE)

$(bct_metal_NETLIST): $(bct_metal_DIR)/stamps/synth.stamp
	mkdir -p $(@D)
	SYNTH_TOP=$(bct_metal_TOP) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(bct_metal_SOURCES)" SYNTH_SDC=$(bct_metal_SDC) \
	SYNTH_LIBS="$(bct_metal_LIBS)" SYNTH_DONT_USE="$$(cat $(METAL_DONT_USE))" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $(bct_metal_MACRO_LEFS)" $(SYNTH_RUN) 2>&1 | tee $(@D)/synth.log

# PATCH
# The functional ECO's method: changed and new registers by signature, their cones from the patched
# synthesis down to nets that the base layout has. Here each needed net is first sought as one spare
# gate over existing nets or their complements, every new cell must have a spare's master, and nothing
# is removed. A new register's cone is built near its readers, or beside the registers that it reads
# where the base carries no copy of them near its readers.
bct_metal_PATCH := $(bct_metal_DIR)/eco/patch.txt

# A gate's net that lies further than this from the register being patched is built again beside it
# from spares, rather than wired across the die. A changed register is measured from its old next-state
# net, so that a register standing apart from its cone still reuses the cone's nets.
METAL_REUSE_REACH_UM := 60

$(bct_metal_DIR)/stamps/patch.stamp: private STAMP_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $(bct_metal_MACRO_LEFS) \
  $(ECO_FUNCTION_LIBS)
$(bct_metal_DIR)/stamps/patch.stamp: $(METAL_BASE_NETLIST) $(bct_metal_NETLIST) $(METAL_BASE).def $(METAL_SPARES) \
  scripts/eco_patch.py
$(bct_metal_PATCH) $(bct_metal_DIR)/eco/patch.rpt &: $(bct_metal_DIR)/stamps/patch.stamp
	mkdir -p $(bct_metal_DIR)/eco
	python3 scripts/eco_patch.py --base-netlist $(METAL_BASE_NETLIST) --eco-netlist $(bct_metal_NETLIST) \
	  --layout $(METAL_BASE).def --lef $(TECH_LEF) $(CELL_LEFS) $(bct_metal_MACRO_LEFS) \
	  --liberty $(ECO_FUNCTION_LIBS) --masters $(METAL_SPARES) --keep-unread --reach $(METAL_REUSE_REACH_UM) \
	  --out $(bct_metal_PATCH) --report $(bct_metal_DIR)/eco/patch.rpt

# SPARES, REWIRING AND ROUTING
# The stage maps the patch onto spares in the base's final database, routes the changed nets from a
# DEF in which every other net is held as special wiring, and encodes their routed wires into the
# patched database. Fillers, placement and every other wire stay as they are. The routed wiring is
# also spliced into the patched DEF, and the DEF written from the routed database must equal that
# splice byte for byte, which shows that the encoded wires are the router's.
METAL_STAGE_ENV = $(bct_metal_ENV) METAL_BASE=$(METAL_BASE).odb METAL_PATCH=$(bct_metal_PATCH)
METAL_ROUTE := $(bct_metal_DIR)/route

$(bct_metal_DIR)/stamps/metal.stamp: private STAMP_SETTINGS = $(bct_CORNER_SETTINGS)
$(bct_metal_DIR)/stamps/metal.stamp: $(METAL_BASE).odb $(bct_metal_PATCH) $(bct_CORNER_INPUTS) flow/metal.tcl \
  scripts/metal_wiring.py
$(METAL_ROUTE)/5_2_detail.odb $(METAL_ROUTE)/5_2_detail.def $(METAL_ROUTE)/metal_nets.txt &: \
  $(bct_metal_DIR)/stamps/metal.stamp
	mkdir -p $(METAL_ROUTE)
	$(METAL_STAGE_ENV) METAL_STEP=patch $(PNR_RUN) flow/metal.tcl 2>&1 | tee $(METAL_ROUTE)/5_0_patch.log
	python3 scripts/metal_wiring.py hold --patched $(METAL_ROUTE)/5_0_patch.def --nets $(METAL_ROUTE)/metal_nets.txt \
	  --tech-lef $(TECH_LEF) --out $(METAL_ROUTE)/5_1_held.def
	$(METAL_STAGE_ENV) METAL_STEP=route $(PNR_RUN) flow/metal.tcl 2>&1 | tee $(METAL_ROUTE)/5_1_route.log
	python3 scripts/metal_wiring.py splice --patched $(METAL_ROUTE)/5_0_patch.def --routed $(METAL_ROUTE)/5_1_routed.def \
	  --nets $(METAL_ROUTE)/metal_nets.txt --out $(METAL_ROUTE)/5_1_spliced.def
	$(METAL_STAGE_ENV) METAL_STEP=load $(PNR_RUN) flow/metal.tcl 2>&1 | tee $(METAL_ROUTE)/5_2_detail.log
	cmp $(METAL_ROUTE)/5_1_spliced.def $(METAL_ROUTE)/5_2_detail.def

# FINAL DATABASE, NETLIST AND PARASITICS
# The base's fill stays, so the finish finds no gap to fill.
$(bct_metal_DIR)/stamps/finish.stamp: private STAMP_SETTINGS = $(bct_CORNER_SETTINGS)
$(bct_metal_DIR)/stamps/finish.stamp: $(METAL_ROUTE)/5_2_detail.odb $(bct_CORNER_INPUTS) flow/finish.tcl
$(bct_metal_DIR)/final/6_final.odb $(bct_metal_DIR)/final/6_final.def $(bct_metal_DIR)/final/6_final.v \
  $(bct_metal_DIR)/final/6_final.spef &: $(bct_metal_DIR)/stamps/finish.stamp
	mkdir -p $(bct_metal_DIR)/final
	$(bct_metal_ENV) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(bct_metal_DIR)/final/6_final.log

# WIRING AGAINST THE BASE
# Every net outside the patch keeps its wiring exactly, and the special nets keep theirs.
$(bct_metal_DIR)/stamps/wiring.stamp: $(METAL_BASE).def $(bct_metal_DIR)/final/6_final.def $(METAL_ROUTE)/metal_nets.txt \
  scripts/metal_wiring.py
$(bct_metal_DIR)/reports/metal_wiring.txt: $(bct_metal_DIR)/stamps/wiring.stamp
	mkdir -p $(@D)
	python3 scripts/metal_wiring.py compare --base $(METAL_BASE).def --metal $(bct_metal_DIR)/final/6_final.def \
	  --nets $(METAL_ROUTE)/metal_nets.txt --report $@.new
	mv $@.new $@

# GDS
# The metal top with the base partitions' GDS.
$(eval $(call gds_rules,$(bct_metal_DIR),$(bct_metal_DIR)/final/6_final.def,bct,$(bct_MACRO_LEFS),$(bct_BLOCK_GDS)))

# MASKS
# The layers of the base's and the metal revision's GDS compared one by one. Only metal and via masks
# may change. The list is the release's mask change list.
METAL_MASKS := $(bct_metal_DIR)/reports/mask_changes.txt
METAL_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyp

$(bct_metal_DIR)/stamps/masks.stamp: private STAMP_SETTINGS = $(PYTHON_EXE) $(METAL_LAYER_MAP)
$(bct_metal_DIR)/stamps/masks.stamp: $(METAL_BASE).gds $(bct_metal_DIR)/final/6_final.gds scripts/mask_changes.py
$(METAL_MASKS): $(bct_metal_DIR)/stamps/masks.stamp
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_changes.py --base $(METAL_BASE).gds --revision $(bct_metal_DIR)/final/6_final.gds \
	  --layer-map $(METAL_LAYER_MAP) --out $@.new
	mv $@.new $@

# VIEWS AND HAND-OFF
# The revision's view set keeps the name of the module it stands for (VIEW_LEVEL_bct_metal, set
# with the others in the Makefile, whose port budget rules need it first).
$(eval $(call view_rules,bct_metal,$(bct_metal_DIR),bct,$(PARTITIONS)))
$(eval $(call extraction_rules,$(bct_metal_DIR),bct))
$(eval $(call handoff_sdc_rules,bct_metal,$(bct_metal_DIR),bct,$(PARTITIONS),bct))

# The top's folder also holds the RTL patch, the cone patch on spares, the stage script and the mask
# change list.
HANDOFF_METAL_FILES := $(METAL_PATCHES) $(bct_metal_PATCH) $(bct_metal_DIR)/eco/patch.rpt flow/metal.tcl $(METAL_MASKS)

$(eval $(call handoff_rules,metal,bct_tile,$(bct_tile_DIR),bct_tile,$(bct_tile_DIR)/final/6_final.gds))
$(eval $(call handoff_rules,metal,bct_fit,$(bct_fit_DIR),bct_fit,$(bct_fit_DIR)/final/6_final.gds))
$(eval $(call handoff_rules,metal,bct,$(bct_metal_DIR),bct_metal,$(bct_metal_DIR)/final/6_final.gds,$(HANDOFF_METAL_FILES)))

# DATABASE FOR THE NEXT FIX
# The final database and its hand-off copy are the base of the next metal fix. Each must keep
# dont_touch on the spare gates, ties and tie nets, leave the spare flops free, keep the spares, taps
# and partitions LOCKED, and keep the supplies' global connections and the routing layers.
# $(1) report name, $(2) database, $(3) the file whose content stands for it
define metal_db_check_rules
$(bct_metal_DIR)/stamps/$(1).stamp: $(3) scripts/check_metal_db.tcl
$(bct_metal_DIR)/reports/$(1).txt: private THREADS = $$(CHECK_THREADS)
$(bct_metal_DIR)/reports/$(1).txt: $(bct_metal_DIR)/stamps/$(1).stamp
	mkdir -p $$(@D)
	METAL_DB=$(2) METAL_DB_REPORT=$$@.new $$(PNR_RUN) scripts/check_metal_db.tcl 2>&1 | tee $$(@D)/$(1).log
	mv $$@.new $$@
endef

$(eval $(call metal_db_check_rules,metal_db,$(bct_metal_DIR)/final/6_final.odb,$(bct_metal_DIR)/final/6_final.odb))
$(eval $(call metal_db_check_rules,metal_db_handoff,$(HANDOFF_DIR)/metal/bct/bct.odb,\
  $(HANDOFF_DIR)/metal/bct/manifest.txt))

.PHONY: bct_metal-synth bct_metal-patch bct_metal-route bct_metal-final bct_metal-gds bct_metal-masks \
  bct_metal-db-check handoff-metal handoff-metal-db-check
bct_metal-synth: $(bct_metal_NETLIST)
bct_metal-patch: $(bct_metal_PATCH)
bct_metal-route: $(METAL_ROUTE)/5_2_detail.odb
bct_metal-final: $(bct_metal_DIR)/final/6_final.odb
bct_metal-gds: $(bct_metal_DIR)/final/6_final.gds $(bct_metal_DIR)/reports/metal_wiring.txt $(METAL_MASKS)
bct_metal-masks: $(METAL_MASKS)
bct_metal-db-check: $(bct_metal_DIR)/reports/metal_db.txt
handoff-metal-db-check: $(bct_metal_DIR)/reports/metal_db_handoff.txt
handoff-metal: $(foreach level,$(LEVELS),$(HANDOFF_DIR)/metal/$(level)/manifest.txt) handoff-metal-db-check
