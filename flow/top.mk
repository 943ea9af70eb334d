# gbs_top: synthesis with the partition as a black box, views of the routed
# partition, floorplan, placement, clock trees, routing, ECO, fill and GDS
#
# Each stage keeps its database under $(TOP_DIR) and runs again only when the
# content of its inputs changes, as the partition's stages do.

TOP_DIR ?= $(GRADE_BUILD)/gbs_top
TOP_SDC := constraints/gbs_top_func.sdc
TOP_SHIFT_SDC := constraints/gbs_top_shift.sdc
TOP_RTL = rtl/gbs_pkg.sv $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) rtl/gbs_partition.sv rtl/gbs_top.sv
TOP_MACROS := fakeram_256x64 fakeregfile_64x64
PARTITION_VIEWS := $(TOP_DIR)/partition
PARTITION_FINAL_DB := $(PARTITION_DIR)/6_final.odb

# Sign-off takes a synthesized netlist of at most 1.5 times the planned
# 50,000 cells.
TOP_MAX_CELLS := 75000

# The reset synchronizers need the flop with an asynchronous clear, which the
# partition bars, so the top's synthesis gets its own list of barred cells.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

synth: synth-top
place: place-top
cts: cts-top
route: route-top
final: final-top

.PHONY: synth-top views-partition floorplan-top place-top cts-top route-top eco-top final-top image-top

# synthesis
synth-top: $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.key
	$(call run_synthesis,gbs_top,$(TOP_DIR),$(TOP_SDC),$(TOP_RTL),\
	  macros="$(TOP_MACROS)" blackboxes=gbs_partition max_cells=$(TOP_MAX_CELLS) dont_use="$(TOP_DONT_USE)")

$(TOP_DIR)/synth.key: FORCE | $(PLATFORM)/copied
	$(call content_key,$(TOP_RTL) $(TOP_SDC) $(GRADE_TCL) tools/synth.tcl $(BUILD)/platform.key,$(TOP_MAX_CELLS) $(TOP_DONT_USE) $(GRADE))

# Views of the routed partition
# One session for each corner, since a timing model written with several
# corners loaded takes the slow clock-to-output at every corner. The SS
# session also writes the abstract.
TOP_CORNERS := SS FF TT
PARTITION_VIEW_LIBS := $(foreach corner,$(TOP_CORNERS),$(PARTITION_VIEWS)/gbs_partition_$(corner).lib)

views-partition: $(PARTITION_VIEW_LIBS)

$(PARTITION_VIEW_LIBS): private export PLATFORM_DIR = $(PLATFORM)
$(PARTITION_VIEW_LIBS): private export PARTITION_DB = $(PARTITION_FINAL_DB)
$(PARTITION_VIEW_LIBS): private export PARTITION_SDC := $(PARTITION_SDC)
$(PARTITION_VIEW_LIBS): private export CORNER = $(patsubst gbs_partition_%.lib,%,$(notdir $@))
$(PARTITION_VIEW_LIBS): private export VIEW_LIB = $@
$(PARTITION_VIEWS)/gbs_partition_SS.lib: private export VIEW_LEF = $(PARTITION_VIEWS)/gbs_partition.lef
$(PARTITION_VIEWS)/gbs_partition_SS.lib: private export VIEW_SPEF = $(PARTITION_VIEWS)/gbs_partition.spef

$(PARTITION_VIEW_LIBS): $(PARTITION_VIEWS)/gbs_partition_%.lib: $(PARTITION_VIEWS)/views.key
	$(call run_layout,flow/top/partition_views.tcl,$(PARTITION_VIEWS)/views_$*.log)

$(PARTITION_VIEWS)/views.key: FORCE | $(PARTITION_FINAL_DB)
	$(call content_key,flow/top/partition_views.tcl flow/top/corner_libs.tcl $(PARTITION_SDC) $(GRADE_TCL) $(PARTITION_FINAL_DB) $(BUILD)/platform.key)

# layout stages
TOP_LAYOUT_COMMON := flow/top/read_design.tcl flow/top/corner_libs.tcl $(TOP_SDC) $(GRADE_TCL) $(BUILD)/platform.key \
  $(PARTITION_VIEWS)/views.key
TOP_FLOORPLAN_TCL := $(addprefix flow/top/,floorplan.tcl scan_swap.tcl units.tcl power_grid.tcl pins.tcl)
TOP_PLACE_TCL := $(addprefix flow/top/,place.tcl scan_stitch.tcl pins.tcl)

TOP_LAYOUT := $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/3_place.odb $(TOP_DIR)/4_cts.odb $(TOP_DIR)/5_route.odb \
  $(TOP_DIR)/5_eco.odb $(TOP_DIR)/6_final.odb
