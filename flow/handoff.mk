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

# Worst setup paths of the routed top by class at SS, timed flat, with the
# endpoints under PATH_CLASS_MARGIN ps counted (runs/grade_g125.rst)
PATH_CLASS_MARGIN ?= 0

.PHONY: path-classes

path-classes: private export PLATFORM_DIR = $(PLATFORM)
path-classes: private export CORNER = SS
path-classes: private export CHECKS = setup
path-classes: private export SETUP_MARGIN = $(PATH_CLASS_MARGIN)
path-classes: private export TOP_SDC := $(TOP_SDC)
path-classes: private export TOP_NETLIST = $(TOP_DIR)/6_final.v
path-classes: private export TOP_SPEF = $(TOP_DIR)/6_final.spef
path-classes: private export PARTITION_NETLIST = $(PARTITION_DIR)/6_final.v
path-classes: private export PARTITION_SPEF = $(PARTITION_DIR)/6_final.spef
path-classes: private export REPORT = $(TOP_DIR)/6_final_path_classes.rpt

path-classes: $(TOP_DIR)/6_final.odb $(PARTITION_DIR)/6_final.odb
	sta -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl > $(TOP_DIR)/6_final_path_classes.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/6_final_path_classes.log; exit 1; }
	@grep -v '^read ' $(TOP_DIR)/6_final_path_classes.log | tail -30

# Paths between fab_clk and core_clk by constraint group, and the recovery
# and removal of fab_rst_n, on the routed top at the slow and fast corners
.PHONY: crossing-report

crossing-report: private export PLATFORM_DIR = $(PLATFORM)
crossing-report: private export PARTITION_VIEWS := $(PARTITION_VIEWS)
crossing-report: private export TOP_SDC := $(TOP_SDC)
crossing-report: private export TOP_NETLIST = $(TOP_DIR)/6_final.v
crossing-report: private export TOP_SPEF = $(TOP_DIR)/6_final.spef

crossing-report: $(TOP_DIR)/6_final.odb $(PARTITION_VIEW_LIBS)
	@for corner in SS FF; do \
	  CORNER=$$corner REPORT=$(TOP_DIR)/6_final_crossings_$$corner.rpt \
	    sta -no_splash -threads $(THREADS) -exit scripts/crossing_report.tcl > $(TOP_DIR)/6_final_crossings_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/6_final_crossings_$$corner.log; exit 1; }; \
	  echo "== $$corner"; cat $(TOP_DIR)/6_final_crossings_$$corner.rpt; \
	done

# The report must fail on a group that matches no flop.
.PHONY: crossing-report-bad

crossing-report-bad: private export PLATFORM_DIR = $(PLATFORM)
crossing-report-bad: private export PARTITION_VIEWS := $(PARTITION_VIEWS)
crossing-report-bad: private export CORNER = SS
crossing-report-bad: private export TOP_SDC := tests/cases/crossings/no_read_fields.sdc
crossing-report-bad: private export TOP_NETLIST = $(TOP_DIR)/6_final.v
crossing-report-bad: private export TOP_SPEF = $(TOP_DIR)/6_final.spef
crossing-report-bad: private export REPORT = $(TOP_DIR)/6_final_crossings_bad.rpt

crossing-report-bad: $(TOP_DIR)/6_final.odb $(PARTITION_VIEW_LIBS)
	@if sta -no_splash -threads $(THREADS) -exit scripts/crossing_report.tcl > $(TOP_DIR)/6_final_crossings_bad.log 2>&1; then \
	  echo "bad input: the crossing report passed with an empty group"; exit 1; \
	elif grep -q 'group read_fields matches no flop' $(TOP_DIR)/6_final_crossings_bad.log; then \
	  echo "bad input: the crossing report refuses an empty group as it must"; \
	else \
	  echo "bad input: the crossing report failed for another reason"; tail -5 $(TOP_DIR)/6_final_crossings_bad.log; exit 1; \
	fi

# The shift mode at the slow and the fast corner, with the shift constraints
FLAT_SHIFT_CORNERS := SS FF
FLAT_SHIFT_TARGETS := $(addprefix flat-timing-shift-,$(FLAT_SHIFT_CORNERS))

