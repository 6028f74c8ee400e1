# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_STAGE ?= final/6_final
CHECK_THREADS ?= 4
CHECK_PACKAGE := rtl/bct_pkg.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := tb/models/fakeregfile_128x64.sv
SCAN_SCRIPTS := scripts/scan_shift.py scripts/sim_bench.py tests/scan/scan_shift_tb.sv
XCHECK_SCRIPTS := scripts/reset_xcheck.py scripts/sim_bench.py tests/xcheck/reset_xcheck_tb.sv

# LEVELS OF THE CHECKS
# The ECO revision adds its tile and its top. The ECO tile is the module bct_tile from the patched
# RTL, and its netlist comes from the ECO's final database. The ECO revision's top is the base top's
# netlist and chains with the ECO tile in the tiles' place.
CHECK_LEVELS := $(LEVELS) bct_tile_eco bct_eco
ECO_CHECK_LEVELS := bct_tile_eco bct_eco

bct_tile_eco_MODULE := bct_tile
bct_tile_eco_RTL := $(ECO_RTL_DIR)/bct_tile.sv
bct_tile_eco_CHECK_LAYOUT := bct_tile
bct_tile_eco_CHECK_STAGE := final/6_final
bct_tile_eco_XCHECK_RTL_SOURCES := $(ECO_RTL_SOURCES) $(SRAM_MODEL)


bct_eco_MODULE := bct
bct_eco_CHECK_NETLIST = $(bct_CHECK_NETLIST)
bct_eco_CHECK_CHAINS = $(bct_CHECK_CHAINS)
bct_eco_XCHECK_RTL_SOURCES := $(ECO_RTL_SOURCES) $(SRAM_MODEL)

# SHIFT CLOCKS
# The shift mode runs both clocks at 10 ns. Here clk_reg runs at 14 ns, so that a flop on the wrong
# clock shows up as a chain of the wrong length.
SCAN_CLOCKS := clk_core=10 clk_reg=14

# PARTITIONS AT THE TOP
# The partitions are stubs whose chains have the length and polarity of their own netlists. The
# top's own chains come first on its scan ports, then each partition's chains in this order.
bct_SCAN_PARTITIONS := u_tile0:bct_tile u_tile1:bct_tile u_tile2:bct_tile u_tile3:bct_tile u_fit:bct_fit
bct_XCHECK_PARTITIONS := bct_tile bct_fit
bct_eco_SCAN_PARTITIONS := u_tile0:bct_tile_eco u_tile1:bct_tile_eco u_tile2:bct_tile_eco u_tile3:bct_tile_eco \
  u_fit:bct_fit
bct_eco_XCHECK_PARTITIONS := bct_tile_eco bct_fit

# RESET CHECK
# Every reset is held for its minimum of 4 cycles of its own clock. The control outputs come
# straight from flops that the reset has set, so they are checked from cycle 0, the half cycle of the
# release, whose value a receiver takes at the first rising edge after it. The 400 cycles cover the
# 128-cycle SRAM clear and the 200 cycles within which ev_ready must rise.
XCHECK_RESET_CYCLES := 4
XCHECK_START := 0
XCHECK_WINDOW := 400
XCHECK_CLOCKS := clk_core=0.7407 clk_reg=10
XCHECK_RTL_SOURCES ?= $(RTL_SOURCES) $(SRAM_MODEL)

bct_XCHECK_RESETS := rst_core_n=clk_core rst_reg_n=clk_reg
bct_XCHECK_OUTPUTS := ev_ready=clk_core res_valid=clk_core reg_ack=clk_reg res_data=clk_core/res_valid
bct_tile_XCHECK_RESETS := rst_n=clk_core
bct_tile_XCHECK_OUTPUTS := ev_ready=clk_core ctl_ready=clk_core zs_valid=clk_core zs_first=clk_core \
  zs_last=clk_core
bct_fit_XCHECK_RESETS := rst_n=clk_core
bct_fit_XCHECK_OUTPUTS := ctl_idle=clk_core ctr_valid=clk_core
bct_tile_eco_XCHECK_RESETS := $(bct_tile_XCHECK_RESETS)
bct_tile_eco_XCHECK_OUTPUTS := $(bct_tile_XCHECK_OUTPUTS)
bct_eco_XCHECK_RESETS := $(bct_XCHECK_RESETS)
bct_eco_XCHECK_OUTPUTS := $(bct_XCHECK_OUTPUTS)