$(TOP_LAYOUT): private export PLATFORM_DIR = $(PLATFORM)
$(TOP_LAYOUT): private export PARTITION_VIEWS := $(PARTITION_VIEWS)
$(TOP_LAYOUT): private export CORNER = SS
$(TOP_LAYOUT): private export TOP_SDC := $(TOP_SDC)
$(TOP_LAYOUT): private export TOP_NETLIST = $(TOP_DIR)/synth.v
$(TOP_LAYOUT): private export TOP_FLOORPLAN_DB = $(TOP_DIR)/2_floorplan.odb
$(TOP_LAYOUT): private export TOP_PLACED_DB = $(TOP_DIR)/3_place.odb
$(TOP_LAYOUT): private export TOP_PLACED_DEF = $(TOP_DIR)/3_place.def
$(TOP_LAYOUT): private export TOP_CTS_DB = $(TOP_DIR)/4_cts.odb
$(TOP_LAYOUT): private export TOP_ROUTED_DB = $(TOP_DIR)/5_route.odb
$(TOP_LAYOUT): private export TOP_ECO_DB = $(TOP_DIR)/5_eco.odb
$(TOP_LAYOUT): private export TOP_ECO_DEF = $(TOP_DIR)/5_eco.def
$(TOP_LAYOUT): private export TOP_FINAL_DB = $(TOP_DIR)/6_final.odb
$(TOP_LAYOUT): private export TOP_FINAL_DEF = $(TOP_DIR)/6_final.def
$(TOP_LAYOUT): private export TOP_FINAL_NETLIST = $(TOP_DIR)/6_final.v
$(TOP_LAYOUT): private export TOP_FINAL_SPEF = $(TOP_DIR)/6_final.spef

# Floorplan settings, in um: least widths of the strips beside the partition
# grid, the channel between partitions, the margin for pins and buffers at the
# north and south edges, the keep-out around every block, and the stretch of
# the north edge that takes the AHB-Lite, clock and reset pins, and the
# stretch of the east edge that takes the line pins. The strips
# widen beyond their least widths until their units' cells fill no more than
# the strip utilization before repair, which leaves room for the clock trees,
# hold buffers and the wires into the channels.
TOP_FLOORPLAN_SETTINGS := TOP_WEST_STRIP=62 TOP_EAST_STRIP=30 TOP_STRIP_UTILIZATION=0.32 TOP_CHANNEL=12 \
  TOP_EDGE_MARGIN=5 TOP_MACRO_HALO=2 TOP_NORTH_PIN_SPAN=60 TOP_LINE_PIN_SPAN=100

# Placement settings
# The threshold voltage of the partition crossings' repeaters, for each speed
# grade: LVT in release 1.0, SLVT at 1.25 GHz.
TOP_CROSSING_VT_ := L
TOP_CROSSING_VT_g125 := SL
# The partition ports whose crossings end on a BUFx16f far repeater, comma-
# separated, for each speed grade (none in release 1.0: all end on BUFx6f).
TOP_CROSSING_STRONG_ :=
TOP_CROSSING_STRONG_g125 := out_valid
# How far ahead of the ideal clock placement clocks the clock gates, for
# each speed grade, as base and per register in ps (none in release 1.0).
TOP_GATE_EARLY_ :=
TOP_GATE_EARLY_g125 := 80,0.26
TOP_PLACE_SETTINGS := TOP_PLACE_DENSITY=0.62 TOP_CROSSING_VT=$(TOP_CROSSING_VT_$(GRADE)) \
  TOP_CROSSING_STRONG=$(TOP_CROSSING_STRONG_$(GRADE)) TOP_GATE_EARLY=$(TOP_GATE_EARLY_$(GRADE))

# Routing settings
# Global routing keeps a quarter of the tracks of M2 to M5 in reserve for the
# detailed router's access to pins and vias. M6 and M7 carry the straight
# crossings over the partitions, with no pin to reach, and keep a tenth.
TOP_ROUTE_SETTINGS := TOP_LAYER_ADJUSTMENT=0.25 TOP_UPPER_LAYER_ADJUSTMENT=0.10

$(foreach setting,$(TOP_FLOORPLAN_SETTINGS) $(TOP_PLACE_SETTINGS) $(TOP_ROUTE_SETTINGS),\
  $(eval $(TOP_LAYOUT): private export $(subst =, = ,$(setting))))

floorplan-top: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.key $(PARTITION_VIEW_LIBS)
	$(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/2_floorplan.log)

$(TOP_DIR)/floorplan.key: FORCE | $(TOP_DIR)/synth.v $(PARTITION_VIEW_LIBS)
	$(call content_key,$(TOP_LAYOUT_COMMON) $(TOP_FLOORPLAN_TCL) $(TOP_DIR)/synth.v,$(TOP_FLOORPLAN_SETTINGS))