.PHONY: flat-timing-shift $(FLAT_SHIFT_TARGETS)

flat-timing: flat-timing-shift
flat-timing-shift: $(FLAT_SHIFT_TARGETS)

$(FLAT_SHIFT_TARGETS): private export PLATFORM_DIR = $(PLATFORM)
$(FLAT_SHIFT_TARGETS): private export CORNER = $(patsubst flat-timing-shift-%,%,$@)
$(FLAT_SHIFT_TARGETS): private export TOP_SDC := $(TOP_SHIFT_SDC)
$(FLAT_SHIFT_TARGETS): private export TOP_NETLIST = $(TOP_DIR)/6_final.v
$(FLAT_SHIFT_TARGETS): private export TOP_SPEF = $(TOP_DIR)/6_final.spef
$(FLAT_SHIFT_TARGETS): private export PARTITION_NETLIST = $(PARTITION_DIR)/6_final.v
$(FLAT_SHIFT_TARGETS): private export PARTITION_SPEF = $(PARTITION_DIR)/6_final.spef
$(FLAT_SHIFT_TARGETS): private export REPORT = $(TOP_DIR)/6_final_flat_shift_$(patsubst flat-timing-shift-%,%,$@).rpt

$(FLAT_SHIFT_TARGETS): flat-timing-shift-%: $(TOP_DIR)/6_final.odb $(PARTITION_DIR)/6_final.odb
	$(call run_layout,scripts/flat_timing.tcl,$(TOP_DIR)/6_final_flat_shift_$*.log)

# Instances, macros and SLVT share of each level and of the chip, the
# partition's utilization and the top's outline, as placed and final; the
# SLVT share at the tree and route stages too
COUNT_LEFS = $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(PARTITION_MACROS),$(PLATFORM)/lef/$(macro).lef)

counts: $(PARTITION_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	python3 scripts/count_cells.py --partition $(PARTITION_DIR)/3_place.def $(PARTITION_DIR)/6_final.def \
	  --top $(TOP_DIR)/3_place.def $(TOP_DIR)/6_final.def \
	  $(foreach level,partition top,--stage $(level) tree $(if $(filter top,$(level)),$(TOP_DIR),$(PARTITION_DIR))/4_cts.def \
	    --stage $(level) routed $(if $(filter top,$(level)),$(TOP_DIR),$(PARTITION_DIR))/5_route.def) \
	  $(COUNT_LEFS)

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
	$(call expect_miss,python3 scripts/grade_designs.py check g125 $(CORE_PERIOD_NS_g125) --designs tests/cases/designs,grade design file)

# Hand-off views
# Each level gets a folder of its own under $(VIEWS_DIR). Sessions of the
# router write the views into the level's views folder of the build, and make
# copies them into the hand-off folders, the small ones with a header that
# names their generator. Each corner runs in a session of its own.
VIEWS_DIR ?= $(GRADE_BUILD)/views
VIEW_CORNERS := $(TOP_CORNERS)
PARTITION_HANDOFF := $(VIEWS_DIR)/gbs_partition
TOP_HANDOFF := $(VIEWS_DIR)/gbs_top
PARTITION_VIEW_WORK := $(PARTITION_DIR)/views
TOP_VIEW_WORK := $(TOP_DIR)/views

# The final stage of both levels times SS and FF in one session, and the
# hand-off constraints resolve their reference pins over the same corners.
HANDOFF_SDC_CORNERS := SS FF

handoff_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .v _lvs.v .lef _func.sdc _shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views views-commit views-check views-bad-inputs

views: $(call handoff_files,gbs_partition) $(call handoff_files,gbs_top)
	python3 scripts/views_manifest.py $(VIEWS_DIR)

define copy_view
	@mkdir -p $(dir $@)
	cp $(1) $@
endef

# Final layout and netlist of each level
$(PARTITION_HANDOFF)/gbs_partition.gds: $(PARTITION_DIR)/6_final.gds
	$(call copy_view,$<)
$(PARTITION_HANDOFF)/gbs_partition.v: $(PARTITION_DIR)/6_final.odb
	$(call copy_view,$(PARTITION_DIR)/6_final.v)
$(TOP_HANDOFF)/gbs_top.gds: $(TOP_DIR)/6_final.gds
	$(call copy_view,$<)
$(TOP_HANDOFF)/gbs_top.v: $(TOP_DIR)/6_final.odb
	$(call copy_view,$(TOP_DIR)/6_final.v)

# Netlists for LVS, with supplies, fillers, taps and decaps
$(PARTITION_HANDOFF)/gbs_partition_lvs.v: private export FINAL_DB = $(PARTITION_DIR)/6_final.odb
$(TOP_HANDOFF)/gbs_top_lvs.v: private export FINAL_DB = $(TOP_DIR)/6_final.odb
$(PARTITION_HANDOFF)/gbs_partition_lvs.v $(TOP_HANDOFF)/gbs_top_lvs.v: private export VIEW_LVS_NETLIST = $@

$(PARTITION_HANDOFF)/gbs_partition_lvs.v: $(PARTITION_DIR)/6_final.odb scripts/lvs_netlist.tcl
	@mkdir -p $(@D) $(PARTITION_VIEW_WORK)
	$(call run_layout,scripts/lvs_netlist.tcl,$(PARTITION_VIEW_WORK)/lvs_netlist.log)

$(TOP_HANDOFF)/gbs_top_lvs.v: $(TOP_DIR)/6_final.odb scripts/lvs_netlist.tcl
	@mkdir -p $(@D) $(TOP_VIEW_WORK)
	$(call run_layout,scripts/lvs_netlist.tcl,$(TOP_VIEW_WORK)/lvs_netlist.log)

# Parasitics of the partition at each corner
# Its abstract and timing models are the ones that the top's flow writes
# and reads, so that the chip sees the partition as the top was built with.
PARTITION_WORK_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEW_WORK)/gbs_partition_$(corner).spef)

