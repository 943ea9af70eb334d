# Reset-pulse sweep of gbs_top in the four-state simulator

SWEEP_BUILD := $(BUILD)/reset_sweep
SWEEP_TOP   := gbs_reset_sweep_tb
SWEEP_SEED  ?= 1
SWEEP_FILES := tb/gbs_model_pkg.sv \
               tb/gbs_ahb_master.sv \
               tb/gbs_reset_sweep_tb.sv

# A bound below the measured recovery, which the sweep must reject
SWEEP_BAD_BOUND := 2

.PHONY: reset-sweep reset-sweep-bad

reset-sweep: $(BENCH_RTL) $(SWEEP_FILES) $(BENCH_INCLUDES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(SWEEP_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_KIT_CELLS) $(SWEEP_FILES) > $(SWEEP_BUILD)/files.f
	@start=$$(date +%s%N); \
	$(call run_simulation,$(SWEEP_BUILD)/files.f,$(SWEEP_TOP),+seed=$(SWEEP_SEED),$(SWEEP_BUILD)/sweep.log); \
	status=$$?; \
	tb/bench_verdict reset_sweep $(SWEEP_BUILD)/sweep.log $$status $$(( ($$(date +%s%N) - start) / 1000000 ))

# The same sweep must fail with status 1, and on the recovery bound.
reset-sweep-bad: $(BENCH_RTL) $(SWEEP_FILES) $(BENCH_INCLUDES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(SWEEP_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_KIT_CELLS) $(SWEEP_FILES) > $(SWEEP_BUILD)/files.f
	@$(call run_simulation,$(SWEEP_BUILD)/files.f,$(SWEEP_TOP),+seed=$(SWEEP_SEED) +bound=$(SWEEP_BAD_BOUND),$(SWEEP_BUILD)/sweep_bad.log); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'recovery bound' $(SWEEP_BUILD)/sweep_bad.log; then \
	  echo "bad input: reset sweep with a bound of $(SWEEP_BAD_BOUND) cycles fails as it must"; \
	else \
	  echo "bad input: reset sweep with a bound of $(SWEEP_BAD_BOUND) cycles gave status $$status"; exit 1; \
	fi