place-top: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.key
	$(call run_layout,flow/top/place.tcl,$(TOP_DIR)/3_place.log)

$(TOP_DIR)/place.key: FORCE | $(TOP_DIR)/2_floorplan.odb
	$(call content_key,$(TOP_LAYOUT_COMMON) $(TOP_PLACE_TCL) $(TOP_DIR)/2_floorplan.odb,$(TOP_PLACE_SETTINGS) $(TOP_ROUTE_SETTINGS))

# Clock trees and repair with the trees built, setup at SS and hold at FF
TOP_CTS_TCL := flow/top/cts.tcl flow/top/partition_tree.tcl

# Every group of sinks is balanced to a mean arrival of 560 ps at SS, which
# leaves the partitions' own spread of about 100 ps inside the specification's
# 640 ps of insertion delay, and is 15 ps later than the latest group that
# the tree builder gave in the last layouts.
TOP_CTS_SETTINGS := TOP_CLOCK_TARGET=560
$(foreach setting,$(TOP_CTS_SETTINGS),$(eval $(TOP_DIR)/4_cts.odb: private export $(subst =, = ,$(setting))))

cts-top: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb: private export CORNERS = SS FF
$(TOP_DIR)/4_cts.odb: private export TREE_OPTIONS = $(PNR_TOP_TREE_OPTIONS)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.key
	$(call run_layout,flow/top/cts.tcl,$(TOP_DIR)/4_cts.log)

$(TOP_DIR)/cts.key: FORCE | $(TOP_DIR)/3_place.odb
	$(call content_key,$(TOP_LAYOUT_COMMON) $(TOP_CTS_TCL) $(TOP_DIR)/3_place.odb,$(PNR_TOP_TREE_OPTIONS) $(TOP_CTS_SETTINGS))

route-top: $(TOP_DIR)/5_route.odb

$(TOP_DIR)/5_route.odb: private export CORNERS = SS FF

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/route.key
	$(call run_layout,flow/top/route.tcl,$(TOP_DIR)/5_route.log)

$(TOP_DIR)/route.key: FORCE | $(TOP_DIR)/4_cts.odb
	$(call content_key,$(TOP_LAYOUT_COMMON) flow/top/route.tcl $(TOP_DIR)/4_cts.odb,$(TOP_ROUTE_SETTINGS))

# ECO on the extracted routed wires, as at the partition, with the route
# stage's margins and layer reserves
eco-top: $(TOP_DIR)/5_eco.odb

$(TOP_DIR)/5_eco.odb: private export CORNERS = SS FF

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/eco.key
	$(call run_layout,flow/top/eco.tcl,$(TOP_DIR)/5_eco.log)
	@grep -E '^eco:' $(TOP_DIR)/5_eco.log

$(TOP_DIR)/eco.key: FORCE | $(TOP_DIR)/5_route.odb
	$(call content_key,$(TOP_LAYOUT_COMMON) flow/common/eco.tcl flow/top/eco.tcl $(TOP_DIR)/5_route.odb,$(TOP_ROUTE_SETTINGS))

# Fill, final database, DEF, netlist and parasitics, then the GDS
final-top: $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png

$(TOP_DIR)/6_final.odb: private export CORNERS = SS FF

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.key
	$(call run_layout,flow/top/final.tcl,$(TOP_DIR)/6_final.log)

$(TOP_DIR)/final.key: FORCE | $(TOP_DIR)/5_eco.odb
	$(call content_key,$(TOP_LAYOUT_COMMON) flow/top/final.tcl $(TOP_DIR)/5_eco.odb)

# The GDS is merged from the final DEF and the cells' layouts, and the
# partition's own GDS takes the place of its abstract. The SRAM macros of the
# kit have no layout, so they stay empty cells, checked at their pins.
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CHECK_LEFS)
TOP_GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PARTITION_DIR)/6_final.gds

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(PARTITION_DIR)/6_final.gds flow/common/gds.py
	klayout -zz -rd def_file=$(TOP_DIR)/6_final.def -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_GDS_LEFS)" -rd cells="$(TOP_GDS_CELLS)" -rd black_boxes="$(subst $(eval) ,|,$(TOP_MACROS))" \
	  -rd out=$@ -r flow/common/gds.py > $(TOP_DIR)/6_final_gds.log 2>&1 || { tail -20 $(TOP_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(TOP_DIR)/6_final_gds.log

# pictures of the placed and the routed top
image-top: $(TOP_DIR)/3_place.png

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb
	PLATFORM_DIR=$(PLATFORM) PARTITION_VIEWS=$(PARTITION_VIEWS) LAYOUT_DEF=$(TOP_DIR)/3_place.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/top/image.tcl > $(TOP_DIR)/3_place_image.log 2>&1