$(PARTITION_WORK_SPEFS): private export PLATFORM_DIR = $(PLATFORM)
$(PARTITION_WORK_SPEFS): private export LEVEL = gbs_partition
$(PARTITION_WORK_SPEFS): private export CORNER = $(patsubst gbs_partition_%.spef,%,$(notdir $@))
$(PARTITION_WORK_SPEFS): private export FINAL_DB = $(PARTITION_DIR)/6_final.odb
$(PARTITION_WORK_SPEFS): private export VIEW_SPEF = $@

$(PARTITION_WORK_SPEFS): $(PARTITION_VIEW_WORK)/gbs_partition_%.spef: $(PARTITION_DIR)/6_final.odb \
  scripts/level_views.tcl flow/top/corner_libs.tcl
	@mkdir -p $(@D)
	$(call run_layout,scripts/level_views.tcl,$(PARTITION_VIEW_WORK)/views_$*.log)

$(PARTITION_HANDOFF)/gbs_partition_%.spef: $(PARTITION_VIEW_WORK)/gbs_partition_%.spef
	$(call copy_view,$<)
$(PARTITION_HANDOFF)/gbs_partition.lef: $(PARTITION_VIEWS)/gbs_partition_SS.lib scripts/view_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/view_header.tcl flow/top/partition_views.tcl $(PARTITION_VIEWS)/gbs_partition.lef $@
$(PARTITION_HANDOFF)/gbs_partition_%.lib: $(PARTITION_VIEWS)/gbs_partition_%.lib scripts/view_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/view_header.tcl flow/top/partition_views.tcl $< $@

# Parasitics, timing models and abstract of the top
# The SS session also writes the abstract.
TOP_WORK_LIBS := $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_WORK)/gbs_top_$(corner).lib)

$(TOP_WORK_LIBS): private export PLATFORM_DIR = $(PLATFORM)
$(TOP_WORK_LIBS): private export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(TOP_WORK_LIBS): private export LEVEL = gbs_top
$(TOP_WORK_LIBS): private export CORNER = $(patsubst gbs_top_%.lib,%,$(notdir $@))
$(TOP_WORK_LIBS): private export FINAL_DB = $(TOP_DIR)/6_final.odb
$(TOP_WORK_LIBS): private export VIEW_SDC := $(TOP_SDC)
$(TOP_WORK_LIBS): private export VIEW_LIB = $@
$(TOP_WORK_LIBS): private export VIEW_SPEF = $(basename $@).spef
$(TOP_VIEW_WORK)/gbs_top_SS.lib: private export VIEW_LEF = $(TOP_VIEW_WORK)/gbs_top.lef

