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
	  -s ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) -s ECO_DOMAIN=$(ECO_DOMAIN) -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' -s 'ECO_TOP_CHAINS=$(TOP_SCAN_CHAINS)' \
	  $(call outputs,$(ECO_BUILD)/eco_patch.odb $(ECO_REPORTS)/eco_scan_chains.txt $(ECO_REPORTS)/eco_cells.txt \
	    $(ECO_REPORTS)/eco_touched_nets.txt) \
	  -- $(OPENROAD_RUN) eco/eco_patch.tcl

# Timing repair of the patch before routing
# Three sessions of one corner each, as in release 1.1's timing ECO: slew and
# setup at SS, then hold at FF in function and in shift. Release 1.1's cells
# are held as they are, so only the patch's cells are resized and buffers go
# in; its nets keep their extraction and the patch's nets are estimated from
# the placement. The setup margin covers the estimates of the new nets; the
# shift margin is release 1.1's (its shift sessions read axi_clk hold up to
# 11.3 ps better than sign-off).
ECO_SETUP_MARGIN_PS ?= 200
ECO_HOLD_MARGIN_PS ?= 0
ECO_SHIFT_HOLD_MARGIN_PS ?= 15
ECO_RELEASE_SPEF := $(ECO_BUILD)/eco_release.spef

# $(1) stage, $(2) stage before it, $(3) mode, $(4) SDC, $(5) corner, $(6) repair, $(7) margin in ps
define eco_repair
	@$(STAGE) $(ECO_BUILD) $(1) \
	  $(call inputs,$(ECO_BUILD)/$(2).odb eco/eco_repair.tcl $(TOP_STAGE_INPUTS) $(4) $(ECO_RELEASE_SPEF) \
	    $(TOP_LANE_VIEWS)/bfe_lane_$(5).lib) \
	  $(call settings,$(KIT_SETTINGS)) -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(ECO_BUILD) \
	  -s REPORTS_DIR=$(ECO_REPORTS) -s 'MACRO_LEFS=$(SRAM_LEFS) $(LANE_LEF)' -s 'MACRO_LIBS=$(SRAM_LIBS)' \
	  -s FLOW_HOME=$(FLOW_HOME) -s LANE_VIEWS=$(TOP_LANE_VIEWS) -s FLOW_CORNERS=$(5) -s ECO_STAGE=$(1) \
	  -s ECO_INPUT=$(ECO_BUILD)/$(2).odb -s ECO_OUTPUT=$(ECO_BUILD)/$(1).odb -s ECO_MODE=$(3) -s ECO_SDC=$(4) \
	  -s ECO_RELEASE_SPEF=$(ECO_RELEASE_SPEF) -s ECO_REPAIR=$(6) -s ECO_MARGIN_PS=$(7) \
	  -s ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) -s ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
	  $(call outputs,$(ECO_BUILD)/$(1).odb $(ECO_REPORTS)/$(1)_setup.txt $(ECO_REPORTS)/$(1)_hold.txt) \
	  -- $(OPENROAD_RUN) eco/eco_repair.tcl
endef

.PHONY: eco-repair

eco-repair: eco-patch
	@$(STAGE) $(ECO_BUILD) eco_spef \
	  $(call inputs,$(TOP_BUILD)/$(TOP_ECO_LAST).spef $(ECO_REPORTS)/eco_touched_nets.txt eco/spef_without.py) \
	  $(call outputs,$(ECO_RELEASE_SPEF)) \
	  -- python3 eco/spef_without.py $(TOP_BUILD)/$(TOP_ECO_LAST).spef $(ECO_REPORTS)/eco_touched_nets.txt \
	    $(ECO_RELEASE_SPEF)
	$(call eco_repair,eco_setup_SS,eco_patch,func,$(TOP_FUNC_SDC),SS,setup,$(ECO_SETUP_MARGIN_PS))
	$(call eco_repair,eco_hold_FF,eco_setup_SS,func,$(TOP_FUNC_SDC),FF,hold,$(ECO_HOLD_MARGIN_PS))
	$(call eco_repair,eco_shift_FF,eco_hold_FF,shift,$(TOP_SHIFT_SDC),FF,hold,$(ECO_SHIFT_HOLD_MARGIN_PS))