$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.odb flow/top/image.tcl
	PLATFORM_DIR=$(PLATFORM) PARTITION_VIEWS=$(PARTITION_VIEWS) LAYOUT_DEF=$(TOP_DIR)/6_final.def IMAGE=$@ \
	  IMAGE_WIRES=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/top/image.tcl \
	  > $(TOP_DIR)/6_final_image.log 2>&1

# The README's pictures of both routed levels, about 800 and 640 pixels wide
.PHONY: doc-images
# Pictures of the final layouts for the documents, a grade's in a folder of
# its own
DOC_IMAGES := doc/images$(if $(GRADE),/$(GRADE))
doc-images: $(TOP_DIR)/6_final.odb $(PARTITION_DIR)/6_final.odb
	@mkdir -p $(DOC_IMAGES)
	PLATFORM_DIR=$(PLATFORM) PARTITION_VIEWS=$(PARTITION_VIEWS) LAYOUT_DEF=$(TOP_DIR)/6_final.def \
	  IMAGE=$(DOC_IMAGES)/gbs_top.png IMAGE_WIRES=1 IMAGE_RESOLUTION=0.65 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/image.tcl > $(TOP_DIR)/doc_image.log 2>&1
	PLATFORM_DIR=$(PLATFORM) LAYOUT_DEF=$(PARTITION_DIR)/6_final.def IMAGE=$(DOC_IMAGES)/gbs_partition.png \
	  IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/common/image.tcl \
	  > $(PARTITION_DIR)/doc_image.log 2>&1

# Core clock insertion delay and skew over every sink of the routed top, with
# the partitions timed flat from their own netlist and parasitics. The limits
# are judged at SS by clock-top, and clock-top-corners reports TT and FF for
# the chip's balance with its neighbouring units.
CLOCK_CORNERS := TT FF
CLOCK_CORNER_TARGETS := $(addprefix clock-top-,$(CLOCK_CORNERS))

.PHONY: clock-top clock-top-corners $(CLOCK_CORNER_TARGETS)

clock-top $(CLOCK_CORNER_TARGETS): private export PLATFORM_DIR = $(PLATFORM)
clock-top $(CLOCK_CORNER_TARGETS): private export PARTITION_VIEWS := $(PARTITION_VIEWS)
clock-top $(CLOCK_CORNER_TARGETS): private export TOP_SDC := $(TOP_SDC)
clock-top $(CLOCK_CORNER_TARGETS): private export TOP_NETLIST = $(TOP_DIR)/6_final.v
clock-top $(CLOCK_CORNER_TARGETS): private export TOP_SPEF = $(TOP_DIR)/6_final.spef
clock-top $(CLOCK_CORNER_TARGETS): private export PARTITION_NETLIST = $(PARTITION_DIR)/6_final.v
clock-top $(CLOCK_CORNER_TARGETS): private export PARTITION_SPEF = $(PARTITION_VIEWS)/gbs_partition.spef
clock-top: private export CORNER = SS
clock-top: private export INSERTION_LIMIT = 640
clock-top: private export SKEW_LIMIT = 120
clock-top: private export REPORT = $(TOP_DIR)/6_final_clock.rpt

clock-top: $(TOP_DIR)/6_final.odb $(PARTITION_VIEWS)/gbs_partition_SS.lib
	$(call run_layout,scripts/clock_insertion.tcl,$(TOP_DIR)/6_final_clock.log)

clock-top-corners: $(CLOCK_CORNER_TARGETS)

$(CLOCK_CORNER_TARGETS): private export CORNER = $(patsubst clock-top-%,%,$@)
$(CLOCK_CORNER_TARGETS): private export REPORT = $(TOP_DIR)/6_final_clock_$(patsubst clock-top-%,%,$@).rpt

$(CLOCK_CORNER_TARGETS): clock-top-%: $(TOP_DIR)/6_final.odb $(PARTITION_VIEWS)/gbs_partition_%.lib
	$(call run_layout,scripts/clock_insertion.tcl,$(TOP_DIR)/6_final_clock_$*.log)

# Own checks of the placed top: floorplan and scan targets, and no netlist,
# DEF or GDS of either level that names the withdrawn macro
TOP_CHECK_LEFS = $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef) $(PARTITION_VIEWS)/gbs_partition.lef

.PHONY: check-top early-top

check-top: $(TOP_DIR)/3_place.odb
	python3 scripts/check_floorplan.py top $(TOP_DIR)/3_place.def $(TOP_CHECK_LEFS)
	python3 scripts/check_withdrawn_macro.py $(TOP_DIR) $(PARTITION_DIR)

# Sign-off's early checks of the constraints and taps on the placed top
early-top: $(TOP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/gbs_top$(GRADE_SUFFIX).toml -D build=$(GRADE_BUILD) --early $(TOP_DIR)/3_place.def
