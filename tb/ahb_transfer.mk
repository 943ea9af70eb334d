# Transfer types at the AHB-Lite slave of gbs_top: SEQ and BUSY beats in
# bursts, selected IDLE transfers and phases of another slave, from a bus
# master of the bench's own

AHB_TRANSFER_BUILD ?= $(BUILD)/ahb_transfer
AHB_TRANSFER_TOP   := gbs_ahb_transfer_tb
AHB_TRANSFER_FILES := tb/gbs_model_pkg.sv \
                      tb/gbs_ahb_transfer_tb.sv

.PHONY: ahb-transfer-tests

# In the four-state simulator
ahb-transfer-tests: $(BENCH_RTL) $(AHB_TRANSFER_FILES) $(BENCH_INCLUDES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(AHB_TRANSFER_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_KIT_CELLS) $(AHB_TRANSFER_FILES) > $(AHB_TRANSFER_BUILD)/files.f
	@start=$$(date +%s%N); \
	$(call run_simulation,$(AHB_TRANSFER_BUILD)/files.f,$(AHB_TRANSFER_TOP),,$(AHB_TRANSFER_BUILD)/ahb_transfer.log); \
	status=$$?; \
	tb/bench_verdict ahb_transfer $(AHB_TRANSFER_BUILD)/ahb_transfer.log $$status $$(( ($$(date +%s%N) - start) / 1000000 ))

# The same bench on a slave whose HTRANS_SEQ constant is one bit wide, so that
# it ignores SEQ and takes BUSY. The run must fail on a SEQ beat.
AHB_TRANSFER_BAD := $(AHB_TRANSFER_BUILD)/bad

.PHONY: ahb-transfer-tests-bad

ahb-transfer-tests-bad: $(BENCH_RTL) $(AHB_TRANSFER_FILES) $(BENCH_INCLUDES)
	$(if $(value run_simulation),,$(error tools/tools.mk defines no run_simulation recipe))
	@mkdir -p $(AHB_TRANSFER_BAD)
	@sed 's/localparam logic \[1:0\] HTRANS_SEQ /localparam logic [1:1] HTRANS_SEQ /' rtl/top/gbs_ahb_slave.sv \
	  > $(AHB_TRANSFER_BAD)/gbs_ahb_slave.sv
	@if cmp -s rtl/top/gbs_ahb_slave.sv $(AHB_TRANSFER_BAD)/gbs_ahb_slave.sv; then \
	  echo "ahb-transfer-tests-bad: FAIL, the fault could not be applied to rtl/top/gbs_ahb_slave.sv"; exit 1; fi
	@printf '%s\n' $(patsubst rtl/top/gbs_ahb_slave.sv,$(AHB_TRANSFER_BAD)/gbs_ahb_slave.sv,$(BENCH_RTL)) \
	  $(BENCH_KIT_CELLS) $(AHB_TRANSFER_FILES) > $(AHB_TRANSFER_BAD)/files.f
	@$(call run_simulation,$(AHB_TRANSFER_BAD)/files.f,$(AHB_TRANSFER_TOP),,$(AHB_TRANSFER_BAD)/ahb_transfer.log); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^BENCH FAIL ahb_transfer' $(AHB_TRANSFER_BAD)/ahb_transfer.log \
	   && grep -q -E ': SEQ (read|write) .*expected OKAY after at least one wait state' $(AHB_TRANSFER_BAD)/ahb_transfer.log; then \
	  echo "ahb-transfer-tests-bad: pass, the bench fails on a SEQ beat as it must"; \
	  grep -m2 '^ERROR' $(AHB_TRANSFER_BAD)/ahb_transfer.log | sed 's/^/  /'; \
	else \
	  echo "ahb-transfer-tests-bad: FAIL, the bench did not fail on a SEQ beat (exit $$status): see $(AHB_TRANSFER_BAD)/ahb_transfer.log"; \
	  exit 1; \
	fi