define check_rules
$(1)_MODULE ?= $(1)
$(1)_RTL ?= rtl/$$($(1)_MODULE).sv
$(1)_CHECK_LAYOUT ?= $(1)
$(1)_CHECK_DIR ?= $$($(1)_DIR)
$(1)_CHECK_STAGE ?= $(CHECK_STAGE)
$(1)_CHECK_NETLIST ?= $(CHECKS_DIR)/$(1)/netlist/$$($(1)_MODULE).v
$(1)_CHECK_CHAINS ?= $$($(1)_DIR)/place/scan_chains.txt
$(1)_XCHECK_RTL_SOURCES ?= $(XCHECK_RTL_SOURCES)
$(1)_REPORTS ?= $$($(1)_DIR)/reports

# NETLIST
# Written from the database that the checks judge. The ECO revision's top has none of its own.
ifeq ($$($(1)_CHECK_NETLIST),$(CHECKS_DIR)/$(1)/netlist/$$($(1)_MODULE).v)
$(CHECKS_DIR)/$(1)/stamps/netlist.stamp: private STAMP_SETTINGS = $$($$($(1)_CHECK_LAYOUT)_SETTINGS)
$(CHECKS_DIR)/$(1)/stamps/netlist.stamp: $$($(1)_CHECK_DIR)/$$($(1)_CHECK_STAGE).odb flow/write_netlist.tcl \
  flow/lib/design.tcl
$$($(1)_CHECK_NETLIST): private THREADS = $(CHECK_THREADS)
$$($(1)_CHECK_NETLIST): $(CHECKS_DIR)/$(1)/stamps/netlist.stamp
	mkdir -p $$(@D)
	$$($$($(1)_CHECK_LAYOUT)_ENV) LEVEL_DIR=$$($(1)_CHECK_DIR) NETLIST_STAGE=$$($(1)_CHECK_STAGE) NETLIST_OUT=$$@ \
	  $(PNR_RUN) flow/write_netlist.tcl > $$(@D)/write_netlist.log 2>&1
endif

# SCAN SHIFT
$(1)_SCAN_DIR ?= $(CHECKS_DIR)/$(1)/scan
$(1)_SCAN_REPORT ?= $$($(1)_REPORTS)/scan_shift.txt
$(1)_SCAN_MASTERS = $$(sort $$(foreach entry,$$($(1)_SCAN_PARTITIONS),$$(word 2,$$(subst :, ,$$(entry)))))
$(1)_SCAN_PARTITION_ARGS = $$(foreach entry,$$($(1)_SCAN_PARTITIONS),$$(call scan_partition,$$(subst :, ,$$(entry))))

$(CHECKS_DIR)/$(1)/stamps/scan.stamp: private STAMP_SETTINGS = $(SIM_RUN) $(SIM_NETLIST_OPTIONS) $(SIM_THREADS) \
  $(SCAN_CLOCKS) $(CELL_MODELS) $$($(1)_SCAN_PARTITIONS)
$(CHECKS_DIR)/$(1)/stamps/scan.stamp: $$($(1)_CHECK_NETLIST) $$($(1)_CHECK_CHAINS) $$($(1)_RTL) $(CHECK_PACKAGE) \
  $(SCAN_SCRIPTS) $(SRAM_MODEL) \
  $$(foreach master,$$($(1)_SCAN_MASTERS),$$($$(master)_RTL) $$($$(master)_CHECK_NETLIST) $$($$(master)_CHECK_CHAINS))
$$($(1)_SCAN_DIR)/pass: $(CHECKS_DIR)/$(1)/stamps/scan.stamp
	rm -f $$@
	mkdir -p $$($(1)_REPORTS)
	python3 scripts/scan_shift.py bench --level $$($(1)_MODULE) --rtl $$($(1)_RTL) --package $(CHECK_PACKAGE) \
	  --netlist $$($(1)_CHECK_NETLIST) --chains $$($(1)_CHECK_CHAINS) --template tests/scan/scan_shift_tb.sv \
	  --cell-models $(CELL_MODELS) --source $(SRAM_MODEL) $(foreach clock,$(SCAN_CLOCKS),--clock $(clock)) \
	  $$($(1)_SCAN_PARTITION_ARGS) --out $$(@D)
	status=0; $(call sim_bench,$$(@D)/bench.f,scan_shift_tb,$(SIM_NETLIST_OPTIONS)) > $$(@D)/sim.log 2>&1 \
	  || status=$$$$?; \
	python3 scripts/scan_shift.py report --level $$($(1)_MODULE) --netlist $$($(1)_CHECK_NETLIST) --log $$(@D)/sim.log \
	  --report $$($(1)_SCAN_REPORT) --status $$$$status
	touch $$@

