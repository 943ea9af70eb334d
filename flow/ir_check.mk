# Static IR drop of the top with each partition's current entered at its own
# strap pins, from sign-off's runs of both levels

.PHONY: ir-partition-load bad-inputs-ir

# The runs default to those of the whole sign-off run. Both must be at the
# same corner and of the layouts that are built now.
IR_TOP_RUN ?= $(SIGNOFF_WHOLE_OUT)/gbs_top
IR_PARTITION_RUN ?= $(SIGNOFF_WHOLE_OUT)/gbs_partition
IR_OUT ?= $(TOP_DIR)/partition_load_ir
IR_BIN_UM ?= 1.0

IR_CHECK = python3 scripts/partition_load_ir.py --config signoff/gbs_top$(GRADE_SUFFIX).toml --top-run $(IR_TOP_RUN) \
  --partition-run $(IR_PARTITION_RUN) --bin-um $(IR_BIN_UM) --threads $(THREADS)

ir-partition-load:
	$(IR_CHECK) --out $(IR_OUT)

# The same check on a copy of the top's database in which every via of the
# stacks onto the strap pins is cut to one cut must miss the limit.
IR_BAD_OUT = $(IR_OUT)/thin_stacks

bad-inputs-ir:
	@mkdir -p $(IR_BAD_OUT)
	IR_CASE_INPUT=$(IR_TOP_RUN)/layout/final.odb IR_CASE_OUTPUT=$(IR_BAD_OUT)/thin_stacks.odb \
	  openroad -no_init -no_splash -exit tests/cases/ir/thin_partition_stacks.tcl \
	  > $(IR_BAD_OUT)/thin_stacks.log 2>&1 || { tail -20 $(IR_BAD_OUT)/thin_stacks.log; exit 1; }
	$(call expect_miss,$(IR_CHECK) --out $(IR_BAD_OUT) --database $(IR_BAD_OUT)/thin_stacks.odb,partition load IR)