# Routing of the changed nets, with the top's routing layers and adjustments
.PHONY: eco-route
ECO_ROUTE_SCRIPT ?= eco/eco_route.tcl
ECO_ROUTE_ITERATIONS ?= 10
ECO_ROUTE_ROUNDS ?= 4

eco-route: eco-repair
	@$(STAGE) $(ECO_BUILD) eco_route \
	  $(call inputs,$(ECO_BUILD)/eco_shift_FF.odb $(ECO_REPORTS)/eco_touched_nets.txt $(ECO_ROUTE_SCRIPT) $(TOP_FLOW)/eco_run.sh \
	    $(TOP_STAGE_INPUTS) $(TOP_FUNC_SDC) $(TOP_LANE_INPUTS) $(RCX_RULES)) \
	  $(call settings,$(KIT_SETTINGS)) -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(ECO_BUILD) \
	  -s REPORTS_DIR=$(ECO_REPORTS) -s 'MACRO_LEFS=$(SRAM_LEFS) $(LANE_LEF)' -s 'MACRO_LIBS=$(SRAM_LIBS)' \
	  -s FLOW_HOME=$(FLOW_HOME) -s LANE_VIEWS=$(TOP_LANE_VIEWS) -s THREADS=$(TOP_ROUTE_THREADS) \
	  -s SDC_FILE=$(TOP_FUNC_SDC) -s RCX_RULES=$(RCX_RULES) -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' \
	  -s ECO_INPUT=$(ECO_BUILD)/eco_shift_FF.odb -s ECO_TOUCHED=$(ECO_REPORTS)/eco_touched_nets.txt \
	  -s ECO_OUTPUT=$(ECO_BUILD)/eco_route.odb -s ECO_SPEF=$(ECO_BUILD)/eco_route.spef -s ECO_STAGE=eco_route \
	  -s ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) -s ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  $(call outputs,$(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/eco_route.spef $(ECO_REPORTS)/eco_route_summary.txt) \
	  -- $(TOP_FLOW)/eco_run.sh $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) $(ECO_ROUTE_SCRIPT)

# Fill, final database and GDS, with release 1.1's final script and stream
ECO_LAST ?= eco_route
ECO_GDS_LEFS = $(TOP_GDS_LEFS)

.PHONY: eco-final