# RESET CHECK
# The same bench runs on the RTL and on the netlist. The top's netlist takes the partitions' netlists.
$(1)_XCHECK_DIR ?= $(CHECKS_DIR)/$(1)/xcheck
$(1)_XCHECK_REPORT ?= $$($(1)_REPORTS)/xcheck
$(1)_XCHECK_NETLISTS = $$($(1)_CHECK_NETLIST) $$(foreach master,$$($(1)_XCHECK_PARTITIONS),$$($$(master)_CHECK_NETLIST))
$(1)_XCHECK_ARGS = --level $$($(1)_MODULE) --rtl $$($(1)_RTL) --package $(CHECK_PACKAGE) \
  --template tests/xcheck/reset_xcheck_tb.sv --cell-models $(CELL_MODELS) $(foreach clock,$(XCHECK_CLOCKS),--clock $(clock)) \
  $$(foreach reset,$$($(1)_XCHECK_RESETS),--reset $$(reset)) $$(foreach port,$$($(1)_XCHECK_OUTPUTS),--output $$(port)) \
  --reset-cycles $(XCHECK_RESET_CYCLES) --start $(XCHECK_START) --window $(XCHECK_WINDOW)

$(CHECKS_DIR)/$(1)/stamps/xcheck_rtl.stamp: private STAMP_SETTINGS = $(SIM_RUN) $(SIM_THREADS) $$($(1)_XCHECK_ARGS)
$(CHECKS_DIR)/$(1)/stamps/xcheck_rtl.stamp: $$($(1)_XCHECK_RTL_SOURCES) $$($(1)_RTL) $(CHECK_PACKAGE) $(XCHECK_SCRIPTS)
$$($(1)_XCHECK_DIR)/rtl/pass: $(CHECKS_DIR)/$(1)/stamps/xcheck_rtl.stamp
	rm -f $$@
	mkdir -p $$($(1)_REPORTS)
	python3 scripts/reset_xcheck.py bench $$($(1)_XCHECK_ARGS) \
	  $$(foreach source,$$($(1)_XCHECK_RTL_SOURCES),--source $$(source)) --out $$(@D)
	status=0; $(call sim_bench,$$(@D)/bench.f,reset_xcheck_tb) > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	python3 scripts/reset_xcheck.py report --level $$($(1)_MODULE) --view rtl --log $$(@D)/sim.log \
	  --report $$($(1)_XCHECK_REPORT)_rtl.txt --status $$$$status
	touch $$@

$(CHECKS_DIR)/$(1)/stamps/xcheck_netlist.stamp: private STAMP_SETTINGS = $(SIM_RUN) $(SIM_NETLIST_OPTIONS) \
  $(SIM_THREADS) $(CELL_MODELS) $$($(1)_XCHECK_ARGS)
$(CHECKS_DIR)/$(1)/stamps/xcheck_netlist.stamp: $$($(1)_XCHECK_NETLISTS) $$($(1)_RTL) $(CHECK_PACKAGE) $(SRAM_MODEL) \
  $(XCHECK_SCRIPTS)
$$($(1)_XCHECK_DIR)/netlist/pass: $(CHECKS_DIR)/$(1)/stamps/xcheck_netlist.stamp
	rm -f $$@
	mkdir -p $$($(1)_REPORTS)
	python3 scripts/reset_xcheck.py bench $$($(1)_XCHECK_ARGS) \
	  $$(foreach source,$$($(1)_XCHECK_NETLISTS) $(SRAM_MODEL),--source $$(source)) --out $$(@D)
	status=0; $(call sim_bench,$$(@D)/bench.f,reset_xcheck_tb,$(SIM_NETLIST_OPTIONS)) > $$(@D)/sim.log 2>&1 \
	  || status=$$$$?; \
	python3 scripts/reset_xcheck.py report --level $$($(1)_MODULE) --view "$$($(1)_XCHECK_NETLISTS)" --log $$(@D)/sim.log \
	  --report $$($(1)_XCHECK_REPORT)_netlist.txt --status $$$$status
	touch $$@