$(TOP_WORK_LIBS): $(TOP_VIEW_WORK)/gbs_top_%.lib: $(TOP_DIR)/6_final.odb $(PARTITION_VIEW_LIBS) $(TOP_SDC) \
  scripts/level_views.tcl flow/top/corner_libs.tcl
	@mkdir -p $(@D)
	$(call run_layout,scripts/level_views.tcl,$(TOP_VIEW_WORK)/views_$*.log)

$(TOP_HANDOFF)/gbs_top_%.spef: $(TOP_VIEW_WORK)/gbs_top_%.lib
	$(call copy_view,$(TOP_VIEW_WORK)/gbs_top_$*.spef)
$(TOP_HANDOFF)/gbs_top.lef: $(TOP_VIEW_WORK)/gbs_top_SS.lib scripts/view_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/view_header.tcl scripts/level_views.tcl $(TOP_VIEW_WORK)/gbs_top.lef $@
$(TOP_HANDOFF)/gbs_top_%.lib: $(TOP_VIEW_WORK)/gbs_top_%.lib scripts/view_header.tcl
	@mkdir -p $(@D)
	tclsh scripts/view_header.tcl scripts/level_views.tcl $< $@

# Standalone constraints of each level and mode
# The port delays are resolved on the routed layout and its parasitics, so
# that a chip flow needs none of the sign-off command's procedures.
HANDOFF_SDCS := $(foreach level,gbs_partition gbs_top,$(foreach mode,func shift,$(VIEWS_DIR)/$(level)/$(level)_$(mode).sdc))
PARTITION_HANDOFF_SDCS := $(filter $(PARTITION_HANDOFF)/%,$(HANDOFF_SDCS))
TOP_HANDOFF_SDCS := $(filter $(TOP_HANDOFF)/%,$(HANDOFF_SDCS))

$(HANDOFF_SDCS): private export PLATFORM_DIR = $(PLATFORM)
$(HANDOFF_SDCS): private export CORNERS = $(HANDOFF_SDC_CORNERS)
$(HANDOFF_SDCS): private export LEVEL = $(notdir $(@D))
$(HANDOFF_SDCS): private export MODE = $(patsubst $(notdir $(@D))_%.sdc,%,$(notdir $@))
$(HANDOFF_SDCS): private export MODE_SDC = constraints/$(notdir $@)
$(HANDOFF_SDCS): private export SPEF_PATTERN = $(@D)/$(notdir $(@D))_%CORNER%.spef
$(HANDOFF_SDCS): private export HANDOFF_SDC = $@
$(PARTITION_HANDOFF_SDCS): private export FINAL_DB = $(PARTITION_DIR)/6_final.odb
$(TOP_HANDOFF_SDCS): private export FINAL_DB = $(TOP_DIR)/6_final.odb
$(TOP_HANDOFF_SDCS): private export PARTITION_VIEWS := $(PARTITION_VIEWS)

$(PARTITION_HANDOFF_SDCS): $(PARTITION_HANDOFF)/%.sdc: constraints/%.sdc $(PARTITION_DIR)/6_final.odb \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(PARTITION_HANDOFF)/gbs_partition_$(corner).spef) scripts/handoff_sdc.tcl
	@mkdir -p $(PARTITION_VIEW_WORK)
	$(call run_layout,scripts/handoff_sdc.tcl,$(PARTITION_VIEW_WORK)/$*.log)

$(TOP_HANDOFF_SDCS): $(TOP_HANDOFF)/%.sdc: constraints/%.sdc $(TOP_DIR)/6_final.odb $(PARTITION_VIEW_LIBS) \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(TOP_HANDOFF)/gbs_top_$(corner).spef) scripts/handoff_sdc.tcl
	@mkdir -p $(TOP_VIEW_WORK)
	$(call run_layout,scripts/handoff_sdc.tcl,$(TOP_VIEW_WORK)/$*.log)

# Committed small views
# The abstracts, timing models and hand-off constraints of both levels are
# kept in views/, and sign-off holds them to the ones just built.
COMMITTED_VIEWS := $(foreach level,gbs_partition gbs_top,$(addprefix $(VIEWS_DIR)/$(level)/$(level),.lef \
  _func.sdc _shift.sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)))