eco-final: eco-route
	@$(STAGE) $(ECO_BUILD) 6_final \
	  $(call inputs,$(ECO_BUILD)/$(ECO_LAST).odb flow/common.tcl flow/place_checks.tcl $(TOP_FLOW)/final.tcl) \
	  $(call settings,$(KIT_SETTINGS) FILL_CELLS) -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(ECO_BUILD) \
	  -s REPORTS_DIR=$(ECO_REPORTS) -s 'MACRO_LEFS=$(SRAM_LEFS) $(LANE_LEF)' -s 'MACRO_LIBS=$(SRAM_LIBS)' \
	  -s FLOW_HOME=$(FLOW_HOME) -s FINAL_INPUT=$(ECO_BUILD)/$(ECO_LAST).odb \
	  $(call outputs,$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/final.tcl
	@$(STAGE) $(ECO_BUILD) 6_gds \
	  $(call inputs,$(ECO_BUILD)/6_final.def flow/stream_gds.py $(KLAYOUT_TECH) $(ECO_GDS_LEFS) $(CELL_GDS) \
	    $(TOP_LANE_GDS)) \
	  $(call outputs,$(ECO_BUILD)/6_final.gds) \
	  -- $(KLAYOUT) -zz -rd design_name=tourmaline_bfe -rd tech_file=$(KLAYOUT_TECH) \
	    -rd 'lef_files=$(ECO_GDS_LEFS)' -rd def_file=$(ECO_BUILD)/6_final.def \
	    -rd 'gds_files=$(CELL_GDS)' -rd block_gds_files=$(abspath $(TOP_LANE_GDS)) -rd 'empty_cells=fake*' \
	    -rd out_file=$(ECO_BUILD)/6_final.gds -r flow/stream_gds.py

# Hand-off views of the ECO's top, with release 1.1's scripts
# They take the place of release 1.1's top views in the hand-off folder.
ECO_SPEF ?= $(ECO_BUILD)/$(ECO_LAST).spef
ECO_VIEWS := $(ECO_BUILD)/views

.PHONY: eco-abstract eco-handoff eco-signoff eco-measure-top eco-scan-shift-top eco-reset-x

eco-abstract: eco-final
	$(call abstract_views,$(ECO_BUILD),tourmaline_bfe,$(ECO_BUILD)/6_final.odb,$(ECO_SPEF),$(TOP_FUNC_SDC),$(ECO_VIEWS),$(SRAM_LIBS) $(LANE_VIEWS)/bfe_lane_CORNER.lib,M1 M2 M3 M4 M5 M6 M7)

eco-handoff: eco-abstract
	$(call handoff_constraints,$(ECO_BUILD),tourmaline_bfe,$(ECO_BUILD)/6_final.odb,$(ECO_SPEF),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(SRAM_LIBS) $(TOP_LANE_VIEWS)/bfe_lane_CORNER.lib)
	$(call handoff_views,tourmaline_bfe,$(ECO_BUILD),$(ECO_VIEWS),$(ECO_SPEF))

eco-signoff: eco-handoff
	$(SIGNOFF) run signoff/tourmaline_bfe_eco.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco $(SIGNOFF_RECORD)

# Own checks on the ECO database
# The judged utilization stays release 1.1's placed figure; the reported one
# is the ECO's.
ECO_MEASURE_SETTINGS = MEASURE_TOP_STAGE=6_final MEASURE_TOP_DB=$(ECO_BUILD)/6_final.odb \
	MEASURE_TOP_NETLIST=$(ECO_BUILD)/6_final.v MEASURE_TOP_SPEF=$(ECO_SPEF)

eco-measure-top:
	@$(MAKE) --no-print-directory measure-top $(ECO_MEASURE_SETTINGS)

eco-scan-shift-top:
	@$(MAKE) --no-print-directory scan-shift-top SCAN_SHIFT_TOP_NETLIST=$(ECO_BUILD)/6_final.v \
	  SCAN_SHIFT_TOP_CHAINS=$(ECO_REPORTS)/eco_scan_chains.txt

# four-state reset check with the patched files in place of release 1.1's
ECO_CHANGED_RTL = $(shell sed -n 's|^+++ b/\(rtl/.*\)|\1|p' eco/rtl.patch)

eco-reset-x: eco-src
	tests/reset_x/run.sh $(foreach file,$(ECO_CHANGED_RTL),--swap $(ECO_SRC)/$(file))

# The new bench run on release 1.1's RTL
# The ECO's bench, model and design patches without the RTL patch: prach_loss
# must fail there, on the words that an earlier occasion left in the SRAMs.
ECO_RELEASE_SRC := $(ECO_BUILD)/release_src

.PHONY: eco-bench-release

eco-bench-release:
	@rm -rf $(ECO_RELEASE_SRC)
	@mkdir -p $(ECO_RELEASE_SRC)
	@cp -r rtl model tb tests design.json $(ECO_RELEASE_SRC)/
	@for patch in $(filter-out eco/rtl.patch,$(ECO_PATCHES)); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_RELEASE_SRC) < $$patch || exit 1; \
	done
	@python3 eco/design_copy.py $(ECO_RELEASE_SRC)/design.json $(ECO_RELEASE_SRC) $(ECO_BUILD)/release_design.json
	@$(CHECK_EXPECT) eco_bench_release 'fail run/test=prach_loss: BENCH FAIL' $(ECO_BUILD)/bench_release.log -- \
	  $(SIGNOFF) run signoff/tourmaline_bfe_eco.toml -D eco_design=$(ECO_BUILD)/release_design.json \
	  --only bench -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco_bench_release