.PHONY: $(1)-scan-shift $(1)-xcheck $(1)-xcheck-rtl $(1)-xcheck-netlist
$(1)-scan-shift: $$($(1)_SCAN_DIR)/pass
$(1)-xcheck-rtl: $$($(1)_XCHECK_DIR)/rtl/pass
$(1)-xcheck-netlist: $$($(1)_XCHECK_DIR)/netlist/pass
$(1)-xcheck: $(1)-xcheck-rtl $(1)-xcheck-netlist
endef

# --partition INSTANCE:MODULE:RTL:NETLIST:CHAINS
scan_partition = --partition $(word 1,$(1)):$($(word 2,$(1))_MODULE):$($(word 2,$(1))_RTL):$($(word 2,$(1))_CHECK_NETLIST):$($(word 2,$(1))_CHECK_CHAINS)

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: checks checks-eco
checks: $(foreach level,$(LEVELS),$(level)-scan-shift $(level)-xcheck)
checks-eco: $(foreach level,$(ECO_CHECK_LEVELS),$(level)-scan-shift $(level)-xcheck)

# FLOORPLAN AND SCAN TARGETS
# Held on each level's placed layout. The ECO tile is held on its routed layout before fill, which
# would count in the channel densities, against the base tile's floorplan, because its stage places
# the new cells on the routed tile.
# $(1) name, $(2) level, $(3) placed DEF, $(4) floorplan DEF, $(5) chains
define floorplan_check_rules
$(BUILD)/$(1)/stamps/floorplan_check.stamp: $(3) $(4) $(5) $($(2)_FLOW)/setup.tcl scripts/check_floorplan.py \
  $(CHECK_PACKAGE) $(filter $(BUILD)/%,$($(2)_MACRO_LEFS))
$(BUILD)/$(1)/reports/floorplan_check.txt: $(BUILD)/$(1)/stamps/floorplan_check.stamp
	mkdir -p $$(@D)
	python3 scripts/check_floorplan.py --level $(2) --def $(3) --floorplan-def $(4) --setup $($(2)_FLOW)/setup.tcl \
	  --chains $(5) --lef $(TECH_LEF) $(CELL_LEFS) $($(2)_MACRO_LEFS) | tee $$@.new
	mv $$@.new $$@

.PHONY: $(1)-check
$(1)-check: $(BUILD)/$(1)/reports/floorplan_check.txt
endef

$(foreach level,$(LEVELS),$(eval $(call floorplan_check_rules,$(level),$(level),$($(level)_PLACED),$($(level)_DIR)/floorplan/2_floorplan.def,$($(level)_DIR)/place/scan_chains.txt)))
$(eval $(call floorplan_check_rules,bct_tile_eco,bct_tile,$(bct_tile_eco_DIR)/route/5_2_detail.def,$(bct_tile_DIR)/floorplan/2_floorplan.def,$(bct_tile_eco_CHECK_CHAINS)))

.PHONY: check
check: $(foreach level,$(LEVELS),$(level)-check)

# FLAT TIMING AND PORT SKEW
# The routed partitions are read flat under the top, one corner a session as at sign-off. Until the
# top is routed, FLAT_TOP_STAGE can name an earlier stage of it, whose wires are then estimated from
# its placement. The ECO revision reads the ECO tile in the tiles' place under the same top.
FLAT_TOP_STAGE ?= final/6_final
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_INSTANCES := u_tile0 u_tile1 u_tile2 u_tile3 u_fit
base_FLAT_PARTITIONS := u_tile0:bct_tile u_tile1:bct_tile u_tile2:bct_tile u_tile3:bct_tile u_fit:bct_fit
eco_FLAT_PARTITIONS := u_tile0:bct_tile_eco u_tile1:bct_tile_eco u_tile2:bct_tile_eco u_tile3:bct_tile_eco \
  u_fit:bct_fit
base_FLAT_REPORTS := $(bct_DIR)/reports
eco_FLAT_REPORTS := $(bct_eco_DIR)/reports

# The metal revision has the base's partitions under its own final top.
metal_FLAT_PARTITIONS := $(base_FLAT_PARTITIONS)
metal_FLAT_REPORTS := $(bct_metal_DIR)/reports
metal_FLAT_TOP_NETLIST := $(bct_metal_DIR)/final/6_final.v
metal_FLAT_TOP_SPEF := $(bct_metal_DIR)/final/6_final.spef

