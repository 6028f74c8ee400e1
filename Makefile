include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The SRAM has no layout in the kit and stays an empty cell, a black box to the checks.
GDS_ALLOW_EMPTY := fakeregfile_.*
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call cell_libs,SS) $(SRAM_LIB)

# Every flop needs a scan twin of its polarity that the swap knows (DFFHQx4 has Q, SDFHx4 only QN).
# The x1p and xp cells stay out to ease congestion, as in the platform's own setting.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL*

RTL_SOURCES := rtl/bct_pkg.sv $(filter-out rtl/bct_pkg.sv,$(wildcard rtl/*.sv))

# CORNERS OF THE VIEWS
VIEW_CORNERS := slow fast typical
LIB_CORNER_slow := SS
LIB_CORNER_fast := FF
LIB_CORNER_typical := TT
corner_libs = $(call cell_libs,$(LIB_CORNER_$(1))) $(SRAM_LIB)

# A view set holds the abstract and the timing views of one routed level in its own views folder.
# The ECO revision's sets keep the names of the modules they stand for.
VIEW_LEVEL_bct_tile_eco := bct_tile
VIEW_LEVEL_bct_eco := bct
VIEW_LEVEL_bct_metal := bct
view_level = $(or $(VIEW_LEVEL_$(1)),$(1))
view_lef = $(BUILD)/$(1)/views/$(call view_level,$(1)).lef
view_lib = $(BUILD)/$(1)/views/$(call view_level,$(1))_$(2).lib

# LEVELS
bct_tile_FLOW := flow/tile
bct_tile_SOURCES ?= $(RTL_SOURCES)
bct_tile_SDC ?= constraints/bct_tile_func.sdc
bct_tile_SHIFT_SDC ?= constraints/bct_tile_shift.sdc
bct_tile_MACRO_LEFS := $(SRAM_LEF)
bct_tile_LIBS := $(SLOW_LIBS)
bct_tile_FAST_LIBS := $(call corner_libs,fast)

bct_fit_FLOW := flow/fit
bct_fit_SOURCES ?= $(RTL_SOURCES)
bct_fit_SDC ?= constraints/bct_fit_func.sdc
bct_fit_SHIFT_SDC ?= constraints/bct_fit_shift.sdc
bct_fit_MACRO_LEFS :=
bct_fit_LIBS := $(SLOW_LIBS)
bct_fit_FAST_LIBS := $(call corner_libs,fast)

# The top reads the partitions as blocks, by the abstract and the timing views of each routed
# partition, so their RTL stays out of its synthesis.
PARTITIONS := bct_tile bct_fit

bct_FLOW := flow/top
bct_SOURCES ?= $(filter-out rtl/bct_tile.sv rtl/bct_fit.sv,$(RTL_SOURCES))
bct_SDC ?= constraints/bct_func.sdc
bct_SHIFT_SDC ?= constraints/bct_shift.sdc
bct_MACRO_LEFS := $(foreach partition,$(PARTITIONS),$(call view_lef,$(partition)))
bct_LIBS := $(SLOW_LIBS) $(foreach partition,$(PARTITIONS),$(call view_lib,$(partition),slow))
bct_VIEWS := $(bct_MACRO_LEFS) $(filter $(BUILD)/%,$(bct_LIBS))
bct_FAST_LIBS := $(call corner_libs,fast) $(foreach partition,$(PARTITIONS),$(call view_lib,$(partition),fast))
bct_FAST_VIEWS := $(filter $(BUILD)/%,$(bct_FAST_LIBS))
bct_CLOCK_HOOK := $(TOP_CLOCK_HOOK)
bct_BLOCK_GDS := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final/6_final.gds)

LEVELS := bct_tile bct_fit bct

# The ECO tile is built by eco.mk from the base tile's final database, into this folder.
bct_tile_eco_DIR := $(BUILD)/bct_tile_eco
ECO_PARTITIONS := bct_tile_eco bct_fit

PICTURE_RESOLUTION := 0.1

.PHONY: all levels routed views synth floorplan place picture check $(LEVELS) FORCE
all: levels

# Every level through placement, and every level to its final layout and GDS. The top needs the
# views of the routed partitions, so both build the partitions to the end first.
levels: $(LEVELS)
routed: $(foreach level,$(LEVELS),$(level)-gds $(level)-routed-picture) views

# CONTENT STAMPS
# A step depends on a stamp of its inputs and settings, which is rewritten only when their content
# changes, so that touching a file, or building an input again to the same content, does not
# restart the flow. A stamp covers its prerequisites, built files included, and any further files
# named in STAMP_FILES.
stamp_files = $(filter-out FORCE,$^) $(filter-out $^,$(STAMP_FILES))

%.stamp: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(or $(strip $(stamp_files)),/dev/null); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_NETLIST := $$($(1)_DIR)/synth/$(1).v
$(1)_PLACED := $$($(1)_DIR)/place/3_4_detail.def

$(1)_ENV = LEVEL_DIR=$$($(1)_DIR) LEVEL_FLOW=$$($(1)_FLOW) NETLIST=$$($(1)_NETLIST) \
  SDC=$$($(1)_SDC) SHIFT_SDC=$$($(1)_SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" SLOW_LIBS="$$($(1)_LIBS)" FAST_LIBS="$$($(1)_FAST_LIBS)" DONT_USE="$(DONT_USE)" \
  $$(if $$($(1)_CLOCK_HOOK),CLOCK_STAGE_HOOK=$$($(1)_CLOCK_HOOK))

$(1)_LIBRARY := flow/lib/design.tcl flow/lib/outline.tcl flow/lib/pins.tcl flow/lib/reports.tcl flow/lib/scan.tcl \
  flow/lib/spares.tcl flow/lib/clock.tcl $$($(1)_FLOW)/setup.tcl $(LAYOUT_HOOKS)

# Every layout step reads the level's libraries, its constraints and the views of its partitions.
$(1)_SETTINGS = $(PNR_RUN) $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) $$($(1)_LIBS) $(DONT_USE)
$(1)_INPUTS = $$($(1)_LIBRARY) $$($(1)_SDC) $$($(1)_VIEWS)

# SYNTHESIS
$$($(1)_DIR)/stamps/synth.stamp: private STAMP_SETTINGS = $(SYNTH_RUN) $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
  $$($(1)_LIBS) $(DONT_USE)
$$($(1)_DIR)/stamps/synth.stamp: $$($(1)_SOURCES) $$($(1)_SDC) $(SYNTH_SCRIPT) $$($(1)_VIEWS)

$$($(1)_NETLIST): $$($(1)_DIR)/stamps/synth.stamp
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" TECH_LEF=$(TECH_LEF) \
	SYNTH_LEFS="$(CELL_LEFS) $$($(1)_MACRO_LEFS)" $(SYNTH_RUN) 2>&1 | tee $$(@D)/synth.log

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$$($(1)_DIR)/stamps/floorplan.stamp: private STAMP_SETTINGS = $$($(1)_SETTINGS)
$$($(1)_DIR)/stamps/floorplan.stamp: $$($(1)_NETLIST) $$($(1)_INPUTS) $$($(1)_FLOW)/floorplan.tcl \
  $$(wildcard $$($(1)_FLOW)/grid.tcl)
$$($(1)_DIR)/floorplan/2_floorplan.odb $$($(1)_DIR)/floorplan/2_floorplan.def &: $$($(1)_DIR)/stamps/floorplan.stamp
	mkdir -p $$(@D)
	$$($(1)_ENV) $(PNR_RUN) $$($(1)_FLOW)/floorplan.tcl 2>&1 | tee $$(@D)/2_floorplan.log

# PLACEMENT
$$($(1)_DIR)/stamps/place_scan.stamp: private STAMP_SETTINGS = $$($(1)_SETTINGS)
$$($(1)_DIR)/stamps/place_scan.stamp: $$($(1)_DIR)/floorplan/2_floorplan.odb $$($(1)_INPUTS) flow/place_scan.tcl
$$($(1)_DIR)/place/3_1_scan.odb $$($(1)_DIR)/place/3_1_scan.def $$($(1)_DIR)/place/scan_chains.txt &: \
  $$($(1)_DIR)/stamps/place_scan.stamp
	mkdir -p $$(@D)
	$$($(1)_ENV) $(PNR_RUN) flow/place_scan.tcl 2>&1 | tee $$(@D)/3_1_scan.log
	$(PNR_LOG_FIGURES) $$(@D)/3_1_scan.log >> $$($(1)_DIR)/reports/3_1_scan.txt

$$($(1)_DIR)/stamps/place_global.stamp: private STAMP_SETTINGS = $$($(1)_SETTINGS)
$$($(1)_DIR)/stamps/place_global.stamp: $$($(1)_DIR)/place/3_1_scan.odb $$($(1)_INPUTS) flow/place_global.tcl
$$($(1)_DIR)/place/3_2_global.odb $$($(1)_DIR)/place/3_2_global.def &: $$($(1)_DIR)/stamps/place_global.stamp
	$$($(1)_ENV) $(PNR_RUN) flow/place_global.tcl 2>&1 | tee $$(@D)/3_2_global.log
	$(PNR_LOG_FIGURES) $$(@D)/3_2_global.log >> $$($(1)_DIR)/reports/3_2_global.txt

$$($(1)_DIR)/stamps/place_repair.stamp: private STAMP_SETTINGS = $$($(1)_SETTINGS)
$$($(1)_DIR)/stamps/place_repair.stamp: $$($(1)_DIR)/place/3_2_global.odb $$($(1)_INPUTS) flow/place_repair.tcl
$$($(1)_DIR)/place/3_3_repair.odb $$($(1)_DIR)/place/3_3_repair.def &: $$($(1)_DIR)/stamps/place_repair.stamp
	$$($(1)_ENV) $(PNR_RUN) flow/place_repair.tcl 2>&1 | tee $$(@D)/3_3_repair.log
	$(PNR_LOG_FIGURES) $$(@D)/3_3_repair.log >> $$($(1)_DIR)/reports/3_3_repair.txt

$$($(1)_DIR)/stamps/place_detail.stamp: private STAMP_SETTINGS = $$($(1)_SETTINGS)
$$($(1)_DIR)/stamps/place_detail.stamp: $$($(1)_DIR)/place/3_3_repair.odb $$($(1)_INPUTS) flow/place_detail.tcl
$$($(1)_DIR)/place/3_4_detail.odb $$($(1)_PLACED) &: $$($(1)_DIR)/stamps/place_detail.stamp
	$$($(1)_ENV) $(PNR_RUN) flow/place_detail.tcl 2>&1 | tee $$(@D)/3_4_detail.log
	$(PNR_LOG_FIGURES) $$(@D)/3_4_detail.log >> $$($(1)_DIR)/reports/3_4_detail.txt

# CLOCK TREE
# Both corners and both modes are timed from here on, the top with the fast views of its partitions too.
# eco.mk's stages on the routed tile read the same scripts and constraints.
$(1)_CORNER_LIBRARY = $$($(1)_LIBRARY) flow/lib/repair.tcl $$($(1)_SDC) $$($(1)_SHIFT_SDC)
$(1)_CORNER_SETTINGS = $$($(1)_SETTINGS) $$($(1)_FAST_LIBS)
$(1)_CORNER_INPUTS = $$($(1)_INPUTS) flow/lib/repair.tcl $$($(1)_SHIFT_SDC) $$($(1)_FAST_VIEWS)

$$($(1)_DIR)/stamps/cts.stamp: private STAMP_SETTINGS = $$($(1)_CORNER_SETTINGS)
$$($(1)_DIR)/stamps/cts.stamp: $$($(1)_DIR)/place/3_4_detail.odb $$($(1)_CORNER_INPUTS) $$($(1)_FLOW)/clock.tcl \
  $$($(1)_CLOCK_HOOK)
$$($(1)_DIR)/cts/4_1_tree.odb $$($(1)_DIR)/cts/4_1_tree.def &: $$($(1)_DIR)/stamps/cts.stamp
	mkdir -p $$(@D)
	$$($(1)_ENV) $(PNR_RUN) $$($(1)_FLOW)/clock.tcl 2>&1 | tee $$(@D)/4_1_tree.log

$$($(1)_DIR)/stamps/cts_repair.stamp: private STAMP_SETTINGS = $$($(1)_CORNER_SETTINGS)
$$($(1)_DIR)/stamps/cts_repair.stamp: $$($(1)_DIR)/cts/4_1_tree.odb $$($(1)_CORNER_INPUTS) flow/cts_repair.tcl
$$($(1)_DIR)/cts/4_2_repair.odb $$($(1)_DIR)/cts/4_2_repair.def &: $$($(1)_DIR)/stamps/cts_repair.stamp
	$$($(1)_ENV) $(PNR_RUN) flow/cts_repair.tcl 2>&1 | tee $$(@D)/4_2_repair.log

# ROUTING
# Global routing stops with an error while any overflow is left, so its database is free of overflow.
$$($(1)_DIR)/stamps/route_global.stamp: private STAMP_SETTINGS = $$($(1)_CORNER_SETTINGS)
$$($(1)_DIR)/stamps/route_global.stamp: $$($(1)_DIR)/cts/4_2_repair.odb $$($(1)_CORNER_INPUTS) flow/lib/route.tcl \
  flow/route_global.tcl
$$($(1)_DIR)/route/5_1_global.odb $$($(1)_DIR)/route/5_1_global.def &: $$($(1)_DIR)/stamps/route_global.stamp
	mkdir -p $$(@D)
	$$($(1)_ENV) $(PNR_RUN) flow/route_global.tcl 2>&1 | tee $$(@D)/5_1_global.log

$$($(1)_DIR)/stamps/route_detail.stamp: private STAMP_SETTINGS = $$($(1)_CORNER_SETTINGS)
$$($(1)_DIR)/stamps/route_detail.stamp: $$($(1)_DIR)/route/5_1_global.odb $$($(1)_CORNER_INPUTS) flow/route_detail.tcl
$$($(1)_DIR)/route/5_2_detail.odb $$($(1)_DIR)/route/5_2_detail.def &: $$($(1)_DIR)/stamps/route_detail.stamp
	$$($(1)_ENV) $(PNR_RUN) flow/route_detail.tcl 2>&1 | tee $$(@D)/5_2_detail.log

# FILL, FINAL DATABASE, NETLIST AND PARASITICS
$$($(1)_DIR)/stamps/finish.stamp: private STAMP_SETTINGS = $$($(1)_CORNER_SETTINGS)
$$($(1)_DIR)/stamps/finish.stamp: $$($(1)_DIR)/route/5_2_detail.odb $$($(1)_CORNER_INPUTS) flow/finish.tcl
$$($(1)_DIR)/final/6_final.odb $$($(1)_DIR)/final/6_final.def $$($(1)_DIR)/final/6_final.v \
  $$($(1)_DIR)/final/6_final.spef &: $$($(1)_DIR)/stamps/finish.stamp
	mkdir -p $$(@D)
	$$($(1)_ENV) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $$(@D)/6_final.log

# PICTURES
$$($(1)_DIR)/stamps/picture_placed.stamp: private STAMP_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
  $(PICTURE_RESOLUTION)
$$($(1)_DIR)/stamps/picture_placed.stamp: $$($(1)_PLACED) flow/picture.tcl $$(filter $(BUILD)/%,$$($(1)_MACRO_LEFS))
$$($(1)_DIR)/pictures/placed.png: $$($(1)_DIR)/stamps/picture_placed.stamp
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" DEF=$$($(1)_PLACED) PICTURE=$$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $$(@D)/placed.log

$$($(1)_DIR)/stamps/picture_routed.stamp: private STAMP_SETTINGS = $(TECH_LEF) $(CELL_LEFS) $$($(1)_MACRO_LEFS) \
  $(PICTURE_RESOLUTION)
$$($(1)_DIR)/stamps/picture_routed.stamp: $$($(1)_DIR)/final/6_final.def flow/picture.tcl \
  $$(filter $(BUILD)/%,$$($(1)_MACRO_LEFS))
$$($(1)_DIR)/pictures/routed.png: $$($(1)_DIR)/stamps/picture_routed.stamp
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$$($(1)_MACRO_LEFS)" DEF=$$($(1)_DIR)/final/6_final.def PICTURE=$$@ \
	PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_ROUTES=1 \
	openroad -no_splash -exit flow/picture.tcl 2>&1 | tee $$(@D)/routed.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-picture \
  $(1)-routed-picture
$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_DIR)/floorplan/2_floorplan.odb
$(1)-place: $$($(1)_DIR)/place/3_4_detail.odb
$(1)-cts: $$($(1)_DIR)/cts/4_2_repair.odb
$(1)-route: $$($(1)_DIR)/route/5_2_detail.odb
$(1)-final: $$($(1)_DIR)/final/6_final.odb
$(1)-gds: $$($(1)_DIR)/final/6_final.gds
$(1)-routed-picture: $$($(1)_DIR)/pictures/routed.png
$(1)-picture: $$($(1)_DIR)/pictures/placed.png
$(1): $(1)-place $(1)-picture $(1)-check

synth: $(1)-synth
floorplan: $(1)-floorplan
place: $(1)-place
picture: $(1)-picture
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# GDS
# The DEF is merged with the cells' layouts, and at the top with the partitions' own GDS. The ECO
# revision's top is the base top's DEF merged with the ECO tile's GDS, because its own layout is the
# same in both revisions.
# $(1) layout folder, $(2) DEF, $(3) top cell, $(4) macro LEFs, $(5) partitions' GDS
define gds_rules
$(1)/stamps/gds.stamp: private STAMP_SETTINGS = $(PYTHON_EXE) $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(4) $(5) \
  $(CELL_GDS) $(GDS_ALLOW_EMPTY)
$(1)/stamps/gds.stamp: $(2) scripts/merge_gds.py $(filter $(BUILD)/%,$(4)) $(5)
$(1)/final/6_final.gds: $(1)/stamps/gds.stamp
	mkdir -p $$(@D)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(2) --top $(3) --lyt $(LAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(4) --gds $(5) $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ 2>&1 | tee $$@.log
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$($(level)_DIR),$($(level)_DIR)/final/6_final.def,$(level),\
  $($(level)_MACRO_LEFS),$($(level)_BLOCK_GDS))))

bct_eco_DIR := $(BUILD)/bct_eco
BCT_ECO_GDS := $(bct_eco_DIR)/final/6_final.gds
$(eval $(call gds_rules,$(bct_eco_DIR),$(bct_DIR)/final/6_final.def,bct,\
  $(foreach partition,$(ECO_PARTITIONS),$(call view_lef,$(partition))),\
  $(foreach partition,$(ECO_PARTITIONS),$(BUILD)/$(partition)/final/6_final.gds)))

# VIEWS
# One session a corner, because a session with several corners loaded writes the slow corner's
# clock to output into every view. The abstract comes from its own session. Every view is written
# from a level's final database and its extracted parasitics.
# $(1) view set, $(2) layout folder, $(3) level, $(4) the view sets of its partitions
define view_rules
$(1)_VIEW_DIR := $(BUILD)/$(1)/views
$(1)_VIEW_MACRO_LEFS := $(filter-out $(BUILD)/%,$($(3)_MACRO_LEFS)) $(foreach partition,$(4),$(call view_lef,$(partition)))
$(1)_VIEW_ENV = LEVEL_DIR=$(2) LEVEL_FLOW=$($(3)_FLOW) SDC=$($(3)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$$($(1)_VIEW_MACRO_LEFS)" VIEW_DIR=$$($(1)_VIEW_DIR) \
  VIEW_STAGE=final/6_final
view_libs_$(1) = $$(call corner_libs,$$(1)) $$(foreach partition,$(4),$$(call view_lib,$$(partition),$$(1)))

$(BUILD)/$(1)/stamps/views.stamp: private STAMP_SETTINGS = $(PNR_RUN) $(TECH_LEF) $(CELL_LEFS) \
  $$($(1)_VIEW_MACRO_LEFS) $(foreach corner,$(VIEW_CORNERS),$$(call view_libs_$(1),$(corner)))
$(BUILD)/$(1)/stamps/views.stamp: $(2)/final/6_final.odb $(2)/final/6_final.spef flow/views.tcl \
  $($(3)_FLOW)/setup.tcl $($(3)_SDC) $(foreach partition,$(4),$(call view_lef,$(partition)) \
  $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(partition),$(corner))))

$(call view_lef,$(1)): $(BUILD)/$(1)/stamps/views.stamp
	mkdir -p $$(@D)
	$$($(1)_VIEW_ENV) VIEW=abstract VIEW_LIBS="$$(call view_libs_$(1),slow)" $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $$(@D)/abstract.log

$(foreach corner,$(VIEW_CORNERS),
$(call view_lib,$(1),$(corner)): $(BUILD)/$(1)/stamps/views.stamp
	mkdir -p $$(@D)
	$$($(1)_VIEW_ENV) VIEW=$(corner) VIEW_LIBS="$$(call view_libs_$(1),$(corner))" $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $$(@D)/$(corner).log
)

.PHONY: $(1)-views
$(1)-views: $(call view_lef,$(1)) $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(1),$(corner)))
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition),$($(partition)_DIR),$(partition),)))
$(eval $(call view_rules,bct,$(bct_DIR),bct,$(PARTITIONS)))
$(eval $(call view_rules,bct_tile_eco,$(bct_tile_eco_DIR),bct_tile,))
$(eval $(call view_rules,bct_eco,$(bct_DIR),bct,$(ECO_PARTITIONS)))

.PHONY: views
views: $(foreach partition,$(PARTITIONS),$(partition)-views)

# ECO REVISION
# The ECO tile's stage and its GDS come from eco.mk. The revision's top is the base top with the ECO
# tile's views and GDS.
.PHONY: eco routed-eco
routed-eco:
	$(MAKE) bct_tile_eco-gds
	$(MAKE) eco

eco: bct_tile_eco-views $(BCT_ECO_GDS)

# HAND-OFF VIEWS
# Each revision's levels in handoff/REVISION/LEVEL: the routed database and its DEF, GDS, abstract,
# Liberty and parasitics at every corner, the final netlist and the constraints of both modes, and
# for the ECO tile the patches of its stage. The parasitics are extracted from the final database
# as the sign-off extracts them.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := $(VIEW_CORNERS)
HANDOFF_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# $(1) layout folder, $(2) level
define extraction_rules
$(1)/stamps/handoff.stamp: private STAMP_SETTINGS = $(PNR_RUN) $(HANDOFF_CORNERS) $(HANDOFF_RULES)
$(1)/stamps/handoff.stamp: $(1)/final/6_final.odb flow/handoff.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/$(2)_$(corner).spef) &: $(1)/stamps/handoff.stamp
	mkdir -p $$(@D)
	LEVEL_DIR=$(1) HANDOFF_OUT=$$(@D) HANDOFF_NAME=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_RULES=$(HANDOFF_RULES) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/handoff.tcl 2>&1 \
	  | tee $$(@D)/extraction.log
endef

$(foreach level,$(LEVELS),$(eval $(call extraction_rules,$($(level)_DIR),$(level))))
$(eval $(call extraction_rules,$(bct_tile_eco_DIR),bct_tile))

# CONSTRAINTS
# Each mode's constraints as read on the routed level, written out with every object resolved, so
# that they name the reference register of the port budgets themselves. A view set's own timing
# views stand for its partitions. A later revision of a level is given the base revision's view set,
# and its files are the base's hand-off files read on its own layout, so that its port budgets are
# the base's and count from the same reference register.
HANDOFF_MODES := func shift
handoff_mode_sdc_func = $($(1)_SDC)
handoff_mode_sdc_shift = $($(1)_SHIFT_SDC)
handoff_sdc = $(BUILD)/$(1)/handoff/$(call view_level,$(1))_$(2).sdc

# $(1) view set, $(2) layout folder, $(3) level, $(4) the view sets of its partitions, $(5) the view
# set of the base revision
define handoff_sdc_rules
$(BUILD)/$(1)/stamps/handoff_sdc.stamp: private STAMP_SETTINGS = $(PNR_RUN) $(TECH_LEF) $(CELL_LEFS) \
  $$($(1)_VIEW_MACRO_LEFS) $$(call view_libs_$(1),slow) $$(call view_libs_$(1),fast)
$(BUILD)/$(1)/stamps/handoff_sdc.stamp: $(2)/final/6_final.odb $(2)/final/6_final.spef flow/handoff_sdc.tcl \
  $($(3)_FLOW)/setup.tcl $($(3)_SDC) $($(3)_SHIFT_SDC) $(foreach partition,$(4),$(call view_lef,$(partition)) \
  $(call view_lib,$(partition),slow) $(call view_lib,$(partition),fast)) \
  $(if $(5),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(5),$(mode))))

$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode))) &: $(BUILD)/$(1)/stamps/handoff_sdc.stamp
	mkdir -p $$(@D)
	$(foreach mode,$(HANDOFF_MODES),LEVEL_DIR=$(2) LEVEL_FLOW=$($(3)_FLOW) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$$($(1)_VIEW_MACRO_LEFS)" SLOW_LIBS="$$(call view_libs_$(1),slow)" \
	  FAST_LIBS="$$(call view_libs_$(1),fast)" MODE_SDC=$$(call handoff_mode_sdc_$(mode),$(3)) \
	  $(if $(5),BUDGET_SDC=$(call handoff_sdc,$(5),$(mode))) \
	  HANDOFF_SDC=$$(call handoff_sdc,$(1),$(mode)) $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $$(@D)/$(mode)_sdc.log;)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call handoff_sdc_rules,$(partition),$($(partition)_DIR),$(partition),)))
$(eval $(call handoff_sdc_rules,bct,$(bct_DIR),bct,$(PARTITIONS)))
$(eval $(call handoff_sdc_rules,bct_tile_eco,$(bct_tile_eco_DIR),bct_tile,,bct_tile))
$(eval $(call handoff_sdc_rules,bct_eco,$(bct_DIR),bct,$(ECO_PARTITIONS),bct))

# PORT BUDGETS BETWEEN REVISIONS
# The port constraints of a later revision's hand-off files, reference registers included, must
# equal the base's in every mode.
# $(1) view set of the revision, $(2) view set of the base revision
define budget_rules
$(BUILD)/$(1)/stamps/port_budgets.stamp: $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(2),$(mode)) \
  $(call handoff_sdc,$(1),$(mode))) scripts/compare_budgets.py
$(BUILD)/$(1)/handoff/port_budgets.txt: $(BUILD)/$(1)/stamps/port_budgets.stamp
	mkdir -p $$(@D)
	rm -f $$@.new
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/compare_budgets.py $(call handoff_sdc,$(2),$(mode)) \
	  $(call handoff_sdc,$(1),$(mode)) | tee -a $$@.new;)
	mv $$@.new $$@
endef

BUDGET_REVISIONS := bct_tile_eco:bct_tile bct_eco:bct bct_metal:bct
$(foreach pair,$(BUDGET_REVISIONS),$(eval $(call budget_rules,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
BUDGET_REPORTS := $(foreach pair,$(BUDGET_REVISIONS),$(BUILD)/$(word 1,$(subst :, ,$(pair)))/handoff/port_budgets.txt)

.PHONY: port-budgets
port-budgets: $(BUDGET_REPORTS)

# The ECO tile's folder also holds the stage's RTL patch, the cone patch that it applied and the
# stage script.
HANDOFF_ECO_FILES := eco/multiplicity.patch $(bct_tile_eco_DIR)/eco/patch.txt $(bct_tile_eco_DIR)/eco/patch.rpt \
  flow/tile/eco.tcl

# $(1) revision, $(2) level, $(3) layout folder, $(4) view set, $(5) GDS, $(6) further files
define handoff_rules
$(1)_$(2)_HANDOFF := $(3)/final/6_final.odb $(3)/final/6_final.def $(5) $(call view_lef,$(4)) \
  $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(4),$(corner))) $(3)/final/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/handoff/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(4),$(mode))) $(6)

$(HANDOFF_DIR)/$(1)/$(2)/manifest.txt: $(HANDOFF_DIR)/stamps/$(1)_$(2).stamp
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(3)/final/6_final.odb $$(@D)/$(2).odb
	cp $(3)/final/6_final.def $$(@D)/$(2).def
	cp $(5) $$(@D)/$(2).gds
	cp $(call view_lef,$(4)) $(foreach corner,$(VIEW_CORNERS),$(call view_lib,$(4),$(corner))) $$(@D)/
	cp $(3)/final/6_final.v $$(@D)/$(2).v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(3)/handoff/$(2)_$(corner).spef) $$(@D)/
	cp $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(4),$(mode))) $$(@D)/
	$(if $(6),mkdir -p $$(@D)/eco && cp $(6) $$(@D)/eco/)
	cd $$(@D) && find . -type f ! -name manifest.txt | sort | xargs md5sum > manifest.txt

$(HANDOFF_DIR)/stamps/$(1)_$(2).stamp: $$($(1)_$(2)_HANDOFF)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,base,$(level),$($(level)_DIR),$(level),$($(level)_DIR)/final/6_final.gds)))
$(eval $(call handoff_rules,eco,bct_tile,$(bct_tile_eco_DIR),bct_tile_eco,$(bct_tile_eco_DIR)/final/6_final.gds,$(HANDOFF_ECO_FILES)))
$(eval $(call handoff_rules,eco,bct_fit,$(bct_fit_DIR),bct_fit,$(bct_fit_DIR)/final/6_final.gds))
$(eval $(call handoff_rules,eco,bct,$(bct_DIR),bct_eco,$(BCT_ECO_GDS)))

.PHONY: handoff handoff-views
handoff: routed
	$(MAKE) bct_tile_eco-gds bct_metal-gds
	$(MAKE) handoff-views

handoff-views: $(foreach revision,base eco metal,$(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(revision)/$(level)/manifest.txt)) \
  $(BUDGET_REPORTS) handoff-metal-db-check

# CONTINUOUS INTEGRATION
# The bench with its mutants, then every level through routing, each level held to its placed
# and routed figures and to the sign-off's early checks on its placed layout, then equivalence of
# the final netlists, the scan and reset simulations, flat timing across the hierarchy, and the
# ECO stage on the routed tile with its proof, figures and cell budget, and the metal revision's stage
# on the routed top with its proof.
SIGNOFF := signoff
SIGNOFF_CORES ?= 8
# Placed timing rests on estimated wires and ideal clocks, so it is held to 5% of the period; the
# routed figures are held to zero.
PLACED_WNS_LIMIT_PS := -37

.PHONY: ci ci-cases ci-bench ci-stages ci-early
ci: ci-cases ci-bench
	$(MAKE) routed
	$(MAKE) check ci-stages ci-early
	$(MAKE) equiv EQUIV_STAGE=final/6_final
	$(MAKE) checks
	$(MAKE) checks-routed
	$(MAKE) routed-eco
	$(MAKE) bct_tile_eco-equiv bct_tile_eco-stages $(ECO_BUDGET_CHECK)
	$(MAKE) bct_metal-gds bct_metal-equiv
	$(MAKE) port-budgets

# The committed cases must be what the generator writes from the reference model.
ci-cases:
	rm -rf $(BUILD)/cases
	python3 tests/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r $(BUILD)/cases tests/cases

ci-bench:
	$(SIGNOFF) run signoff/bct.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bct.ci
	$(SIGNOFF) run signoff/bct_tile.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bct_tile.ci
	$(SIGNOFF) run signoff/bct_fit.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bct_fit.ci
	$(MAKE) eco-rtl
	$(SIGNOFF) run signoff/bct_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bct_eco.ci
	$(MAKE) metal-rtl
	$(SIGNOFF) run signoff/bct_metal.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bct_metal.ci
	$(MAKE) metal-bench-base

# STAGE FIGURES AND EARLY SIGN-OFF
# The ECO tile has no placed stage of its own, so only its final figures are held.
bct_tile_eco_STAGE_REPORTS ?= $(bct_tile_eco_DIR)/reports/6_final.txt

define stage_rules
.PHONY: $(1)-stages $(1)-early
$(1)-stages:
	python3 scripts/check_stage.py --level $(1) --wns-limit $(PLACED_WNS_LIMIT_PS) \
	  --report $$($(1)_DIR)/reports/3_4_detail.txt
	python3 scripts/check_stage.py --level $(1) \
	  --report $$($(1)_DIR)/reports/5_2_detail.txt $$($(1)_DIR)/reports/6_final.txt

$(1)-early:
	$(SIGNOFF) run signoff/$(1).toml --early $$($(1)_PLACED) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level))))

.PHONY: bct_tile_eco-stages
bct_tile_eco-stages:
	python3 scripts/check_stage.py --level bct_tile_eco --report $(bct_tile_eco_STAGE_REPORTS)

ci-stages: $(foreach level,$(LEVELS),$(level)-stages)
ci-early: $(foreach level,$(LEVELS),$(level)-early)

# SIGN-OFF
# The three revisions from their sources to GDS, the whole sign-off of every configuration, one at a
# time, and the project's own checks on the routed design of every revision. It runs outside CI, every
# level is judged even after one fails, and the exit fails if anything did.
SIGNOFF_CONFIGS := bct_tile bct_fit bct bct_tile_eco bct_eco bct_metal
# The ECO tile's budget of added and moved cells is eco.mk's own check.
ECO_BUDGET_CHECK ?= $(bct_tile_eco_DIR)/reports/eco_change.txt
SIGNOFF_CHECKS := check bct_tile_eco-check ci-stages bct_tile_eco-stages checks checks-eco checks-routed \
  checks-routed-eco $(ECO_BUDGET_CHECK) bct_metal-equiv metal-bench-base port-budgets checks-metal checks-routed-metal \
  lockstep

.PHONY: signoff signoff-levels signoff-checks release
signoff:
	status=0; \
	$(MAKE) -k routed routed-eco bct_metal-gds || status=1; \
	$(MAKE) -k signoff-levels signoff-checks || status=1; \
	exit $$status

signoff-levels:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --record -j $(SIGNOFF_CORES) || status=1; \
	done; exit $$status

signoff-checks: $(SIGNOFF_CHECKS)

# RELEASE
# The release bars on every configuration, one at a time, each into a folder of its own.
release:
	status=0; \
	$(MAKE) -k routed routed-eco bct_metal-gds || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$$config.release \
	    || status=1; \
	done; exit $$status

# EXTRACTION DEVIATION
# The flow's timer on a level's final layout, once on the flow's own extraction and once on the
# sign-off's, compared endpoint by endpoint with the sign-off run's own slacks. It reads the sign-off
# runs, so it follows them, outside CI. DEVIATION_LAYOUT_LEVEL and DEVIATION_SIGNOFF point it at
# another build, such as a release's, whose layouts are then read and never rebuilt.
DEVIATION_DIR := $(BUILD)/deviation
DEVIATION_SIGNOFF ?= $(BUILD)/signoff
DEVIATION_ENDPOINTS ?= 2000
DEVIATION_THREADS ?= 4
DEVIATION_RUN = $(subst -threads $(THREADS),-threads $(DEVIATION_THREADS),$(PNR_RUN))
DEVIATION_LEVELS := bct_tile bct_fit bct_tile_eco bct
deviation_run_bct_tile_eco := bct_tile-eco
deviation_layout = $(or $(DEVIATION_LAYOUT_$(1)),$($(1)_DIR))
deviation_signoff = $(DEVIATION_SIGNOFF)/$(or $(deviation_run_$(1)),$(1))

define deviation_rules
$(DEVIATION_DIR)/$(1)/deviation.txt: $(call deviation_layout,$(1))/final/6_final.odb \
  $(call deviation_layout,$(1))/final/6_final.spef $(call deviation_signoff,$(1))/parasitics/SS.spef \
  scripts/extraction_deviation.tcl scripts/extraction_deviation.py
	mkdir -p $$(@D)
	$$($(1)_ENV) LEVEL_DIR=$(call deviation_layout,$(1)) \
	  DEVIATION_SPEF=$(call deviation_signoff,$(1))/parasitics/SS.spef DEVIATION_OUT=$$(@D)/slacks.tsv \
	  $$(DEVIATION_RUN) scripts/extraction_deviation.tcl > $$(@D)/slacks.log 2>&1
	python3 scripts/extraction_deviation.py --level $(1) --slacks $$(@D)/slacks.tsv \
	  --signoff-timing $(call deviation_signoff,$(1))/timing/func --worst $(DEVIATION_ENDPOINTS) --out $$@

.PHONY: $(1)-deviation
$(1)-deviation: $(DEVIATION_DIR)/$(1)/deviation.txt
endef

$(foreach level,$(DEVIATION_LEVELS),$(eval $(call deviation_rules,$(level))))

.PHONY: deviation
deviation: $(foreach level,$(DEVIATION_LEVELS),$(level)-deviation)

include eco.mk
include metal.mk
include tools/equiv.mk
include checks.mk
