# FrontageRoad-GBS build
# Every result is rebuilt from committed files into build/.

BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(BUILD)/platform/asap7

.PHONY: all platform rtl bench synth place check clean

all: place

include tools/tools.mk
include tb/bench.mk
include tb/reset_sweep.mk
include flow/partition.mk
include flow/top.mk
include tb/netlist.mk
include flow/handoff.mk
include flow/ir_check.mk

clean:
	rm -rf $(BUILD)/*

# Continuous integration: bench and sign-off groups that need no layout, the
# flow at full size as far as it goes, early sign-off on the placed databases,
# the project's own checks and equivalence of the last netlists.
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= $(THREADS)
CI_FUNCTION   ?= lock,design,bench,coverage,mutants
CI_FUNCTION_TOP ?= lock,design,bench,coverage,mutants
CI_OUT        := $(BUILD)/signoff

.PHONY: ci ci-function ci-flow ci-checks check-partition early-partition stage-checks equivalence-top

ci: platform
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-checks
	@echo "CI PASS"

ci-function:
	$(SIGNOFF) run signoff/gbs_partition.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_partition
	$(SIGNOFF) run signoff/gbs_top.toml --only $(CI_FUNCTION_TOP) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_top

ci-flow: final-partition image-final-partition final-top image-top

ci-checks: check-partition check-top early-partition early-top equivalence-partition equivalence-top \
  netlist-sim stage-checks counts bad-inputs reset-sweep reset-sweep-bad

# Each stage's slack and router violations, against signoff/pending
stage-checks:
	python3 scripts/check_stage.py gbs_partition place $(PARTITION_DIR)/3_place.log
	python3 scripts/check_stage.py gbs_partition cts $(PARTITION_DIR)/4_cts.log
	python3 scripts/check_stage.py gbs_partition route $(PARTITION_DIR)/5_route.log
	python3 scripts/check_stage.py gbs_partition final $(PARTITION_DIR)/6_final.log
	python3 scripts/check_stage.py gbs_top place $(TOP_DIR)/3_place.log
	python3 scripts/check_stage.py gbs_top cts $(TOP_DIR)/4_cts.log
	python3 scripts/check_stage.py gbs_top route $(TOP_DIR)/5_route.log
	python3 scripts/check_stage.py gbs_top final $(TOP_DIR)/6_final.log

# Equivalence of the top's final netlist with its RTL, the partitions compared
# at their pins
equivalence-top: $(TOP_DIR)/6_final.odb
	$(call run_equivalence,gbs_top,$(TOP_DIR),$(TOP_RTL),$(TOP_DIR)/6_final.v,\
	  macros="$(TOP_MACROS)" blackboxes=gbs_partition stages=$(TOP_DIR)/synth_stages \
	  remove_ports=scan_out constants=scan_en=0 clocks="core_clk fab_clk" budget_s=1200)

PARTITION_CHECK_LEFS = $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(PARTITION_MACROS),$(PLATFORM)/lef/$(macro).lef)

check-partition: $(PARTITION_DIR)/3_place.odb
	python3 scripts/check_floorplan.py partition $(PARTITION_DIR)/3_place.def $(PARTITION_CHECK_LEFS)
	python3 scripts/check_withdrawn_macro.py $(PARTITION_DIR)

early-partition: $(PARTITION_DIR)/3_place.odb
	$(SIGNOFF) run signoff/gbs_partition.toml --early $(PARTITION_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_partition