# The margin between the levels' clock trees that the constraints note derives from the port budgets.
PORT_SKEW_LIMIT := 89.1

ifeq ($(FLAT_TOP_STAGE),final/6_final)
FLAT_TOP_NETLIST := $(bct_DIR)/final/6_final.v
FLAT_TOP_SPEF := $(bct_DIR)/final/6_final.spef
else
FLAT_ESTIMATE_DIR := $(CHECKS_DIR)/bct/flat/$(notdir $(FLAT_TOP_STAGE))
FLAT_TOP_NETLIST := $(FLAT_ESTIMATE_DIR)/bct.v
FLAT_TOP_SPEF := $(FLAT_ESTIMATE_DIR)/bct.spef

$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF): private THREADS = $(CHECK_THREADS)
$(FLAT_TOP_NETLIST): $(bct_DIR)/$(FLAT_TOP_STAGE).odb flow/write_netlist.tcl
	mkdir -p $(@D)
	$(bct_ENV) NETLIST_STAGE=$(FLAT_TOP_STAGE) NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(FLAT_TOP_SPEF): $(bct_DIR)/$(FLAT_TOP_STAGE).odb scripts/flat_timing.tcl
	mkdir -p $(@D)
	$(bct_ENV) FLAT_ESTIMATE_STAGE=$(FLAT_TOP_STAGE) FLAT_ESTIMATE_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl \
	  > $(@D)/estimate.log 2>&1
endif

# A miss of flat timing stands as a failure unless the sign-off's pending list carries the row
# flat_timing, with its figure and cause.
PENDING := signoff/pending

flat_masters = $(sort $(foreach entry,$($(1)_FLAT_PARTITIONS),$(word 2,$(subst :, ,$(entry)))))

# $(1) revision
define flat_revision
$(1)_FLAT_DIR := $(CHECKS_DIR)/$(if $(filter eco metal,$(1)),bct_$(1),bct)/flat/$(notdir $(FLAT_TOP_STAGE))
$(1)_FLAT_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
$(1)_FLAT_TOP_SPEF ?= $(FLAT_TOP_SPEF)
$(1)_FLAT_INPUTS := $$($(1)_FLAT_TOP_NETLIST) $$($(1)_FLAT_TOP_SPEF) \
  $(foreach master,$(call flat_masters,$(1)),$($(master)_DIR)/final/6_final.v $($(master)_DIR)/final/6_final.spef)
