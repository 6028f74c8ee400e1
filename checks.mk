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
$(CHECKS_DIR)/$(1)/netlist/$(1).v: THREADS = $(CHECK_THREADS)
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
