# Crossing tests of gbs_top: reset pulse pairs on each side of the AHB-Lite
# crossing, and the edge at which each counter takes its events

CROSSING_BUILD ?= $(BUILD)/crossing
CROSSING_TOP   := gbs_crossing_tb
CROSSING_SEED  ?= 1
CROSSING_TESTS := core_reset_pair fab_reset_pair stray_clear
CROSSING_RTL   ?= $(BENCH_RTL)
CROSSING_FILES := tb/gbs_model_pkg.sv \
                  tb/gbs_ahb_master.sv \
                  tb/gbs_crossing_tb.sv

.PHONY: crossing-tests crossing-tests-verilator

# Every test in the four-state simulator
crossing-tests: $(CROSSING_RTL) $(CROSSING_FILES) $(BENCH_INCLUDES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(CROSSING_BUILD)
	@printf '%s\n' $(CROSSING_RTL) $(BENCH_KIT_CELLS) $(CROSSING_FILES) > $(CROSSING_BUILD)/files.f
	@failed=0; \
	for test in $(CROSSING_TESTS); do \
	  log=$(CROSSING_BUILD)/$$test.log; \
	  start=$$(date +%s%N); \
	  $(call run_simulation,$(CROSSING_BUILD)/files.f,$(CROSSING_TOP),+test=$$test +seed=$(CROSSING_SEED),$$log); \
	  status=$$?; \
	  tb/bench_verdict $$test $$log $$status $$(( ($$(date +%s%N) - start) / 1000000 )) || failed=1; \
	done; \
	exit $$failed

# The same tests in Verilator, built as the bench's own Verilator runs are
crossing-tests-verilator: $(CROSSING_BUILD)/verilator/obj/Vcrossing
	@failed=0; \
	for test in $(CROSSING_TESTS); do \
	  log=$(CROSSING_BUILD)/verilator/$$test.log; \
	  start=$$(date +%s%N); \
	  $< +verilator+seed+1 +test=$$test +seed=$(CROSSING_SEED) > $$log 2>&1; \
	  status=$$?; \
	  tb/bench_verdict $$test $$log $$status $$(( ($$(date +%s%N) - start) / 1000000 )) || failed=1; \
	done; \
	exit $$failed

$(CROSSING_BUILD)/verilator/obj/Vcrossing: $(CROSSING_RTL) $(CROSSING_FILES) $(BENCH_INCLUDES) $(BENCH_SIM_CELLS)
	@mkdir -p $(CROSSING_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(THREADS) --output-groups $(THREADS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(CROSSING_BUILD)/verilator/obj --prefix Vcrossing -o Vcrossing --top-module $(CROSSING_TOP) \
	  -Itb $(CROSSING_RTL) $(BENCH_SIM_CELLS) $(CROSSING_FILES) > $(CROSSING_BUILD)/verilator/build.log 2>&1 \
	  || { grep -m5 '%Error' $(CROSSING_BUILD)/verilator/build.log; exit 1; }
