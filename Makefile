# FrontageRoad-GBS build
# Every result is rebuilt from committed files into build/.

BUILD    ?= build
THREADS  ?= 4
PLATFORM ?= $(BUILD)/platform/asap7

# Speed grade: none for release 1.0 (core clock 1.15 GHz), g125 for the
# 1.25 GHz grade. A grade builds its layouts, views and sign-off runs in a
# folder of its own under $(BUILD) and is judged by its own sign-off
# configurations. constraints/grade.tcl gives each grade's period and port
# budgets to the constraints, which read the grade from GBS_GRADE.
GRADE ?=
GRADES := g125
ifneq ($(filter-out $(GRADES),$(GRADE)),)
$(error GRADE=$(GRADE) is no speed grade: name one of $(GRADES), or none)
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_BUILD := $(BUILD)$(if $(GRADE),/$(GRADE))
export GBS_GRADE := $(GRADE)
GRADE_TCL := constraints/grade.tcl
# the core period in ns, as constraints/grade.tcl gives it in ps
CORE_PERIOD_NS_ := 0.869
CORE_PERIOD_NS_g125 := 0.800
CORE_PERIOD_NS := $(CORE_PERIOD_NS_$(GRADE))

.PHONY: all platform rtl bench synth place check clean

all: place

include tools/tools.mk
include tb/bench.mk
include tb/reset_sweep.mk
include tb/crossing.mk
include tb/stall_reset.mk
include tb/ahb_transfer.mk
include flow/partition.mk
include flow/top.mk
include tb/netlist.mk
include flow/handoff.mk
include flow/ir_check.mk

clean:
	rm -rf $(BUILD)/*

# Each grade's design files for sign-off are release 1.0's with the grade's
# core period: make designs writes them, and designs-check holds the
# committed ones to what it would write.
.PHONY: designs designs-check

designs:
	$(foreach grade,$(GRADES),python3 scripts/grade_designs.py write $(grade) $(CORE_PERIOD_NS_$(grade));)

designs-check:
	$(foreach grade,$(GRADES),python3 scripts/grade_designs.py check $(grade) $(CORE_PERIOD_NS_$(grade));)

# Continuous integration: bench and sign-off groups that need no layout, the
# flow at full size as far as it goes, early sign-off on the placed databases,
# the project's own checks and equivalence of the last netlists, for release
# 1.0. Each speed grade shares the RTL, so its function checks stop at the
# bench, which runs at the grade's period. The 1.25 GHz grade's layouts stay
# those of the RTL before the crossing repairs (84660d5) until its work goes
# on, so CI does not lay it out; ci-grade-layout runs its flow to GDS with the
# same checks as release 1.0's, but the bad inputs and the reset sweep.
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= $(THREADS)
CI_FUNCTION   ?= lock,design,bench,coverage,mutants
CI_FUNCTION_TOP ?= lock,design,bench,coverage,mutants
CI_FUNCTION_GRADE ?= lock,design,bench
CI_OUT        := $(GRADE_BUILD)/signoff

.PHONY: ci ci-grade ci-grade-layout ci-grade-checks ci-function ci-flow ci-checks check-partition early-partition stage-checks equivalence-top

ci: platform
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-checks
	$(foreach grade,$(GRADES),$(MAKE) ci-grade GRADE=$(grade) &&) true
	@echo "CI PASS"

ci-grade:
	$(MAKE) ci-function CI_FUNCTION=$(CI_FUNCTION_GRADE) CI_FUNCTION_TOP=$(CI_FUNCTION_GRADE)

ci-grade-layout:
	$(MAKE) ci-flow
	$(MAKE) ci-grade-checks

ci-grade-checks: check-partition check-top early-partition early-top equivalence-partition equivalence-top \
  netlist-sim stage-checks counts

ci-function:
	$(SIGNOFF) run signoff/gbs_partition$(GRADE_SUFFIX).toml -D build=$(GRADE_BUILD) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_partition
	$(SIGNOFF) run signoff/gbs_top$(GRADE_SUFFIX).toml -D build=$(GRADE_BUILD) --only $(CI_FUNCTION_TOP) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_top

ci-flow: final-partition image-final-partition final-top image-top

ci-checks: check-partition check-top early-partition early-top equivalence-partition equivalence-top \
  netlist-sim stage-checks counts bad-inputs reset-sweep reset-sweep-bad bench-offsets designs-check \
  crossing-tests crossing-report crossing-report-bad stall-reset-tests ahb-transfer-tests ahb-transfer-tests-bad

# Each stage's slack and router violations, against signoff/pending
stage-checks:
	python3 scripts/check_stage.py gbs_partition$(GRADE_SUFFIX) place $(PARTITION_DIR)/3_place.log
	python3 scripts/check_stage.py gbs_partition$(GRADE_SUFFIX) cts $(PARTITION_DIR)/4_cts.log
	python3 scripts/check_stage.py gbs_partition$(GRADE_SUFFIX) route $(PARTITION_DIR)/5_route.log
	python3 scripts/check_stage.py gbs_partition$(GRADE_SUFFIX) final $(PARTITION_DIR)/6_final.log
	python3 scripts/check_stage.py gbs_top$(GRADE_SUFFIX) place $(TOP_DIR)/3_place.log
	python3 scripts/check_stage.py gbs_top$(GRADE_SUFFIX) cts $(TOP_DIR)/4_cts.log
	python3 scripts/check_stage.py gbs_top$(GRADE_SUFFIX) route $(TOP_DIR)/5_route.log
	python3 scripts/check_stage.py gbs_top$(GRADE_SUFFIX) final $(TOP_DIR)/6_final.log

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
	$(SIGNOFF) run signoff/gbs_partition$(GRADE_SUFFIX).toml -D build=$(GRADE_BUILD) --early $(PARTITION_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_partition
