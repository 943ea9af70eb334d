# Testbench of gbs_top: file lists and runs

BENCH_TOP   := gbs_tb
BENCH_BUILD ?= $(BUILD)/bench
BENCH_SEED  ?= 1

# the period of core_clk, given last as sign-off does
BENCH_PERIOD_NS := $(CORE_PERIOD_NS)

BENCH_RTL := rtl/gbs_pkg.sv \
             $(sort $(wildcard rtl/cells/*.sv)) \
             $(sort $(wildcard rtl/mem/*.sv)) \
             $(sort $(wildcard rtl/partition/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv)) \
             rtl/gbs_partition.sv \
             rtl/gbs_top.sv \
             $(sort $(wildcard models/*.v))

BENCH_FILES := tb/gbs_model_pkg.sv \
               tb/gbs_ahb_master.sv \
               tb/gbs_tb.sv
# included by the benches of gbs_top
BENCH_INCLUDES := tb/gbs_top_harness.svh tb/gbs_top_clocks.svh

# The clock-gate cell: the kit's own model in the four-state simulator, a small
# model of ours in Verilator, which cannot read the kit's primitives.
BENCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SIM_CELLS := tb/sim_icg_cell.sv

# Sign-off takes twelve runs at most, so it runs the start offset patterns
# inside pass2; make bench also runs their own entry.
BENCH_TESTS := workload merge buckets endmark stray core_reset fab_reset \
               backpressure pass2 desc ahb reset_pulse offsets

.PHONY: bench bench-verilator bench-offsets

# The start offset patterns alone, as CI runs them
bench-offsets:
	$(MAKE) --no-print-directory bench BENCH_TESTS=offsets

# Every run in the four-state simulator
bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(BENCH_BUILD)/sim
	@printf '%s\n' $(BENCH_RTL) $(BENCH_KIT_CELLS) $(BENCH_FILES) > $(BENCH_BUILD)/sim/files.f
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/sim/$$test.log; \
	  start=$$(date +%s%N); \
	  $(call run_simulation,$(BENCH_BUILD)/sim/files.f,$(BENCH_TOP),+test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS),$$log); \
	  status=$$?; \
	  tb/bench_verdict $$test $$log $$status $$(( ($$(date +%s%N) - start) / 1000000 )) || failed=1; \
	done; \
	exit $$failed

# Every run in Verilator, built and run as sign-off does
bench-verilator: $(BENCH_BUILD)/verilator/obj/Vbench
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_BUILD)/verilator/$$test.log; \
	  start=$$(date +%s%N); \
	  $< +verilator+seed+1 +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + ms )); \
	  tb/bench_verdict $$test $$log $$status $$ms || failed=1; \
	done; \
	echo "bench: all runs took $$total ms"; \
	exit $$failed

$(BENCH_BUILD)/verilator/obj/Vbench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_SIM_CELLS)
	@mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j $(THREADS) --output-groups $(THREADS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_BUILD)/verilator/obj --prefix Vbench -o Vbench --top-module $(BENCH_TOP) \
	  -Irtl -Itb $(BENCH_RTL) $(BENCH_SIM_CELLS) $(BENCH_FILES) > $(BENCH_BUILD)/verilator/build.log 2>&1 \
	  || { grep -m5 '%Error' $(BENCH_BUILD)/verilator/build.log; exit 1; }
