# PROJECT CHECKS
CHECKS_DIR := $(BUILD)/checks
CHECK_STAGE ?= place/3_4_detail
CHECK_THREADS ?= 4
CHECK_PACKAGE := rtl/bct_pkg.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := tb/models/fakeregfile_128x64.sv
SCAN_SCRIPTS := scripts/scan_shift.py scripts/sim_bench.py tests/scan/scan_shift_tb.sv
XCHECK_SCRIPTS := scripts/reset_xcheck.py scripts/sim_bench.py tests/xcheck/reset_xcheck_tb.sv

# SHIFT CLOCKS
# The shift mode runs both clocks at 10 ns. Here clk_reg runs at 14 ns, so that a flop on the wrong
# clock shows up as a chain of the wrong length.
SCAN_CLOCKS := clk_core=10 clk_reg=14

# PARTITIONS AT THE TOP
# The partitions are stubs whose chains have the length and polarity of their own netlists. The
# top's own chains come first on its scan ports, then each partition's chains in this order.
bct_SCAN_PARTITIONS := u_tile0:bct_tile u_tile1:bct_tile u_tile2:bct_tile u_tile3:bct_tile u_fit:bct_fit
bct_XCHECK_PARTITIONS := bct_tile bct_fit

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

define check_rules
$(1)_CHECK_NETLIST ?= $(CHECKS_DIR)/$(1)/netlist/$(1).v
$(1)_CHECK_CHAINS ?= $$($(1)_DIR)/place/scan_chains.txt

# NETLIST
$(CHECKS_DIR)/$(1)/netlist/$(1).v: private THREADS = $(CHECK_THREADS)
$(CHECKS_DIR)/$(1)/netlist/$(1).v: $$($(1)_DIR)/$(CHECK_STAGE).odb flow/write_netlist.tcl
	mkdir -p $$(@D)
	$$($(1)_ENV) NETLIST_STAGE=$(CHECK_STAGE) NETLIST_OUT=$$@ $(PNR_RUN) flow/write_netlist.tcl \
	  > $$(@D)/write_netlist.log 2>&1

# SCAN SHIFT
$(1)_SCAN_DIR ?= $(CHECKS_DIR)/$(1)/scan
$(1)_SCAN_REPORT ?= $$($(1)_DIR)/reports/scan_shift.txt
$(1)_SCAN_MASTERS = $$(sort $$(foreach entry,$$($(1)_SCAN_PARTITIONS),$$(word 2,$$(subst :, ,$$(entry)))))
$(1)_SCAN_PARTITION_ARGS = $$(foreach entry,$$($(1)_SCAN_PARTITIONS),$$(call scan_partition,$$(subst :, ,$$(entry))))

$$($(1)_SCAN_DIR)/pass: $$($(1)_CHECK_NETLIST) $$($(1)_CHECK_CHAINS) $(SCAN_SCRIPTS) $(SRAM_MODEL) \
  $$(foreach master,$$($(1)_SCAN_MASTERS),$$($$(master)_CHECK_NETLIST) $$($$(master)_CHECK_CHAINS))
	rm -f $$@
	python3 scripts/scan_shift.py bench --level $(1) --rtl rtl/$(1).sv --package $(CHECK_PACKAGE) \
	  --netlist $$($(1)_CHECK_NETLIST) --chains $$($(1)_CHECK_CHAINS) --template tests/scan/scan_shift_tb.sv \
	  --cell-models $(CELL_MODELS) --source $(SRAM_MODEL) $(foreach clock,$(SCAN_CLOCKS),--clock $(clock)) \
	  $$($(1)_SCAN_PARTITION_ARGS) --out $$(@D)
	status=0; $(call sim_bench,$$(@D)/bench.f,scan_shift_tb,$(SIM_NETLIST_OPTIONS)) > $$(@D)/sim.log 2>&1 \
	  || status=$$$$?; \
	python3 scripts/scan_shift.py report --level $(1) --netlist $$($(1)_CHECK_NETLIST) --log $$(@D)/sim.log \
	  --report $$($(1)_SCAN_REPORT) --status $$$$status
	touch $$@

