# Netlist simulations of both levels: a scan shift through every chain, and
# control outputs known after a reset from an unknown state
#
# Each level's latest netlist is taken, the final one once it exists. The top
# runs with the partition's netlist in all four places, so its 32 partition
# chains shift through the partitions' own flops.

NETLIST_SIM_DIR  ?= $(GRADE_BUILD)/netlist_sim
NETLIST_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_MODELS   := $(sort $(wildcard models/*.v))

PARTITION_SIM_NETLIST ?= $(firstword $(wildcard $(PARTITION_DIR)/6_final.v) $(PARTITION_DIR)/3_place.v)
TOP_SIM_NETLIST       ?= $(firstword $(wildcard $(TOP_DIR)/6_final.v) $(NETLIST_SIM_DIR)/gbs_top_place.v)

# A script from tests/cases that breaks the level's netlist, to see a check
# fail: make scan-sim-partition NETLIST_EDIT=tests/cases/scan/broken_chain.py
NETLIST_EDIT ?=

.PHONY: scan-sim-partition scan-sim-top reset-sim-partition reset-sim-top netlist-sim

netlist-sim: scan-sim-partition scan-sim-top reset-sim-partition reset-sim-top

# $(call netlist_sim,NAME,BENCH_TOP,CHECK,PREPARE_OPTIONS) prepares the
# netlists of one check in $(NETLIST_SIM_DIR)/NAME and runs it, with the
# simulator's options for gate-level runs from the tool layer.
define netlist_sim
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@rm -rf $(NETLIST_SIM_DIR)/$(1)
	python3 scripts/scan_chains.py --out $(NETLIST_SIM_DIR)/$(1) --kit $(NETLIST_KIT) \
	  $(addprefix --models ,$(NETLIST_MODELS)) $(4) $(if $(NETLIST_EDIT),--edit $(NETLIST_EDIT))
	@start=$$(date +%s%N); \
	$(call run_simulation,$(NETLIST_SIM_DIR)/$(1)/files.f,$(2),$(SIM_NETLIST_OPTIONS) +check=$(3) $$(cat $(NETLIST_SIM_DIR)/$(1)/plusargs),$(NETLIST_SIM_DIR)/$(1)/$(3).log); \
	status=$$?; \
	grep -E '^(scan|reset):' $(NETLIST_SIM_DIR)/$(1)/$(3).log | head -50; \
	tb/bench_verdict $(1) $(NETLIST_SIM_DIR)/$(1)/$(3).log $$status $$(( ($$(date +%s%N) - start) / 1000000 ))
endef

PARTITION_SIM_INPUTS := --netlist $(PARTITION_SIM_NETLIST) --bench tb/gbs_partition_netlist_tb.sv
TOP_SIM_INPUTS := --netlist $(TOP_SIM_NETLIST) --netlist $(PARTITION_SIM_NETLIST) \
  --bench tb/gbs_ahb_master.sv --bench tb/gbs_top_netlist_tb.sv

scan-sim-partition: $(PARTITION_SIM_NETLIST) $(PARTITION_DIR)/3_place.log
	$(call netlist_sim,scan_partition,gbs_partition_netlist_tb,scan,\
	  $(PARTITION_SIM_INPUTS) --partition-log $(PARTITION_DIR)/3_place.log)

scan-sim-top: $(TOP_SIM_NETLIST) $(PARTITION_SIM_NETLIST) $(PARTITION_DIR)/3_place.log $(TOP_DIR)/3_place.log
	$(call netlist_sim,scan_top,gbs_top_netlist_tb,scan,\
	  $(TOP_SIM_INPUTS) --partition-log $(PARTITION_DIR)/3_place.log --copies 4 --top-log $(TOP_DIR)/3_place.log)

reset-sim-partition: $(PARTITION_SIM_NETLIST)
	$(call netlist_sim,reset_partition,gbs_partition_netlist_tb,reset,$(PARTITION_SIM_INPUTS))

reset-sim-top: $(TOP_SIM_NETLIST) $(PARTITION_SIM_NETLIST)
	$(call netlist_sim,reset_top,gbs_top_netlist_tb,reset,$(TOP_SIM_INPUTS))

# The top's netlist, written from its placed DEF until the flow writes a final one
$(NETLIST_SIM_DIR)/gbs_top_place.v: $(TOP_DIR)/3_place.def
	@mkdir -p $(dir $@)
	$(call run_layout,scripts/scan_chains.tcl,$(NETLIST_SIM_DIR)/gbs_top_place.log)

$(NETLIST_SIM_DIR)/gbs_top_place.v: private export PLATFORM_DIR = $(PLATFORM)
$(NETLIST_SIM_DIR)/gbs_top_place.v: private export BLOCK_LEFS = $(TOP_DIR)/partition/gbs_partition.lef
$(NETLIST_SIM_DIR)/gbs_top_place.v: private export NETLIST_DEF = $(TOP_DIR)/3_place.def
$(NETLIST_SIM_DIR)/gbs_top_place.v: private export NETLIST_OUT = $@
