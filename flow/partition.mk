# gbs_partition: technology set-up, synthesis, floorplan, placement, clock
# tree, routing, ECO and the final views
#
# Each stage keeps its database under $(PARTITION_DIR). A stage runs again
# only when the content of its inputs changes: its key file holds a hash of
# the scripts, constraints and the database it starts from, and is rewritten
# only when that hash differs.

PARTITION_DIR ?= $(GRADE_BUILD)/gbs_partition
PARTITION_SDC := constraints/gbs_partition_func.sdc
PARTITION_RTL = rtl/gbs_pkg.sv $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
  $(sort $(wildcard rtl/partition/*.sv)) rtl/gbs_partition.sv
PARTITION_MACROS := fakeram_256x64 fakeregfile_64x64

# Sign-off fits about 110,000 synthesized cells in one level on this machine.
PARTITION_MAX_CELLS := 105000

synth: synth-partition
place: place-partition
route: route-partition
final: final-partition

.PHONY: platform synth-partition floorplan-partition place-partition cts-partition route-partition \
  eco-partition final-partition image-partition image-final-partition equivalence-partition FORCE

# $(call content_key,FILES,WORDS) rewrites the target only if the hash of
# FILES and WORDS changed.
define content_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d" " -f1; echo '$(2)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# technology set-up
platform: $(PLATFORM)/copied

$(PLATFORM)/copied: $(BUILD)/platform.key
	tclsh flow/common/platform.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM)
	@touch $@

$(BUILD)/platform.key: FORCE
	$(call content_key,flow/common/platform.tcl,$(FLOW_HOME))

# synthesis
synth-partition: $(PARTITION_DIR)/synth.v

$(PARTITION_DIR)/synth.v: $(PARTITION_DIR)/synth.key
	$(call run_synthesis,gbs_partition,$(PARTITION_DIR),$(PARTITION_SDC),$(PARTITION_RTL),\
	  macros="$(PARTITION_MACROS)" max_cells=$(PARTITION_MAX_CELLS))

$(PARTITION_DIR)/synth.key: FORCE | $(PLATFORM)/copied
	$(call content_key,$(PARTITION_RTL) $(PARTITION_SDC) $(GRADE_TCL) tools/synth.tcl $(BUILD)/platform.key,$(PARTITION_MAX_CELLS) $(GRADE))

# layout stages
PARTITION_LAYOUT_COMMON := flow/common/setup.tcl $(PARTITION_SDC) $(GRADE_TCL) $(BUILD)/platform.key
PARTITION_FLOORPLAN_TCL := $(addprefix flow/partition/,floorplan.tcl outline.tcl macros.tcl macro_ties.tcl \
  power.tcl scan_swap.tcl pins.tcl)
PARTITION_PLACE_TCL := $(addprefix flow/partition/,place.tcl scan_stitch.tcl)

PARTITION_LAYOUT := $(PARTITION_DIR)/2_floorplan.odb $(PARTITION_DIR)/3_place.odb $(PARTITION_DIR)/4_cts.odb \
  $(PARTITION_DIR)/5_route.odb $(PARTITION_DIR)/5_eco.odb $(PARTITION_DIR)/6_final.odb
$(PARTITION_LAYOUT): private export PLATFORM_DIR = $(PLATFORM)
$(PARTITION_LAYOUT): private export RESULTS_DIR = $(PARTITION_DIR)
$(PARTITION_LAYOUT): private export SDC_FILE = $(PARTITION_SDC)
$(PARTITION_LAYOUT): private export SYNTH_NETLIST = $(PARTITION_DIR)/synth.v

# From the clock tree on, setup is repaired at SS and hold at SS and FF.
PARTITION_POST_PLACE := $(PARTITION_DIR)/4_cts.odb $(PARTITION_DIR)/5_route.odb $(PARTITION_DIR)/5_eco.odb \
  $(PARTITION_DIR)/6_final.odb
$(PARTITION_POST_PLACE): private export CORNERS = SS FF

# The router's own options for the clock tree, such as its bound on skew,
# come from the tool layer.
PARTITION_TREE_OPTIONS ?= $(PNR_TREE_OPTIONS)
$(PARTITION_DIR)/4_cts.odb: private export TREE_OPTIONS = $(PARTITION_TREE_OPTIONS)

floorplan-partition: $(PARTITION_DIR)/2_floorplan.odb

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/floorplan.key
	$(call run_layout,flow/partition/floorplan.tcl,$(PARTITION_DIR)/2_floorplan.log)

$(PARTITION_DIR)/floorplan.key: FORCE | $(PARTITION_DIR)/synth.v
	$(call content_key,$(PARTITION_LAYOUT_COMMON) $(PARTITION_FLOORPLAN_TCL) $(PARTITION_DIR)/synth.v)

place-partition: $(PARTITION_DIR)/3_place.odb

# The density up to which global placement may pack cells where it reads
# crowded routes, for each speed grade (none: the placer's own bound). In the
# 1.25 GHz grade the timing-driven pass raised its target density from 0.65 to
# 0.83, the cells crowded the mouths of the bank channels, and the detailed
# router left 68 violations there. Bounded at 0.70 the same netlist read no
# crowded routes at global route, and +36.7 ps against -39.5 ps at SS.
# Release 1.0's placement rose to 0.69 and keeps the placer's bound.
PARTITION_PLACE_MAX_DENSITY_ :=
PARTITION_PLACE_MAX_DENSITY_g125 := 0.70
PARTITION_PLACE_MAX_DENSITY := $(PARTITION_PLACE_MAX_DENSITY_$(GRADE))
$(PARTITION_DIR)/3_place.odb: private export PLACE_MAX_DENSITY = $(PARTITION_PLACE_MAX_DENSITY)

# How strongly slack weights nets in timing-driven placement, for each speed
# grade (none: the placer's default of 5). With the density bound alone the
# grade's placement still drew the line queue's registers and the gather
# multiplexers into the gather channel, toward the late bank read paths, and
# the router left 38 violations beside the banks' pin edges there. At a
# weight of 2 the same netlist routed clean.
PARTITION_PLACE_TD_WEIGHT_ :=
PARTITION_PLACE_TD_WEIGHT_g125 := 2
PARTITION_PLACE_TD_WEIGHT := $(PARTITION_PLACE_TD_WEIGHT_$(GRADE))
$(PARTITION_DIR)/3_place.odb: private export PLACE_TD_WEIGHT = $(PARTITION_PLACE_TD_WEIGHT)

$(PARTITION_DIR)/3_place.odb: $(PARTITION_DIR)/place.key
	$(call run_layout,flow/partition/place.tcl,$(PARTITION_DIR)/3_place.log)

$(PARTITION_DIR)/place.key: FORCE | $(PARTITION_DIR)/2_floorplan.odb
	$(call content_key,$(PARTITION_LAYOUT_COMMON) $(PARTITION_PLACE_TCL) $(PARTITION_DIR)/2_floorplan.odb,$(PARTITION_PLACE_MAX_DENSITY) $(PARTITION_PLACE_TD_WEIGHT))

cts-partition: $(PARTITION_DIR)/4_cts.odb

$(PARTITION_DIR)/4_cts.odb: $(PARTITION_DIR)/cts.key
	$(call run_layout,flow/partition/cts.tcl,$(PARTITION_DIR)/4_cts.log)

$(PARTITION_DIR)/cts.key: FORCE | $(PARTITION_DIR)/3_place.odb
	$(call content_key,$(PARTITION_LAYOUT_COMMON) flow/partition/cts.tcl $(PARTITION_DIR)/3_place.odb,$(PARTITION_TREE_OPTIONS))

# Global route with repair, antennas and detailed route. The stage fails on
# any violation that detailed routing leaves; the log gives the gcell edges
# that global routing left over their tracks.
route-partition: $(PARTITION_DIR)/5_route.odb

$(PARTITION_DIR)/5_route.odb: $(PARTITION_DIR)/route.key
	$(call run_layout,flow/partition/route.tcl,$(PARTITION_DIR)/5_route.log)
	@grep -E '^routing:' $(PARTITION_DIR)/5_route.log

$(PARTITION_DIR)/route.key: FORCE | $(PARTITION_DIR)/4_cts.odb
	$(call content_key,$(PARTITION_LAYOUT_COMMON) flow/partition/route.tcl $(PARTITION_DIR)/4_cts.odb)

# ECO on the extracted routed wires. Slack under the route stage's margins
# and any broken slew, capacitance or fanout limit are repaired, and the
# changed nets are routed again. With nothing to repair, the routed database
# is copied through. The stage fails if the router leaves more violations
# than it found.
eco-partition: $(PARTITION_DIR)/5_eco.odb

# The bound, for each speed grade, beyond the mean clock arrival up to which
# the ECO leaves a port register's clock late (none: no bound). Sign-off
# holds port registers within 5% of the period of the mean (40 ps at 800
# ps), and read the grade's latest 41.0 ps where the ECO's own timing read
# 38.2 ps; the bound of 30 ps leaves 10 ps for that difference. Release
# 1.0's partition passes the same check at its 43.5 ps and keeps no bound.
PARTITION_PORT_CLOCK_BOUND_ :=
PARTITION_PORT_CLOCK_BOUND_g125 := 30
PARTITION_PORT_CLOCK_BOUND := $(PARTITION_PORT_CLOCK_BOUND_$(GRADE))
$(PARTITION_DIR)/5_eco.odb: private export PORT_CLOCK_BOUND = $(PARTITION_PORT_CLOCK_BOUND)

$(PARTITION_DIR)/5_eco.odb: $(PARTITION_DIR)/eco.key
	$(call run_layout,flow/partition/eco.tcl,$(PARTITION_DIR)/5_eco.log)
	@grep -E '^eco:' $(PARTITION_DIR)/5_eco.log

$(PARTITION_DIR)/eco.key: FORCE | $(PARTITION_DIR)/5_route.odb
	$(call content_key,$(PARTITION_LAYOUT_COMMON) flow/common/eco.tcl flow/partition/eco.tcl flow/partition/port_clocks.tcl $(PARTITION_DIR)/5_route.odb,$(PARTITION_PORT_CLOCK_BOUND))

# Filler, final database, DEF and netlist, extracted timing, and the GDS.
# The memory macros ship an abstract only, so they stay empty cells in the
# GDS and are checked at their pins.
final-partition: $(PARTITION_DIR)/6_final.gds

$(PARTITION_DIR)/6_final.odb: $(PARTITION_DIR)/final.key
	$(call run_layout,flow/partition/final.tcl,$(PARTITION_DIR)/6_final.log)

$(PARTITION_DIR)/final.key: FORCE | $(PARTITION_DIR)/5_eco.odb
	$(call content_key,$(PARTITION_LAYOUT_COMMON) flow/partition/final.tcl $(PARTITION_DIR)/5_eco.odb)

PARTITION_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(PARTITION_MACROS),$(PLATFORM)/lef/$(macro).lef)
PARTITION_GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PARTITION_DIR)/6_final.gds: $(PARTITION_DIR)/6_final.odb flow/common/gds.py
	klayout -zz -rd def_file=$(PARTITION_DIR)/6_final.def -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(PARTITION_GDS_LEFS)" -rd cells="$(PARTITION_GDS_CELLS)" \
	  -rd black_boxes="$(subst $(eval) ,|,$(PARTITION_MACROS))" -rd out=$@ \
	  -r flow/common/gds.py > $(PARTITION_DIR)/6_final_gds.log 2>&1 || { tail -20 $(PARTITION_DIR)/6_final_gds.log; exit 1; }
	@grep '^gds:' $(PARTITION_DIR)/6_final_gds.log

# picture of the placed partition
image-partition: $(PARTITION_DIR)/3_place.png

$(PARTITION_DIR)/3_place.png: $(PARTITION_DIR)/3_place.odb flow/common/image.tcl
	PLATFORM_DIR=$(PLATFORM) LAYOUT_DEF=$(PARTITION_DIR)/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/common/image.tcl > $(PARTITION_DIR)/3_place_image.log 2>&1

# picture of the routed partition
image-final-partition: $(PARTITION_DIR)/6_final.png

$(PARTITION_DIR)/6_final.png: $(PARTITION_DIR)/6_final.odb flow/common/image.tcl
	PLATFORM_DIR=$(PLATFORM) LAYOUT_DEF=$(PARTITION_DIR)/6_final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/common/image.tcl > $(PARTITION_DIR)/6_final_image.log 2>&1

# Equivalence of the final netlist with the RTL
# The scan outputs are tied low in the RTL and carry the chains in the
# netlist, so they are left out, and scan enable is held low.
equivalence-partition: $(PARTITION_DIR)/6_final.odb
	$(call run_equivalence,gbs_partition,$(PARTITION_DIR),$(PARTITION_RTL),$(PARTITION_DIR)/6_final.v,\
	  macros="$(PARTITION_MACROS)" stages=$(PARTITION_DIR)/synth_stages remove_ports=scan_out \
	  constants=scan_en=0 clocks=core_clk)