$(1)_FLAT_ENV = FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_NETLIST=$$($(1)_FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$($(1)_FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLISTS="$(foreach master,$(call flat_masters,$(1)),$($(master)_DIR)/final/6_final.v)" \
  FLAT_PARTITION_SPEFS="$(foreach entry,$($(1)_FLAT_PARTITIONS),$(word 1,$(subst :, ,$(entry))) $($(word 2,$(subst :, ,$(entry)))_DIR)/final/6_final.spef)" \
  FLAT_PARTITIONS="$(FLAT_INSTANCES)"
endef

# $(1) revision, $(2) corner, $(3) mode
define flat_rules
$$($(1)_FLAT_DIR)/stamps/$(2)_$(3).stamp: private STAMP_SETTINGS = $(PNR_RUN) $(call corner_libs,$(2)) $$($(1)_FLAT_ENV)
$$($(1)_FLAT_DIR)/stamps/$(2)_$(3).stamp: $$($(1)_FLAT_INPUTS) scripts/flat_timing.tcl constraints/bct_$(3).sdc $(PENDING)
$$($(1)_FLAT_DIR)/$(2)_$(3)/pass: private THREADS = $(CHECK_THREADS)
$$($(1)_FLAT_DIR)/$(2)_$(3)/pass: $$($(1)_FLAT_DIR)/stamps/$(2)_$(3).stamp
	rm -f $$@ $($(1)_FLAT_REPORTS)/flat_timing_$(2)_$(3).txt
	mkdir -p $$(@D) $($(1)_FLAT_REPORTS)
	status=0; $$($(1)_FLAT_ENV) FLAT_LIBS="$(call corner_libs,$(2))" FLAT_SDC=constraints/bct_$(3).sdc FLAT_CORNER=$(2) \
	  FLAT_MODE=$(3) FLAT_DIR=$$(@D) FLAT_REPORT=$($(1)_FLAT_REPORTS)/flat_timing_$(2)_$(3).txt \
	  $(PNR_RUN) scripts/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 || status=$$$$?; \
	cat $($(1)_FLAT_REPORTS)/flat_timing_$(2)_$(3).txt || tail -n 20 $$(@D)/flat_timing.log; \
	if [ $$$$status -eq 1 ] && grep -q '^flat_timing ' $(PENDING); then \
	  echo "NOTE flat timing $(1) $(2) $(3): the miss is listed in $(PENDING)"; status=0; fi; \
	exit $$$$status
	touch $$@
endef

# Skew is read in the functional mode only, because the clock arrivals do not depend on the mode.
# $(1) revision, $(2) corner
define skew_rules
$$($(1)_FLAT_DIR)/stamps/skew_$(2).stamp: private STAMP_SETTINGS = $(PNR_RUN) $(call corner_libs,$(2)) $$($(1)_FLAT_ENV) \
  $(PORT_SKEW_LIMIT)
$$($(1)_FLAT_DIR)/stamps/skew_$(2).stamp: $$($(1)_FLAT_INPUTS) scripts/flat_timing.tcl scripts/port_skew.tcl \
  constraints/bct_func.sdc
$$($(1)_FLAT_DIR)/skew_$(2)/pass: private THREADS = $(CHECK_THREADS)
$$($(1)_FLAT_DIR)/skew_$(2)/pass: $$($(1)_FLAT_DIR)/stamps/skew_$(2).stamp
	rm -f $$@ $($(1)_FLAT_REPORTS)/port_skew_$(2).txt
	mkdir -p $$(@D) $($(1)_FLAT_REPORTS)
	status=0; $$($(1)_FLAT_ENV) FLAT_LIBS="$(call corner_libs,$(2))" FLAT_SDC=constraints/bct_func.sdc FLAT_CORNER=$(2) \
	  FLAT_MODE=func FLAT_DIR=$$(@D) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) \
	  PORT_SKEW_REPORT=$($(1)_FLAT_REPORTS)/port_skew_$(2).txt \
	  $(PNR_RUN) scripts/port_skew.tcl > $$(@D)/port_skew.log 2>&1 || status=$$$$?; \
	cat $($(1)_FLAT_REPORTS)/port_skew_$(2).txt || tail -n 20 $$(@D)/port_skew.log; exit $$$$status
	touch $$@
endef

FLAT_REVISIONS := base eco $(if $(filter final/6_final,$(FLAT_TOP_STAGE)),metal)
$(foreach revision,$(FLAT_REVISIONS),$(eval $(call flat_revision,$(revision))))
$(foreach revision,$(FLAT_REVISIONS),$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(eval $(call flat_rules,$(revision),$(corner),$(mode))))))
$(foreach revision,$(FLAT_REVISIONS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call skew_rules,$(revision),$(corner)))))

.PHONY: flat-timing port-skew checks-routed flat-timing-eco port-skew-eco checks-routed-eco flat-timing-metal \
  port-skew-metal checks-routed-metal
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(base_FLAT_DIR)/$(corner)_$(mode)/pass))
port-skew: $(foreach corner,$(FLAT_CORNERS),$(base_FLAT_DIR)/skew_$(corner)/pass)
checks-routed: flat-timing port-skew
flat-timing-eco: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eco_FLAT_DIR)/$(corner)_$(mode)/pass))
port-skew-eco: $(foreach corner,$(FLAT_CORNERS),$(eco_FLAT_DIR)/skew_$(corner)/pass)
checks-routed-eco: flat-timing-eco port-skew-eco
flat-timing-metal: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(metal_FLAT_DIR)/$(corner)_$(mode)/pass))
port-skew-metal: $(foreach corner,$(FLAT_CORNERS),$(metal_FLAT_DIR)/skew_$(corner)/pass)
checks-routed-metal: flat-timing-metal port-skew-metal

