# Team tools and the recipes that call them
#
# Other make files call these recipes and never name a tool, so that a change
# of tools stays in this folder.

SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQCHECK ?= eqcheck

# Synthesis of one level. A warning about the constraints fails it, since
# synthesis then goes on with no clock and builds for area.
# $(call run_synthesis,TOP,OUT_DIR,SDC,SOURCES,MORE) writes OUT_DIR/synth.v
# and its reports; MORE takes key=value words of tools/synth.tcl, such as
# macros=, blackboxes=, params= and max_cells=.
define run_synthesis
	@mkdir -p $(2)
	@printf '%s\n' $(4) > $(2)/synth_files.txt
	$(SYNTH) tools/synth.tcl top=$(1) files=$(2)/synth_files.txt sdc=$(3) out=$(2) \
	  platform=$(PLATFORM) sdc_dir=/opt/signoff threads=$(THREADS) $(5) \
	  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@if grep -m5 -E '^(Warning|Error): \[SDC-' $(2)/synth.log; then \
	  echo "synthesis: the constraints of $(1) did not read cleanly, see $(2)/synth.log"; rm -f $(2)/synth.v; exit 1; fi
	@grep -E '^(synthesis|Note: \[FLOW-04[02]\])' $(2)/synth.log
endef

# One simulation run.
# $(call run_simulation,FILE_LIST,TOP,PLUSARGS,LOG) is one shell command, for
# use inside a recipe line; its status is the simulator's, which fails on an
# error or a failed assertion.
run_simulation = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) $(3) > $(4) 2>&1

# Equivalence of a netlist with the RTL.
# $(call run_equivalence,TOP,OUT_DIR,SOURCES,NETLIST,MORE) passes only if the
# netlist is proved equal; MORE takes key=value words of
# tools/equivalence.tcl, such as macros=, stages=, remove_ports= and
# constants=.
define run_equivalence
	@mkdir -p $(2)
	@printf '%s\n' $(3) > $(2)/equivalence_files.txt
	tclsh tools/equivalence.tcl top=$(1) files=$(2)/equivalence_files.txt netlist=$(4) out=$(2)/equivalence \
	  platform=$(PLATFORM) threads=$(THREADS) gatesyn=$(SYNTH) eqcheck=$(EQCHECK) $(5)
endef

# One layout stage, an OpenROAD Tcl script run by the place and route tool.
# $(call run_layout,SCRIPT,LOG) takes the stage's settings from the
# environment of the recipe.
define run_layout
	$(PNR) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
	  || { tail -30 $(2); exit 1; }
	@grep -E '^(floorplan|outline|scan|placement|timing):' $(2) || true
endef

# Options of the router's own clock tree builder, passed to the tree stages
# as TREE_OPTIONS. Without a skew bound it trades skew for slack: the three
# engines' gated branches of a partition landed about 50 ps apart.
PNR_TREE_OPTIONS ?= -max_skew 40

# Gate-level runs with the kit's cell models: their specify blocks carry no
# delay the runs need and slow a final netlist about thirtyfold.
SIM_NETLIST_OPTIONS := -nospecify

# The top's trees below the trunk taps are short, so they take a tighter
# bound than a partition's.
PNR_TOP_TREE_OPTIONS ?= -max_skew 25
