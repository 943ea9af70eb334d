# Hand-off: flat timing and the counted targets of both levels, their views
# in one folder, and the whole sign-off run

.PHONY: flat-timing counts bad-inputs views signoff

# Flat timing of the routed top
# The partitions are timed from their own netlist and parasitics, one copy at
# each instance, with the top's functional constraints. Each corner runs in
# a session of its own.
FLAT_CORNERS := SS FF TT
FLAT_TARGETS := $(addprefix flat-timing-,$(FLAT_CORNERS))

.PHONY: $(FLAT_TARGETS)

flat-timing: $(FLAT_TARGETS)

$(FLAT_TARGETS): private export PLATFORM_DIR = $(PLATFORM)
$(FLAT_TARGETS): private export CORNER = $(patsubst flat-timing-%,%,$@)
$(FLAT_TARGETS): private export TOP_SDC := $(TOP_SDC)
$(FLAT_TARGETS): private export TOP_NETLIST = $(TOP_DIR)/6_final.v
$(FLAT_TARGETS): private export TOP_SPEF = $(TOP_DIR)/6_final.spef
$(FLAT_TARGETS): private export PARTITION_NETLIST = $(PARTITION_DIR)/6_final.v
$(FLAT_TARGETS): private export PARTITION_SPEF = $(PARTITION_DIR)/6_final.spef
$(FLAT_TARGETS): private export REPORT = $(TOP_DIR)/6_final_flat_$(patsubst flat-timing-%,%,$@).rpt

$(FLAT_TARGETS): flat-timing-%: $(TOP_DIR)/6_final.odb $(PARTITION_DIR)/6_final.odb
	$(call run_layout,scripts/flat_timing.tcl,$(TOP_DIR)/6_final_flat_$*.log)

# Instances, macros and SLVT share of each level and of the chip, the
# partition's utilization and the top's outline, as placed and final
COUNT_LEFS = $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(PARTITION_MACROS),$(PLATFORM)/lef/$(macro).lef)

counts: $(PARTITION_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	python3 scripts/count_cells.py --partition $(PARTITION_DIR)/3_place.def $(PARTITION_DIR)/6_final.def \
	  --top $(TOP_DIR)/3_place.def $(TOP_DIR)/6_final.def $(COUNT_LEFS)

# Each of the project's checks must fail on its bad input from tests/cases, with
# status 1 (a missed target) and not 2 (a check that can't run).
define expect_miss
	@$(1) > /dev/null; status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad input: $(2) fails as it must"; \
	else echo "bad input: $(2) gave status $$status, not 1"; exit 1; fi
endef

bad-inputs: $(PLATFORM)/copied
	$(call expect_miss,python3 scripts/count_cells.py \
	  --partition tests/cases/counts/bad_partition.def tests/cases/counts/bad_partition.def \
	  --top tests/cases/counts/bad_top.def tests/cases/counts/bad_top.def $(COUNT_LEFS),counts)
	$(call expect_miss,python3 scripts/check_withdrawn_macro.py tests/cases/withdrawn_macro,withdrawn macro)
	$(call expect_miss,python3 scripts/check_floorplan.py top tests/cases/floorplan/bad_top.def \
	  $(COUNT_LEFS) tests/cases/floorplan/gbs_partition.lef,floorplan)

# Views of the routed top, one session a corner as for the partition. The
# SS session also writes the abstract.
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_LIBS := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/gbs_top_$(corner).lib)

$(TOP_VIEW_LIBS): private export PLATFORM_DIR = $(PLATFORM)
$(TOP_VIEW_LIBS): private export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(TOP_VIEW_LIBS): private export TOP_SDC := $(TOP_SDC)
$(TOP_VIEW_LIBS): private export TOP_FINAL_DB = $(TOP_DIR)/6_final.odb
$(TOP_VIEW_LIBS): private export TOP_SPEF = $(TOP_DIR)/6_final.spef
$(TOP_VIEW_LIBS): private export CORNER = $(patsubst gbs_top_%.lib,%,$(notdir $@))
$(TOP_VIEW_LIBS): private export VIEW_LIB = $@
$(TOP_VIEWS)/gbs_top_SS.lib: private export VIEW_LEF = $(TOP_VIEWS)/gbs_top.lef

$(TOP_VIEW_LIBS): $(TOP_VIEWS)/gbs_top_%.lib: $(TOP_VIEWS)/views.key
	$(call run_layout,scripts/top_views.tcl,$(TOP_VIEWS)/views_$*.log)

$(TOP_VIEWS)/views.key: FORCE | $(TOP_DIR)/6_final.odb
	$(call content_key,scripts/top_views.tcl flow/top/corner_libs.tcl $(TOP_SDC) $(TOP_DIR)/6_final.odb \
	  $(TOP_DIR)/6_final.spef $(PARTITION_VIEWS)/views.key $(BUILD)/platform.key)