# Each grade's views sit in a folder of their own under views/.
COMMITTED_VIEWS_DIR := views$(if $(GRADE),/$(GRADE))

views-commit: $(COMMITTED_VIEWS)
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/

# Views as the chip reads them
# Each level's abstract and models are read alone, the block placed in an
# empty die and timed through its ports at every corner. Its final netlist
# and SPEF are timed with its hand-off constraints, and the slack is
# compared with the final stage's and, where sign-off judged the same DEF,
# with sign-off's.
VIEWS_CHECK_DIR ?= $(GRADE_BUILD)/views_check
small_views = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.lef _func.sdc _shift.sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

ABSTRACT_PROBES := $(VIEWS_CHECK_DIR)/gbs_partition_abstract.txt $(VIEWS_CHECK_DIR)/gbs_top_abstract.txt

$(ABSTRACT_PROBES): private export PLATFORM_DIR = $(PLATFORM)
$(ABSTRACT_PROBES): private export CORNERS = $(VIEW_CORNERS)
$(ABSTRACT_PROBES): private export LEVEL = $(patsubst %_abstract.txt,%,$(notdir $@))
$(ABSTRACT_PROBES): private export VIEW_LEF = $(VIEWS_DIR)/$(LEVEL)/$(LEVEL).lef
$(ABSTRACT_PROBES): private export VIEW_LIB_PATTERN = $(VIEWS_DIR)/$(LEVEL)/$(LEVEL)_%CORNER%.lib
$(ABSTRACT_PROBES): private export HANDOFF_SDC = $(VIEWS_DIR)/$(LEVEL)/$(LEVEL)_func.sdc
$(ABSTRACT_PROBES): private export RESULTS = $@

$(ABSTRACT_PROBES): %.txt: scripts/probe_abstract.tcl
	@mkdir -p $(@D)
	$(call run_layout,scripts/probe_abstract.tcl,$*.log)

$(VIEWS_CHECK_DIR)/gbs_partition_abstract.txt: $(call small_views,gbs_partition)
$(VIEWS_CHECK_DIR)/gbs_top_abstract.txt: $(call small_views,gbs_top)

# The top's netlist takes the partitions by their hand-off models.
PARTITION_SLACK_PROBES := $(foreach mode,func shift,$(VIEWS_CHECK_DIR)/gbs_partition_$(mode)_slack.txt)
TOP_SLACK_PROBES := $(foreach mode,func shift,$(VIEWS_CHECK_DIR)/gbs_top_$(mode)_slack.txt)
SLACK_PROBES := $(PARTITION_SLACK_PROBES) $(TOP_SLACK_PROBES)

$(SLACK_PROBES): private export PLATFORM_DIR = $(PLATFORM)
$(SLACK_PROBES): private export CORNERS = $(VIEW_CORNERS)
$(PARTITION_SLACK_PROBES): private export LEVEL = gbs_partition
$(TOP_SLACK_PROBES): private export LEVEL = gbs_top
$(TOP_SLACK_PROBES): private export PARTITION_VIEWS = $(PARTITION_HANDOFF)
$(SLACK_PROBES): private export MODE = $(lastword $(subst _, ,$(patsubst %_slack.txt,%,$(notdir $@))))
$(SLACK_PROBES): private export NETLIST = $(VIEWS_DIR)/$(LEVEL)/$(LEVEL).v
$(SLACK_PROBES): private export SPEF_PATTERN = $(VIEWS_DIR)/$(LEVEL)/$(LEVEL)_%CORNER%.spef
$(SLACK_PROBES): private export HANDOFF_SDC = $(VIEWS_DIR)/$(LEVEL)/$(LEVEL)_$(MODE).sdc
$(SLACK_PROBES): private export RESULTS = $@

$(SLACK_PROBES): %.txt: scripts/probe_handoff_sdc.tcl flow/top/corner_libs.tcl
	@mkdir -p $(@D)
	$(call run_layout,scripts/probe_handoff_sdc.tcl,$*.log)