# RESET CHECK
# The same bench runs on the RTL and on the netlist. The top's netlist takes the partitions' netlists.
$(1)_XCHECK_DIR ?= $(CHECKS_DIR)/$(1)/xcheck
$(1)_XCHECK_REPORT ?= $$($(1)_DIR)/reports/xcheck
$(1)_XCHECK_NETLISTS = $$($(1)_CHECK_NETLIST) $$(foreach master,$$($(1)_XCHECK_PARTITIONS),$$($$(master)_CHECK_NETLIST))
$(1)_XCHECK_ARGS = --level $(1) --rtl rtl/$(1).sv --package $(CHECK_PACKAGE) --template tests/xcheck/reset_xcheck_tb.sv \
  --cell-models $(CELL_MODELS) $(foreach clock,$(XCHECK_CLOCKS),--clock $(clock)) \
  $$(foreach reset,$$($(1)_XCHECK_RESETS),--reset $$(reset)) $$(foreach port,$$($(1)_XCHECK_OUTPUTS),--output $$(port)) \
  --reset-cycles $(XCHECK_RESET_CYCLES) --start $(XCHECK_START) --window $(XCHECK_WINDOW)

$$($(1)_XCHECK_DIR)/rtl/pass: $$(XCHECK_RTL_SOURCES) $(XCHECK_SCRIPTS)
	rm -f $$@
	python3 scripts/reset_xcheck.py bench $$($(1)_XCHECK_ARGS) $$(foreach source,$$(XCHECK_RTL_SOURCES),--source $$(source)) \
	  --out $$(@D)
	status=0; $(call sim_bench,$$(@D)/bench.f,reset_xcheck_tb) > $$(@D)/sim.log 2>&1 || status=$$$$?; \
	python3 scripts/reset_xcheck.py report --level $(1) --view rtl --log $$(@D)/sim.log \
	  --report $$($(1)_XCHECK_REPORT)_rtl.txt --status $$$$status
	touch $$@

$$($(1)_XCHECK_DIR)/netlist/pass: $$($(1)_XCHECK_NETLISTS) $(SRAM_MODEL) $(XCHECK_SCRIPTS)
	rm -f $$@
	python3 scripts/reset_xcheck.py bench $$($(1)_XCHECK_ARGS) \
	  $$(foreach source,$$($(1)_XCHECK_NETLISTS) $(SRAM_MODEL),--source $$(source)) --out $$(@D)
	status=0; $(call sim_bench,$$(@D)/bench.f,reset_xcheck_tb,$(SIM_NETLIST_OPTIONS)) > $$(@D)/sim.log 2>&1 \
	  || status=$$$$?; \
	python3 scripts/reset_xcheck.py report --level $(1) --view "$$($(1)_XCHECK_NETLISTS)" --log $$(@D)/sim.log \
	  --report $$($(1)_XCHECK_REPORT)_netlist.txt --status $$$$status
	touch $$@

.PHONY: $(1)-scan-shift $(1)-xcheck $(1)-xcheck-rtl $(1)-xcheck-netlist
$(1)-scan-shift: $$($(1)_SCAN_DIR)/pass
$(1)-xcheck-rtl: $$($(1)_XCHECK_DIR)/rtl/pass
$(1)-xcheck-netlist: $$($(1)_XCHECK_DIR)/netlist/pass
$(1)-xcheck: $(1)-xcheck-rtl $(1)-xcheck-netlist
endef

# --partition INSTANCE:MODULE:RTL:NETLIST:CHAINS
scan_partition = --partition $(word 1,$(1)):$(word 2,$(1)):rtl/$(word 2,$(1)).sv:$($(word 2,$(1))_CHECK_NETLIST):$($(word 2,$(1))_CHECK_CHAINS)

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

.PHONY: checks
checks: $(foreach level,$(LEVELS),$(level)-scan-shift $(level)-xcheck)

# FLAT TIMING AND PORT SKEW
# The routed partitions are read flat under the top, one corner a session as at sign-off. Until the
# top is routed, FLAT_TOP_STAGE can name an earlier stage of it, whose wires are then estimated from
# its placement.
FLAT_TOP_STAGE ?= final/6_final
FLAT_DIR := $(CHECKS_DIR)/bct/flat/$(notdir $(FLAT_TOP_STAGE))
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_PARTITIONS := u_tile0:bct_tile u_tile1:bct_tile u_tile2:bct_tile u_tile3:bct_tile u_fit:bct_fit
FLAT_MASTERS := $(sort $(foreach entry,$(FLAT_PARTITIONS),$(word 2,$(subst :, ,$(entry)))))

# The margin between the levels' clock trees that the constraints note derives from the port budgets.
PORT_SKEW_LIMIT := 89.1

ifeq ($(FLAT_TOP_STAGE),final/6_final)
FLAT_TOP_NETLIST := $(bct_DIR)/final/6_final.v
FLAT_TOP_SPEF := $(bct_DIR)/final/6_final.spef
$(FLAT_TOP_SPEF): $(bct_DIR)/final/6_final.odb
else
FLAT_TOP_NETLIST := $(FLAT_DIR)/bct.v
FLAT_TOP_SPEF := $(FLAT_DIR)/bct.spef