# Hand-off views of both levels in one folder
# Each file is copied from the stage that writes it. The top's Liberty and
# abstract are the only views that no stage of the flow writes.
VIEWS_DIR ?= $(BUILD)/views
VIEW_SDCS := $(foreach level,gbs_partition gbs_top,$(foreach mode,func shift,$(VIEWS_DIR)/$(level)_$(mode).sdc))
VIEW_FILES := $(foreach level,gbs_partition gbs_top,$(addprefix $(VIEWS_DIR)/$(level),.gds .lef .v .spef \
  $(foreach corner,$(TOP_CORNERS),_$(corner).lib))) $(VIEW_SDCS)

views: $(VIEWS_DIR)/SHA256SUMS

$(VIEWS_DIR)/SHA256SUMS: $(VIEW_FILES)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_FILES)) > SHA256SUMS
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES)) | awk '{ printf "views: %-24s %12d bytes\n", $$NF, $$5 }'

define copy_view
	@mkdir -p $(dir $@)
	cp $(1) $@
endef

$(VIEWS_DIR)/gbs_partition.gds: $(PARTITION_DIR)/6_final.gds
	$(call copy_view,$<)
$(VIEWS_DIR)/gbs_partition.lef: $(PARTITION_VIEWS)/gbs_partition_SS.lib
	$(call copy_view,$(PARTITION_VIEWS)/gbs_partition.lef)
$(VIEWS_DIR)/gbs_partition_%.lib: $(PARTITION_VIEWS)/gbs_partition_%.lib
	$(call copy_view,$<)
$(VIEWS_DIR)/gbs_partition.v: $(PARTITION_DIR)/6_final.odb
	$(call copy_view,$(PARTITION_DIR)/6_final.v)
$(VIEWS_DIR)/gbs_partition.spef: $(PARTITION_DIR)/6_final.odb
	$(call copy_view,$(PARTITION_DIR)/6_final.spef)

$(VIEWS_DIR)/gbs_top.gds: $(TOP_DIR)/6_final.gds
	$(call copy_view,$<)
$(VIEWS_DIR)/gbs_top.lef: $(TOP_VIEWS)/gbs_top_SS.lib
	$(call copy_view,$(TOP_VIEWS)/gbs_top.lef)
$(VIEWS_DIR)/gbs_top_%.lib: $(TOP_VIEWS)/gbs_top_%.lib
	$(call copy_view,$<)
$(VIEWS_DIR)/gbs_top.v: $(TOP_DIR)/6_final.odb
	$(call copy_view,$(TOP_DIR)/6_final.v)
$(VIEWS_DIR)/gbs_top.spef: $(TOP_DIR)/6_final.odb
	$(call copy_view,$(TOP_DIR)/6_final.spef)

$(VIEW_SDCS): $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	$(call copy_view,$<)

# Whole sign-off
# Both levels are built to GDS, the command runs on the partition and then on
# the top, whose levels check reads the partition's report beside its own,
# and the own scripts follow. Every step runs even after a failure, and the
# target fails unless the command says SIGNOFF PASS at both levels and every
# script passes.
SIGNOFF_WHOLE_OUT ?= $(BUILD)/signoff/whole
SIGNOFF_MISSED := $(SIGNOFF_WHOLE_OUT)/missed
SIGNOFF_SCRIPTS := check-partition check-top clock-top flat-timing counts scan-sim-partition scan-sim-top \
  reset-sim-partition reset-sim-top

define signoff_level
	@$(SIGNOFF) run signoff/$(1).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_WHOLE_OUT)/$(1) \
	  > $(SIGNOFF_WHOLE_OUT)/$(1).log 2>&1; tail -1 $(SIGNOFF_WHOLE_OUT)/$(1).log
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	  $(SIGNOFF_WHOLE_OUT)/$(1)/report.json || echo $(1) >> $(SIGNOFF_MISSED)
endef

# Only the build and the script lines call make again, so that make -n runs
# no sign-off command and only lists it.
signoff: platform
	$(MAKE) final-partition final-top views
	@mkdir -p $(SIGNOFF_WHOLE_OUT)
	@rm -f $(SIGNOFF_MISSED) && touch $(SIGNOFF_MISSED)
	$(call signoff_level,gbs_partition)
	$(call signoff_level,gbs_top)
	@for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -k $$script || echo $$script >> $(SIGNOFF_MISSED); \
	done
	@if [ -s $(SIGNOFF_MISSED) ]; then echo "signoff: FAIL:" $$(cat $(SIGNOFF_MISSED)); exit 1; fi
	@echo "signoff: PASS"
