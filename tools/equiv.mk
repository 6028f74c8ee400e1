# EQUIVALENCE
EQUIV_STAGE ?= place/3_4_detail
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_RESET_CYCLES := 4
EQUIV_CONSTANTS := scan_en=0
EQUIV_SCAN_OUTPUTS := scan_out

# Module, stage, clocks and resets by level. A revision built as a level of its own, such as the
# ECO tile, keeps the module of its base and proves its own last stage.
EQUIV_TOP = $(or $($(1)_TOP),$(1))
EQUIV_LEVEL_STAGE = $(or $($(1)_EQUIV_STAGE),$(EQUIV_STAGE))
bct_tile_eco_EQUIV_STAGE := final/6_final
EQUIV_CLOCKS = $(or $($(1)_EQUIV_CLOCKS),clk_core)
EQUIV_RESETS = $(or $($(1)_EQUIV_RESETS),rst_n)
bct_EQUIV_CLOCKS := clk_core clk_reg
bct_EQUIV_RESETS := rst_core_n rst_reg_n

define equiv_rules
$(1)_EQUIV_DIR := $$($(1)_DIR)/equiv
$(1)_EQUIV_LIBS = $$(or $$($(1)_LIBS),$(SLOW_LIBS))

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so they are left out
# of both sides.
$$($(1)_EQUIV_DIR)/golden/$(1).v: $$($(1)_SOURCES) $$($(1)_VIEWS)
	mkdir -p $$(@D)
	$(SYNTH) ref --top $$(call EQUIV_TOP,$(1)) $$(foreach lib,$$($(1)_EQUIV_LIBS),--lib $$(lib)) \
	  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	  --findings $$(@D)/findings.txt -o $$@ $$($(1)_SOURCES) 2>&1 | tee $$(@D)/ref.log

# SYNTHESIS STAGES
$$($(1)_EQUIV_DIR)/stages/ladder.txt: $$($(1)_DIR)/stamps/synth.stamp $$($(1)_VIEWS) tools/equiv_stages.tcl
	rm -rf $$(@D)
	mkdir -p $$($(1)_EQUIV_DIR)/synth
	EQUIV_STAGES=$$(@D) EQUIV_SYNTH_SCRIPT=$(SYNTH_SCRIPT) SYNTH_TOP=$$(call EQUIV_TOP,$(1)) SYNTH_OUT=$$($(1)_EQUIV_DIR)/synth \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_LIBS="$$($(1)_EQUIV_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $$($(1)_MACRO_LEFS)" \
	SYNTH_THREADS=$(EQUIV_THREADS) $(SYNTH) tools/equiv_stages.tcl 2>&1 | tee $$($(1)_EQUIV_DIR)/synth/synth.log

# LAST NETLIST
$$($(1)_EQUIV_DIR)/candidate/$(1).v: $$($(1)_DIR)/$$(call EQUIV_LEVEL_STAGE,$(1)).odb flow/write_netlist.tcl \
  tools/equiv_netlist.py
	mkdir -p $$(@D)
	$$($(1)_ENV) NETLIST_STAGE=$$(call EQUIV_LEVEL_STAGE,$(1)) NETLIST_OUT=$$(@D)/$(1)_full.v \
	  $(PNR_RUN) flow/write_netlist.tcl 2>&1 | tee $$(@D)/write_netlist.log
	python3 tools/equiv_netlist.py --top $$(call EQUIV_TOP,$(1)) $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) \
	  $$(@D)/$(1)_full.v $$@

# JOB
$$($(1)_EQUIV_DIR)/job.yaml: $$($(1)_EQUIV_DIR)/golden/$(1).v $$($(1)_EQUIV_DIR)/candidate/$(1).v \
  $$($(1)_EQUIV_DIR)/stages/ladder.txt tools/equiv_job.py
	python3 tools/equiv_job.py --top $$(call EQUIV_TOP,$(1)) --golden $$($(1)_EQUIV_DIR)/golden/$(1).v \
	  --candidate $$($(1)_EQUIV_DIR)/candidate/$(1).v --hints $$(or $$($(1)_EQUIV_HINTS),$$($(1)_EQUIV_DIR)/stages) \
	  $$(foreach lib,$$($(1)_EQUIV_LIBS),--lib $$(lib)) $$(foreach clock,$$(call EQUIV_CLOCKS,$(1)),--clock $$(clock)) \
	  $$(foreach reset,$$(call EQUIV_RESETS,$(1)),--reset $$(reset)=0) $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	  --reset-cycles $(EQUIV_RESET_CYCLES) --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) $$@

# PROOF
# The checker is run from the resolved folder, because it refuses a path through a link. Only exit 0 is
# a proof: 1 is a difference and 2 an open answer, and both fail the step.
$$($(1)_EQUIV_DIR)/equiv.pass: $$($(1)_EQUIV_DIR)/job.yaml
	rm -f $$@
	cd -P $$($(1)_EQUIV_DIR) && $(EQUIV_RUN) job.yaml 2>&1 | tee run.log
	grep -h 'Verdict:' $$($(1)_EQUIV_DIR)/run.log | sed 's/.*Verdict:/Verdict:/' > $$@

.PHONY: $(1)-equiv
$(1)-equiv: $$($(1)_EQUIV_DIR)/equiv.pass
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# The ECO tile's final netlist is proved equal to the patched RTL (make bct_tile_eco-equiv).
$(eval $(call equiv_rules,bct_tile_eco))

# So is the metal revision's top (make bct_metal-equiv), with the top's clocks and resets. Its netlist
# is the base's with cones on spare masters, which the stages of neither synthesis describe, and their
# hints left eqcheck without an answer (exit 2), so it runs without hints and proves in seconds.
bct_metal_EQUIV_STAGE := final/6_final
bct_metal_EQUIV_CLOCKS := $(bct_EQUIV_CLOCKS)
bct_metal_EQUIV_RESETS := $(bct_EQUIV_RESETS)
bct_metal_EQUIV_HINTS := $(bct_metal_DIR)/equiv/no_hints
$(eval $(call equiv_rules,bct_metal))

$(bct_metal_EQUIV_DIR)/job.yaml: | $(bct_metal_EQUIV_HINTS)
$(bct_metal_EQUIV_HINTS):
	mkdir -p $@

# Levels whose flow is not yet written are left out of the whole run.
.PHONY: equiv
equiv: $(foreach level,$(LEVELS),$(if $(wildcard $($(level)_FLOW)),$(level)-equiv))