$(PARTITION_SLACK_PROBES): $(call handoff_files,gbs_partition)
$(TOP_SLACK_PROBES): $(call handoff_files,gbs_top) \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_HANDOFF)/gbs_partition_$(corner).lib)

# $(call check_slack,LEVEL,FOLDER,RESULTS,HANDOFF) judges a level's slack.
define check_slack
python3 scripts/check_views.py slack $(1) --results $(3) \
  --sdc func=$(4)/$(1)_func.sdc shift=$(4)/$(1)_shift.sdc --flow-log $(2)/6_final.log \
  --flow-corners $(HANDOFF_SDC_CORNERS) --def $(2)/6_final.def --signoff-report $(SIGNOFF_WHOLE_OUT)/$(1)/report.json
endef

views-check: $(ABSTRACT_PROBES) $(SLACK_PROBES)
	python3 scripts/check_views.py abstract $(VIEWS_CHECK_DIR)/gbs_partition_abstract.txt --corners $(VIEW_CORNERS)
	python3 scripts/check_views.py abstract $(VIEWS_CHECK_DIR)/gbs_top_abstract.txt --corners $(VIEW_CORNERS)
	$(call check_slack,gbs_partition,$(PARTITION_DIR),$(PARTITION_SLACK_PROBES),$(PARTITION_HANDOFF))
	$(call check_slack,gbs_top,$(TOP_DIR),$(TOP_SLACK_PROBES),$(TOP_HANDOFF))

# The view checks must fail on bad views: the top's abstract with its first
# pin taken out, and its functional constraints with the first clock 5%
# faster. Both are made from the views just built, in the check folder.
BAD_VIEWS := $(VIEWS_CHECK_DIR)/bad
BAD_ABSTRACT := $(BAD_VIEWS)/gbs_top_abstract.txt
BAD_SLACK := $(BAD_VIEWS)/gbs_top_func_slack.txt

$(BAD_VIEWS)/gbs_top/gbs_top.lef: $(TOP_HANDOFF)/gbs_top.lef
	@mkdir -p $(@D)
	awk '/^  PIN / && !cut { cut = $$2 } cut == "" || done { print; next } /^  END / && $$2 == cut { done = 1 }' $< > $@

$(BAD_VIEWS)/gbs_top/gbs_top_func.sdc: $(TOP_HANDOFF)/gbs_top_func.sdc
	@mkdir -p $(@D)
	awk '/^create_clock / && !done { for (i = 1; i < NF; i++) if ($$i == "-period") $$(i + 1) *= 0.95; done = 1 } { print }' \
	  $< > $@

$(BAD_ABSTRACT): private export PLATFORM_DIR = $(PLATFORM)
$(BAD_ABSTRACT): private export CORNERS = $(VIEW_CORNERS)
$(BAD_ABSTRACT): private export LEVEL = gbs_top
$(BAD_ABSTRACT): private export VIEW_LEF = $(BAD_VIEWS)/gbs_top/gbs_top.lef
$(BAD_ABSTRACT): private export VIEW_LIB_PATTERN = $(TOP_HANDOFF)/gbs_top_%CORNER%.lib
$(BAD_ABSTRACT): private export HANDOFF_SDC = $(TOP_HANDOFF)/gbs_top_func.sdc
$(BAD_ABSTRACT): private export RESULTS = $@

$(BAD_ABSTRACT): $(BAD_VIEWS)/gbs_top/gbs_top.lef $(call small_views,gbs_top) scripts/probe_abstract.tcl
	$(call run_layout,scripts/probe_abstract.tcl,$(basename $@).log)

$(BAD_SLACK): private export PLATFORM_DIR = $(PLATFORM)
$(BAD_SLACK): private export CORNERS = $(VIEW_CORNERS)
$(BAD_SLACK): private export LEVEL = gbs_top
$(BAD_SLACK): private export MODE = func
$(BAD_SLACK): private export NETLIST = $(TOP_HANDOFF)/gbs_top.v
$(BAD_SLACK): private export SPEF_PATTERN = $(TOP_HANDOFF)/gbs_top_%CORNER%.spef
$(BAD_SLACK): private export HANDOFF_SDC = $(BAD_VIEWS)/gbs_top/gbs_top_func.sdc
$(BAD_SLACK): private export PARTITION_VIEWS = $(PARTITION_HANDOFF)
$(BAD_SLACK): private export RESULTS = $@

