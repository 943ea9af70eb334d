# Resets of gbs_partition in an output stall and in free traffic: the design's
# assertions stay on through each two-cycle reset, and the lines after it are
# compared with the pass-1 model.

STALL_RESET_BUILD ?= $(BUILD)/stall_reset
STALL_RESET_TOP   := gbs_stall_reset_tb
STALL_RESET_FILES := tb/gbs_model_pkg.sv \
                     tb/gbs_stall_reset_tb.sv

.PHONY: stall-reset-tests

# In the four-state simulator, whose disable conditions read rst_n after each
# edge
stall-reset-tests: $(BENCH_RTL) $(STALL_RESET_FILES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(STALL_RESET_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_KIT_CELLS) $(STALL_RESET_FILES) > $(STALL_RESET_BUILD)/files.f
	@start=$$(date +%s%N); \
	$(call run_simulation,$(STALL_RESET_BUILD)/files.f,$(STALL_RESET_TOP),,$(STALL_RESET_BUILD)/stall_reset.log); \
	status=$$?; \
	tb/bench_verdict stall_reset $(STALL_RESET_BUILD)/stall_reset.log $$status $$(( ($$(date +%s%N) - start) / 1000000 ))