# METAL REVISION'S RUN ON THE BASE
# The metal revision's own run must fail on the base RTL, and only on its ID and STATUS reads, which
# the revision changes. A build error, a crash, any other mismatch and a pass all fail the check.
# METAL_BENCH_SOURCES can name another RTL copy, on which the check must then fail.
METAL_BENCH_DIR := $(CHECKS_DIR)/metal_bench_base
METAL_BENCH_SOURCES ?= $(RTL_SOURCES)
METAL_BENCH_MODELS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) $(SRAM_MODEL)
METAL_BENCH_RUN := --timescale 1ns/1ps +revision=metal +test=clamp_status +period_ns=0.7407
METAL_BENCH_MISMATCH := ^BENCH FAIL (read of|write to) 0[01] (gave|returned) [0-9a-f]{8},

$(CHECKS_DIR)/stamps/metal_bench_base.stamp: private STAMP_SETTINGS = $(SIM_RUN) $(METAL_BENCH_RUN) \
  $(METAL_BENCH_SOURCES)
$(CHECKS_DIR)/stamps/metal_bench_base.stamp: $(METAL_BENCH_SOURCES) $(METAL_BENCH_MODELS) tb/bct_tb.sv \
  tests/cases/metal/clamp_status.hex
$(METAL_BENCH_DIR)/pass: $(CHECKS_DIR)/stamps/metal_bench_base.stamp
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(METAL_BENCH_SOURCES) $(METAL_BENCH_MODELS) tb/bct_tb.sv > $(@D)/bench.f
	status=0; $(call sim_bench,$(@D)/bench.f,bct_tb,$(METAL_BENCH_RUN)) > $(@D)/run.log 2>&1 || status=$$?; \
	grep '^BENCH' $(@D)/run.log | head -n 12; \
	mismatches=$$(grep -cE '$(METAL_BENCH_MISMATCH)' $(@D)/run.log || true); \
	others=$$(grep '^BENCH FAIL' $(@D)/run.log \
	  | grep -cvE '$(METAL_BENCH_MISMATCH)|^BENCH FAIL [0-9]+ errors$$' || true); \
	verdict=$$(grep '^BENCH' $(@D)/run.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ $$mismatches -eq 0 ] || [ $$others -ne 0 ] || \
	  ! echo "$$verdict" | grep -qE '^BENCH FAIL [0-9]+ errors$$'; then \
	  echo "FAIL metal bench on the base: exit $$status, $$mismatches ID or STATUS mismatches, $$others others"; \
	  exit 1; fi; \
	echo "PASS metal bench on the base: $$mismatches mismatches, all on ID or STATUS"
	touch $@

.PHONY: metal-bench-base
metal-bench-base: $(METAL_BENCH_DIR)/pass

# METAL REVISION'S SCAN AND RESET CHECKS
# The metal top is the module bct from the patched RTL, with its netlist from the metal stage's final
# database. Its spare flop keeps its place in the chain, so the chains are the base top's, and the
# partitions are the base's.
bct_metal_MODULE := bct
bct_metal_RTL := $(METAL_RTL_DIR)/bct.sv
bct_metal_CHECK_CHAINS = $(bct_CHECK_CHAINS)
bct_metal_XCHECK_RTL_SOURCES := $(METAL_RTL_SOURCES) $(SRAM_MODEL)
bct_metal_SCAN_PARTITIONS := $(bct_SCAN_PARTITIONS)
bct_metal_XCHECK_PARTITIONS := $(bct_XCHECK_PARTITIONS)
bct_metal_XCHECK_RESETS := $(bct_XCHECK_RESETS)
bct_metal_XCHECK_OUTPUTS := $(bct_XCHECK_OUTPUTS)

$(eval $(call check_rules,bct_metal))

.PHONY: checks-metal
checks-metal: bct_metal-scan-shift bct_metal-xcheck bct_metal-db-check

# POWER BREAKDOWN
# Read from the sign-off runs of the three levels. Each level's final netlist is read once for its
# pins and for its leakage with the slow-corner cells.
POWER_DIR := $(BUILD)/power
POWER_THREADS ?= 2
POWER_TILE_RUN ?= $(BUILD)/signoff/bct_tile
POWER_FIT_RUN ?= $(BUILD)/signoff/bct_fit
POWER_TOP_RUN ?= $(BUILD)/signoff/bct
POWER_RUNS = bct_tile:$(POWER_TILE_RUN) bct_fit:$(POWER_FIT_RUN) bct:$(POWER_TOP_RUN)
POWER_BREAKDOWN := $(POWER_DIR)/breakdown.rst