$(BAD_SLACK): $(BAD_VIEWS)/gbs_top/gbs_top_func.sdc $(call handoff_files,gbs_top) \
  $(foreach corner,$(VIEW_CORNERS),$(PARTITION_HANDOFF)/gbs_partition_$(corner).lib) scripts/probe_handoff_sdc.tcl
	$(call run_layout,scripts/probe_handoff_sdc.tcl,$(basename $@).log)

views-bad-inputs: $(BAD_ABSTRACT) $(BAD_SLACK)
	$(call expect_miss,python3 scripts/check_views.py abstract $(BAD_ABSTRACT) --corners $(VIEW_CORNERS),abstract without a pin)
	$(call expect_miss,python3 scripts/check_views.py slack gbs_top --results $(BAD_SLACK) \
	  --sdc func=$(BAD_VIEWS)/gbs_top/gbs_top_func.sdc --flow-log $(TOP_DIR)/6_final.log \
	  --flow-corners $(HANDOFF_SDC_CORNERS) --def $(TOP_DIR)/6_final.def,constraints with a faster clock)

# Whole sign-off
# Both levels are built to GDS, the command runs on the partition and then on
# the top, whose levels check reads the partition's report beside its own,
# and the own scripts follow. Every step runs even after a failure, and the
# target fails unless the command says SIGNOFF PASS at both levels and every
# script passes.
SIGNOFF_WHOLE_OUT ?= $(GRADE_BUILD)/signoff/whole
# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs (sign-off's
# --record), for the commit that a release names.
SIGNOFF_RECORD ?=
SIGNOFF_RECORD_FLAG := $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
SIGNOFF_MISSED := $(SIGNOFF_WHOLE_OUT)/missed
SIGNOFF_SCRIPTS := check-partition check-top clock-top flat-timing counts scan-sim-partition scan-sim-top \
  reset-sim-partition reset-sim-top ir-partition-load bad-inputs-ir reset-sweep crossing-tests crossing-report \
  stall-reset-tests ahb-transfer-tests views-check

# In the top's run of release 1.0 with eight checks at a time, one proof step
# of the mutant check was killed for memory while the DRC deck ran beside it,
# so the top runs four at a time. Each run's peak memory, summed over all its
# processes, goes to memory.log.
SIGNOFF_TOP_JOBS ?= 4
SIGNOFF_MEMORY_LOG := $(SIGNOFF_WHOLE_OUT)/memory.log

# $(call signoff_level,LEVEL,JOBS)
define signoff_level
	@python3 scripts/peak_memory.py $(SIGNOFF_MEMORY_LOG) -- \
	  $(SIGNOFF) run signoff/$(1)$(GRADE_SUFFIX).toml -D build=$(GRADE_BUILD) -j $(2) --out $(SIGNOFF_WHOLE_OUT)/$(1) \
	  $(SIGNOFF_RECORD_FLAG) > $(SIGNOFF_WHOLE_OUT)/$(1).log 2>&1; tail -1 $(SIGNOFF_WHOLE_OUT)/$(1).log; \
	  tail -1 $(SIGNOFF_MEMORY_LOG)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	  $(SIGNOFF_WHOLE_OUT)/$(1)/report.json || echo $(1) >> $(SIGNOFF_MISSED)
endef

# Only the build and the script lines call make again, so that make -n runs
# no sign-off command and only lists it.
signoff: platform
	$(MAKE) final-partition final-top views
	@mkdir -p $(SIGNOFF_WHOLE_OUT)
	@rm -f $(SIGNOFF_MISSED) $(SIGNOFF_MEMORY_LOG) && touch $(SIGNOFF_MISSED)
	$(call signoff_level,gbs_partition,$(SIGNOFF_JOBS))
	$(call signoff_level,gbs_top,$(SIGNOFF_TOP_JOBS))
	@for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory -k $$script || echo $$script >> $(SIGNOFF_MISSED); \
	done
	@if [ -s $(SIGNOFF_MISSED) ]; then echo "signoff: FAIL:" $$(cat $(SIGNOFF_MISSED)); exit 1; fi
	@echo "signoff: PASS"
