# Release 1.2 functional ECO

.PHONY: eco-src eco-synth

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Patched copy of the sources
# Release 1.1's files stay as they are. The copy gets the patches and a
# design description whose paths lead into the copy.
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_copy.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_BUILD)/design.json

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/lane/*.sv)) \
	$(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

# Synthesis of the patched top with release 1.1's script and settings
eco-synth: eco-src
	@mkdir -p $(ECO_REPORTS)
	@$(STAGE) $(ECO_BUILD) 1_synth \
	  $(call inputs,$(ECO_RTL) flow/synth.tcl $(SS_LIBS) $(SRAM_LIBS)) \
	  $(call settings,$(SYNTH_SETTINGS)) \
	  -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(ECO_BUILD) -s REPORTS_DIR=$(ECO_REPORTS) \
	  -s 'MACRO_LIBS=$(SRAM_LIBS)' -s 'RTL_FILES=$(ECO_RTL)' -s 'SYNTH_BLACKBOXES=bfe_lane' \
	  -s 'SYNTH_ADDER_MAP=$(TOP_ADDER_MAP)' \
	  -s SYNTH_NETLIST=$(ECO_BUILD)/1_synth.v \
	  $(call outputs,$(ECO_BUILD)/1_synth.v $(ECO_REPORTS)/1_synth_stat.txt \
	    $(ECO_REPORTS)/1_synth_summary.txt) \
	  -- $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl

# Cones to copy
# Registers whose next state differs in function between the two synthesized
# netlists, and the new ones, with the gates behind them. Parts of a cone that
# the release's gates already compute are taken from the database.
ECO_LEFS := $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)

.PHONY: eco-plan eco-patch

eco-plan: eco-synth top-final
	@$(STAGE) $(ECO_BUILD) eco_plan \
	  $(call inputs,$(TOP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(TOP_BUILD)/6_final.v eco/eco_cones.py \
	    eco/netlist.py $(ECO_LEFS) $(SS_LIBS)) \
	  $(call outputs,$(ECO_BUILD)/eco_plan.json $(ECO_BUILD)/eco_plan.tcl) \
	  -- python3 eco/eco_cones.py $(TOP_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v --final $(TOP_BUILD)/6_final.v \
	    --lef $(ECO_LEFS) --lib $(SS_LIBS) --out $(ECO_BUILD)/eco_plan.json --tcl $(ECO_BUILD)/eco_plan.tcl

# Netlist patch on release 1.1's routed top
# New registers are scan flip-flops stitched into the nearest core_clk chain
# and hung on the nearest register-tree leaf with room; a leaf takes up to
# ECO_LEAF_SINKS sinks, four more than the tree stage gives it.
ECO_SCAN_MASTER ?= SDFHx1_ASAP7_75t_$(PRIMARY)
ECO_LEAF_SINKS ?= 24
ECO_DOMAIN ?= core_clk

eco-patch: eco-plan
	@$(STAGE) $(ECO_BUILD) eco_patch \
	  $(call inputs,$(TOP_BUILD)/6_final.odb $(ECO_BUILD)/eco_plan.tcl eco/eco_patch.tcl) \
	  $(call settings,$(KIT_SETTINGS) FILL_CELLS) -s BUILD_DIR=$(ECO_BUILD) -s REPORTS_DIR=$(ECO_REPORTS) \
	  -s ECO_INPUT=$(TOP_BUILD)/6_final.odb -s ECO_PLAN=$(ECO_BUILD)/eco_plan.tcl \
	  -s ECO_OUTPUT=$(ECO_BUILD)/eco_patch.odb -s ECO_SCAN_MASTER=$(ECO_SCAN_MASTER) \
	  -s ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) -s ECO_DOMAIN=$(ECO_DOMAIN) -s 'ECO_TOP_CHAINS=$(TOP_SCAN_CHAINS)' \
	  $(call outputs,$(ECO_BUILD)/eco_patch.odb $(ECO_REPORTS)/eco_scan_chains.txt $(ECO_REPORTS)/eco_cells.txt \
	    $(ECO_REPORTS)/eco_touched_nets.txt) \
	  -- $(OPENROAD_RUN) eco/eco_patch.tcl

# Routing of the changed nets, with the top's routing layers and adjustments
.PHONY: eco-route

eco-route: eco-patch
	@$(STAGE) $(ECO_BUILD) eco_route \
	  $(call inputs,$(ECO_BUILD)/eco_patch.odb $(ECO_REPORTS)/eco_touched_nets.txt eco/eco_route.tcl \
	    $(TOP_STAGE_INPUTS) $(TOP_FUNC_SDC) $(TOP_LANE_INPUTS) $(RCX_RULES)) \
	  $(call settings,$(KIT_SETTINGS)) -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(ECO_BUILD) \
	  -s REPORTS_DIR=$(ECO_REPORTS) -s 'MACRO_LEFS=$(SRAM_LEFS) $(LANE_LEF)' -s 'MACRO_LIBS=$(SRAM_LIBS)' \
	  -s FLOW_HOME=$(FLOW_HOME) -s LANE_VIEWS=$(TOP_LANE_VIEWS) -s THREADS=$(TOP_ROUTE_THREADS) \
	  -s SDC_FILE=$(TOP_FUNC_SDC) -s RCX_RULES=$(RCX_RULES) -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' \
	  -s ECO_INPUT=$(ECO_BUILD)/eco_patch.odb -s ECO_TOUCHED=$(ECO_REPORTS)/eco_touched_nets.txt \
	  -s ECO_OUTPUT=$(ECO_BUILD)/eco_route.odb -s ECO_SPEF=$(ECO_BUILD)/eco_route.spef \
	  $(call outputs,$(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/eco_route.spef $(ECO_REPORTS)/eco_route_summary.txt) \
	  -- $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) eco/eco_route.tcl