# $(1) level, $(2) sign-off run folder
define power_dump_rules
$(POWER_DIR)/$(1)/leakage.tsv: private THREADS = $(POWER_THREADS)
$(POWER_DIR)/$(1)/leakage.tsv: $(2)/layout/final.v scripts/power_dump.tcl
	mkdir -p $$(@D)
	POWER_LIBS="$(call cell_libs,SS) $$(wildcard $(2)/power/macro*.lib)" POWER_NETLIST=$(2)/layout/final.v \
	  POWER_TOP=$(1) POWER_OUT=$$(@D) $$(PNR_RUN) scripts/power_dump.tcl > $$(@D)/dump.log 2>&1
endef

$(foreach entry,$(POWER_RUNS),$(eval $(call power_dump_rules,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))))))

$(POWER_BREAKDOWN): scripts/power_breakdown.py $(foreach entry,$(POWER_RUNS),\
  $(POWER_DIR)/$(word 1,$(subst :, ,$(entry)))/leakage.tsv $(word 2,$(subst :, ,$(entry)))/report.json \
  $(word 2,$(subst :, ,$(entry)))/power/instances.tsv)
	python3 scripts/power_breakdown.py \
	  $(foreach entry,$(POWER_RUNS),--run $(word 2,$(subst :, ,$(entry))) \
	  --dump $(POWER_DIR)/$(word 1,$(subst :, ,$(entry)))) --out $@

.PHONY: power-breakdown
power-breakdown: $(POWER_BREAKDOWN)

# LOCKSTEP WITH THE LAST RELEASE
# The RTL runs every test of the testbench beside the RTL of release 1.3, and every output of the top
# and of each partition instance must match it in every cycle. A change for power may keep no port
# from behaving as before.
LOCKSTEP_REFERENCE ?= 4d27d15
LOCKSTEP_SOURCES ?= $(RTL_SOURCES)
LOCKSTEP_DIR := $(CHECKS_DIR)/lockstep
LOCKSTEP_MODELS := $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) $(SRAM_MODEL)
LOCKSTEP_TESTS := workload frames config loop stress extremes reset_core reset_reg capture reset_pass
LOCKSTEP_RUN := --timescale 1ns/1ps +period_ns=0.7407

$(CHECKS_DIR)/stamps/lockstep.stamp: private STAMP_SETTINGS = $(SIM_RUN) $(LOCKSTEP_RUN) $(LOCKSTEP_REFERENCE) \
  $(LOCKSTEP_SOURCES)
$(CHECKS_DIR)/stamps/lockstep.stamp: $(LOCKSTEP_SOURCES) $(LOCKSTEP_MODELS) tb/bct_tb.sv scripts/lockstep.py \
  scripts/sim_bench.py $(wildcard tests/cases/*.hex)
$(LOCKSTEP_DIR)/bench.f: $(CHECKS_DIR)/stamps/lockstep.stamp
	rm -rf $(@D)
	python3 scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE) --rtl $(LOCKSTEP_SOURCES) \
	  --models $(LOCKSTEP_MODELS) --bench tb/bct_tb.sv --out $(@D)

define lockstep_rules
$(LOCKSTEP_DIR)/$(1).pass: $(LOCKSTEP_DIR)/bench.f
	status=0; $$(call sim_bench,$$<,bct_tb,$(LOCKSTEP_RUN) +test=$(1)) > $$(@D)/$(1).log 2>&1 || status=$$$$?; \
	verdict=$$$$(grep '^BENCH' $$(@D)/$(1).log | tail -n 1); \
	lockstep=$$$$(grep '^LOCKSTEP [0-9]' $$(@D)/$(1).log | tail -n 1); \
	grep '^LOCKSTEP MISMATCH' $$(@D)/$(1).log | head -n 5 || true; \
	echo "$(1): exit $$$$status, $$$$verdict, $$$$lockstep"; \
	if [ $$$$status -ne 0 ] || [ "$$$$verdict" != "BENCH PASS" ] || \
	  ! echo "$$$$lockstep" | grep -qE '^LOCKSTEP 0 mismatches in [1-9][0-9]* cycles'; then \
	  echo "FAIL lockstep $(1)"; exit 1; fi
	touch $$@
endef

$(foreach test,$(LOCKSTEP_TESTS),$(eval $(call lockstep_rules,$(test))))

.PHONY: lockstep
lockstep: $(foreach test,$(LOCKSTEP_TESTS),$(LOCKSTEP_DIR)/$(test).pass)