$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF): private THREADS = $(CHECK_THREADS)
$(FLAT_TOP_NETLIST): $(bct_DIR)/$(FLAT_TOP_STAGE).odb flow/write_netlist.tcl
	mkdir -p $(@D)
	$(bct_ENV) NETLIST_STAGE=$(FLAT_TOP_STAGE) NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(FLAT_TOP_SPEF): $(bct_DIR)/$(FLAT_TOP_STAGE).odb scripts/flat_timing.tcl
	mkdir -p $(@D)
	$(bct_ENV) FLAT_ESTIMATE_STAGE=$(FLAT_TOP_STAGE) FLAT_ESTIMATE_OUT=$@ $(PNR_RUN) scripts/flat_timing.tcl \
	  > $(@D)/estimate.log 2>&1
endif

FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(foreach master,$(FLAT_MASTERS),$($(master)_DIR)/final/6_final.odb)
FLAT_ENV = FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLISTS="$(foreach master,$(FLAT_MASTERS),$($(master)_DIR)/final/6_final.v)" \
  FLAT_PARTITION_SPEFS="$(foreach entry,$(FLAT_PARTITIONS),$(word 1,$(subst :, ,$(entry))) $($(word 2,$(subst :, ,$(entry)))_DIR)/final/6_final.spef)" \
  FLAT_PARTITIONS="$(foreach entry,$(FLAT_PARTITIONS),$(word 1,$(subst :, ,$(entry))))"

# A miss of flat timing stands as a failure unless the sign-off's pending list carries the row
# flat_timing, with its figure and cause.
PENDING := signoff/pending

define flat_rules
$(FLAT_DIR)/$(1)_$(2)/pass: private THREADS = $(CHECK_THREADS)
$(FLAT_DIR)/$(1)_$(2)/pass: $(FLAT_INPUTS) scripts/flat_timing.tcl constraints/bct_$(2).sdc
	rm -f $$@ $(bct_DIR)/reports/flat_timing_$(1)_$(2).txt
	mkdir -p $$(@D) $(bct_DIR)/reports
	status=0; $(FLAT_ENV) FLAT_LIBS="$(call corner_libs,$(1))" FLAT_SDC=constraints/bct_$(2).sdc FLAT_CORNER=$(1) \
	  FLAT_MODE=$(2) FLAT_DIR=$$(@D) FLAT_REPORT=$(bct_DIR)/reports/flat_timing_$(1)_$(2).txt \
	  $(PNR_RUN) scripts/flat_timing.tcl > $$(@D)/flat_timing.log 2>&1 || status=$$$$?; \
	cat $(bct_DIR)/reports/flat_timing_$(1)_$(2).txt || tail -n 20 $$(@D)/flat_timing.log; \
	if [ $$$$status -eq 1 ] && grep -q '^flat_timing ' $(PENDING); then \
	  echo "NOTE flat timing $(1) $(2): the miss is listed in $(PENDING)"; status=0; fi; \
	exit $$$$status
	touch $$@
endef

# Skew is read in the functional mode only, because the clock arrivals do not depend on the mode.
define skew_rules
$(FLAT_DIR)/skew_$(1)/pass: private THREADS = $(CHECK_THREADS)
$(FLAT_DIR)/skew_$(1)/pass: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/port_skew.tcl constraints/bct_func.sdc
	rm -f $$@ $(bct_DIR)/reports/port_skew_$(1).txt
	mkdir -p $$(@D) $(bct_DIR)/reports
	status=0; $(FLAT_ENV) FLAT_LIBS="$(call corner_libs,$(1))" FLAT_SDC=constraints/bct_func.sdc FLAT_CORNER=$(1) \
	  FLAT_MODE=func FLAT_DIR=$$(@D) PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT) PORT_SKEW_REPORT=$(bct_DIR)/reports/port_skew_$(1).txt \
	  $(PNR_RUN) scripts/port_skew.tcl > $$(@D)/port_skew.log 2>&1 || status=$$$$?; \
	cat $(bct_DIR)/reports/port_skew_$(1).txt || tail -n 20 $$(@D)/port_skew.log; exit $$$$status
	touch $$@
endef

$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_rules,$(corner),$(mode)))))
$(foreach corner,$(FLAT_CORNERS),$(eval $(call skew_rules,$(corner))))

.PHONY: flat-timing port-skew checks-routed
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)_$(mode)/pass))
port-skew: $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/skew_$(corner)/pass)
checks-routed: flat-timing port-skew
