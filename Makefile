# Tourmaline-BFE build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

YOSYS ?= yosys
OPENROAD ?= openroad
THREADS := 4

# RTL sources
# rtl/models holds simulation models of the SRAMs and is never synthesized.
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
LANE_RTL := $(RTL_COMMON) $(RTL_LANE)
TOP_RTL := $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)

# ASAP7 views
# The first flavour gives flip-flops, ties, taps and clock buffers.
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
NLDM := $(KIT)/lib/NLDM
VT := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT),\
	$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(strip $(call corner_libs,SS))
FF_LIBS := $(strip $(call corner_libs,FF))
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
PRIMARY := $(firstword $(VT:VT=))
DFF_LIB := $(NLDM)/asap7sc7p5t_SEQ_$(firstword $(VT))_SS_nldm_220123.lib

# SRAM macros, typical view only
SRAMS := fakeregfile_128x64 fakeram_256x64
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(NLDM)/$(sram).lib)

# Cell choices
# DFFHQx4 has no scan twin. The rest is the kit's barred set.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TIEHI_CELL := TIEHIx1_ASAP7_75t_$(PRIMARY) H
TIELO_CELL := TIELOx1_ASAP7_75t_$(PRIMARY) L
BUFFER_CELL := BUFx2_ASAP7_75t_$(PRIMARY) A Y
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY)
ABC_LOAD_FF := 3.898
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY)
CLOCK_PERIOD_PS := 888.8

# Stage runner
# Each setting is hashed into the stage's stamp and exported to its tool.
STAGE := flow/stage.sh
settings = $(foreach name,$(1),-s '$(name)=$($(name))')
inputs = $(addprefix -i ,$(1))
outputs = $(addprefix -o ,$(1))
KIT_SETTINGS := THREADS SS_LIBS FF_LIBS TECH_LEF CELL_LEFS DONT_USE_CELLS
SYNTH_SETTINGS := $(KIT_SETTINGS) DFF_LIB TIEHI_CELL TIELO_CELL BUFFER_CELL \
	ABC_DRIVER_CELL ABC_LOAD_FF CLOCK_PERIOD_PS
OPENROAD_RUN := $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

.PHONY: help
help:
	@echo "lane partition:  make lane-synth lane-floorplan lane-pdn lane-place lane-image lane-check"
	@echo "                 make lane-cts lane-groute lane-route lane-final"
	@echo "top level:       make top-synth top-floorplan top-pdn top-place top-image top-check"
	@echo "                 make top-cts top-groute top-route-pass top-route top-eco top-final runs-image"
	@echo "test and CI:     make ci bench bench-seeds mutants model-check reset-x check-selftest measure-selftest"
	@echo "sign-off:        make signoff lane-handoff top-handoff handoff-check"
	@echo "                 make measure-lane measure-top scan-shift-lane scan-shift-top"

# ---------------------------------------------------------------------------
# Lane partition bfe_lane
# ---------------------------------------------------------------------------

LANE_BUILD ?= build/bfe_lane
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_FLOW := flow/bfe_lane
LANE_FUNC_SDC ?= constraints/bfe_lane.func.sdc
LANE_ADDER_MAP ?=
LANE_SETTINGS = -s DESIGN_TOP=bfe_lane -s BUILD_DIR=$(LANE_BUILD) \
	-s REPORTS_DIR=$(LANE_REPORTS) -s 'MACRO_LEFS=' -s 'MACRO_LIBS='

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-image lane-final-image lane-check lane-clean

lane-synth:
	@mkdir -p $(LANE_REPORTS)
	@$(STAGE) $(LANE_BUILD) 1_synth \
	  $(call inputs,$(LANE_RTL) flow/synth.tcl $(SS_LIBS)) \
	  $(call settings,$(SYNTH_SETTINGS)) $(LANE_SETTINGS) \
	  -s 'RTL_FILES=$(LANE_RTL)' -s 'SYNTH_BLACKBOXES=' -s 'SYNTH_ADDER_MAP=$(LANE_ADDER_MAP)' \
	  -s SYNTH_NETLIST=$(LANE_BUILD)/1_synth.v \
	  $(call outputs,$(LANE_BUILD)/1_synth.v $(LANE_REPORTS)/1_synth_stat.txt \
	    $(LANE_REPORTS)/1_synth_summary.txt) \
	  -- $(YOSYS) -q -l $(LANE_BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl

lane-floorplan: lane-synth
	@$(STAGE) $(LANE_BUILD) 2_floorplan \
	  $(call inputs,$(LANE_BUILD)/1_synth.v flow/common.tcl flow/scan_replace.tcl \
	    $(LANE_FLOW)/floorplan.tcl $(TECH_LEF) $(CELL_LEFS)) \
	  $(call settings,$(KIT_SETTINGS) TAP_CELL TIEHI_CELL TIELO_CELL) $(LANE_SETTINGS) \
	  $(call outputs,$(LANE_BUILD)/2_floorplan.odb $(LANE_REPORTS)/2_floorplan.txt \
	    $(LANE_REPORTS)/2_scan.txt) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/floorplan.tcl

lane-pdn: lane-floorplan
	@$(STAGE) $(LANE_BUILD) 3_pdn \
	  $(call inputs,$(LANE_BUILD)/2_floorplan.odb flow/common.tcl $(LANE_FLOW)/pdn.tcl) \
	  $(call settings,$(KIT_SETTINGS)) $(LANE_SETTINGS) \
	  $(call outputs,$(LANE_BUILD)/3_pdn.odb $(LANE_REPORTS)/3_pdn.txt) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/pdn.tcl

# Scan chains
# One rx_clk chain and three core_clk chains, each from scan_in[N] to
# scan_out[N].
LANE_SCAN_CHAINS := 0 rx_clk 1 core_clk 2 core_clk 3 core_clk
LANE_SCAN_DOMAINS := rx_clk rx_clk core_clk core_clk

lane-place: lane-pdn
	@$(STAGE) $(LANE_BUILD) 4_place \
	  $(call inputs,$(LANE_BUILD)/3_pdn.odb flow/common.tcl flow/place_checks.tcl flow/scan_stitch.tcl \
	    $(LANE_FLOW)/place.tcl $(LANE_FUNC_SDC) /opt/signoff/sdc.tcl $(SS_LIBS) $(FF_LIBS)) \
	  $(call settings,$(KIT_SETTINGS) BUFFER_CELL) $(LANE_SETTINGS) \
	  -s 'SCAN_CHAINS=$(LANE_SCAN_CHAINS)' -s 'SCAN_DOMAINS=$(LANE_SCAN_DOMAINS)' \
	  -s SDC_FILE=$(LANE_FUNC_SDC) \
	  $(call outputs,$(LANE_BUILD)/4_place.odb $(LANE_BUILD)/4_place.sdc \
	    $(LANE_REPORTS)/4_place_summary.txt $(LANE_REPORTS)/4_place_paths.txt \
	    $(LANE_REPORTS)/4_place_global_route.txt $(LANE_REPORTS)/4_scan_chains.txt) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/place.tcl

# Clock trees
# LVT buffers as the first flavour. M5 is the clock wires' estimate layer.
LANE_CTS_FLAVOUR ?= $(PRIMARY)
LANE_CTS_BUFFERS ?= x4 x8 x12
LANE_CTS_ROOT_BUFFER ?= x12
# Clusters of 30 within 30 um: with 20, the tree on the placement without the
# placer's kept buffers clocked the psum_output port registers 27 ps early at
# FF and read 64.6 ps of core_clk skew at SS; with 30, 25.6 ps.
LANE_CTS_CLUSTER_SIZE ?= 30
LANE_CTS_CLUSTER_DIAMETER ?= 30
LANE_HOLD_MARGIN_PS ?= 10
LANE_SHIFT_SDC ?= constraints/bfe_lane.shift.sdc

# Shift hold margin
# The ECO stage after routing repairs what extraction still shows in shift,
# so the shift repair before routing keeps the functional margin.
LANE_SHIFT_HOLD_MARGIN_PS ?= 10
LANE_CTS_SETTINGS = -s CTS_FLAVOUR=$(LANE_CTS_FLAVOUR) -s 'CTS_BUFFERS=$(LANE_CTS_BUFFERS)' \
	-s CTS_ROOT_BUFFER=$(LANE_CTS_ROOT_BUFFER) -s CTS_CLUSTER_SIZE=$(LANE_CTS_CLUSTER_SIZE) \
	-s CTS_CLUSTER_DIAMETER=$(LANE_CTS_CLUSTER_DIAMETER) -s HOLD_MARGIN_PS=$(LANE_HOLD_MARGIN_PS)

.PHONY: lane-cts lane-groute lane-route lane-final

lane-cts: lane-place
	@$(STAGE) $(LANE_BUILD) 5_cts \
	  $(call inputs,$(LANE_BUILD)/4_place.odb flow/common.tcl flow/place_checks.tcl flow/stage_reports.tcl \
	    flow/scan_reorder.tcl $(LANE_FLOW)/cts.tcl $(LANE_FUNC_SDC) /opt/signoff/sdc.tcl $(SS_LIBS) $(FF_LIBS)) \
	  $(call settings,$(KIT_SETTINGS)) $(LANE_SETTINGS) $(LANE_CTS_SETTINGS) \
	  -s 'SCAN_CHAINS=$(LANE_SCAN_CHAINS)' -s 'SCAN_DOMAINS=$(LANE_SCAN_DOMAINS)' \
	  -s SDC_FILE=$(LANE_FUNC_SDC) \
	  $(call outputs,$(LANE_BUILD)/5_cts.odb $(LANE_BUILD)/5_cts.sdc $(LANE_REPORTS)/5_scan_chains.txt \
	    $(LANE_REPORTS)/5_cts_summary.txt $(LANE_REPORTS)/5_cts_setup.txt $(LANE_REPORTS)/5_cts_hold.txt) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/cts.tcl
	@$(STAGE) $(LANE_BUILD) 5_shift_hold \
	  $(call inputs,$(LANE_BUILD)/5_cts.odb flow/common.tcl flow/place_checks.tcl flow/stage_reports.tcl \
	    $(LANE_FLOW)/shift_hold.tcl $(LANE_SHIFT_SDC) /opt/signoff/sdc.tcl) \
	  $(call settings,$(KIT_SETTINGS)) $(LANE_SETTINGS) \
	  -s SHIFT_SDC_FILE=$(LANE_SHIFT_SDC) -s HOLD_MARGIN_PS=$(LANE_SHIFT_HOLD_MARGIN_PS) \
	  $(call outputs,$(LANE_BUILD)/5_shift_hold.odb $(LANE_REPORTS)/5_shift_hold_summary.txt \
	    $(LANE_REPORTS)/5_shift_hold_hold.txt) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/shift_hold.tcl

# Global routing
LANE_GROUTE_ADJUSTMENT ?= 0.25

lane-groute: lane-cts
	@$(STAGE) $(LANE_BUILD) 5_groute \
	  $(call inputs,$(LANE_BUILD)/5_shift_hold.odb flow/common.tcl flow/place_checks.tcl flow/stage_reports.tcl \
	    $(LANE_FLOW)/groute.tcl $(LANE_FUNC_SDC) /opt/signoff/sdc.tcl) \
	  $(call settings,$(KIT_SETTINGS)) $(LANE_SETTINGS) \
	  -s SDC_FILE=$(LANE_FUNC_SDC) -s GROUTE_ADJUSTMENT=$(LANE_GROUTE_ADJUSTMENT) \
	  $(call outputs,$(LANE_BUILD)/5_groute.odb $(LANE_REPORTS)/5_groute_summary.txt \
	    $(LANE_REPORTS)/5_groute_congestion.txt $(LANE_REPORTS)/5_groute_setup.txt) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/groute.tcl

# Detailed routing
LANE_ROUTE_THREADS := 8
RCX_RULES := $(KIT)/rcx_patterns.rules

lane-route: lane-groute
	@$(STAGE) $(LANE_BUILD) 5_route \
	  $(call inputs,$(LANE_BUILD)/5_groute.odb flow/common.tcl flow/place_checks.tcl flow/stage_reports.tcl \
	    $(LANE_FLOW)/route.tcl $(LANE_FUNC_SDC) /opt/signoff/sdc.tcl $(RCX_RULES)) \
	  $(call settings,$(KIT_SETTINGS)) $(LANE_SETTINGS) -s THREADS=$(LANE_ROUTE_THREADS) \
	  -s SDC_FILE=$(LANE_FUNC_SDC) -s RCX_RULES=$(RCX_RULES) \
	  $(call outputs,$(LANE_BUILD)/5_route.odb $(LANE_REPORTS)/5_route_summary.txt \
	    $(LANE_REPORTS)/5_route_setup.txt) \
	  -- $(OPENROAD) -exit -no_init -no_splash -threads $(LANE_ROUTE_THREADS) $(LANE_FLOW)/route.tcl

# Timing ECO on the routed lane
# The last setup and hold misses that extraction shows are repaired on the
# routed database, and only the changed nets are routed again: first in
# function, then in shift.
LANE_ECO_HOLD_MARGIN_PS ?= 3

# $(1) stage, $(2) database and SPEF before it, $(3) SDC, $(4) ports released
define lane_eco
	@$(STAGE) $(LANE_BUILD) $(1) \
	  $(call inputs,$(LANE_BUILD)/$(2).odb $(LANE_BUILD)/$(2).spef flow/common.tcl flow/place_checks.tcl \
	    flow/stage_reports.tcl $(LANE_FLOW)/eco.tcl $(3) /opt/signoff/sdc.tcl $(RCX_RULES)) \
	  $(call settings,$(KIT_SETTINGS)) $(LANE_SETTINGS) -s THREADS=$(LANE_ROUTE_THREADS) \
	  -s ECO_STAGE=$(1) -s ECO_INPUT=$(LANE_BUILD)/$(2).odb -s ECO_SPEF=$(LANE_BUILD)/$(2).spef \
	  -s ECO_SDC=$(3) -s 'ECO_RELEASE=$(4)' -s RCX_RULES=$(RCX_RULES) \
	  -s ECO_HOLD_MARGIN_PS=$(LANE_ECO_HOLD_MARGIN_PS) \
	  $(call outputs,$(LANE_BUILD)/$(1).odb $(LANE_BUILD)/$(1).spef $(LANE_REPORTS)/$(1)_summary.txt) \
	  -- $(OPENROAD) -exit -no_init -no_splash -threads $(LANE_ROUTE_THREADS) $(LANE_FLOW)/eco.tcl
endef

.PHONY: lane-eco

lane-eco: lane-route
	$(call lane_eco,5_eco,5_route,$(LANE_FUNC_SDC),)
	$(call lane_eco,5_eco_shift,5_eco,$(LANE_SHIFT_SDC),scan_en)

# Fill and GDS
# Each flavour needs fillers of its own implant. No decap goes in after routing.
FILL_CELLS := $(foreach vt,$(VT),FILLERxp5_ASAP7_75t_$(vt:VT=) FILLER_ASAP7_75t_$(vt:VT=))
KLAYOUT ?= klayout
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT),$(KIT)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

lane-final: lane-eco
	@$(STAGE) $(LANE_BUILD) 6_final \
	  $(call inputs,$(LANE_BUILD)/5_eco_shift.odb flow/common.tcl flow/place_checks.tcl $(LANE_FLOW)/final.tcl) \
	  $(call settings,$(KIT_SETTINGS) FILL_CELLS) $(LANE_SETTINGS) \
	  $(call outputs,$(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.def $(LANE_BUILD)/6_final.v) \
	  -- $(OPENROAD_RUN) $(LANE_FLOW)/final.tcl
	@$(STAGE) $(LANE_BUILD) 6_gds \
	  $(call inputs,$(LANE_BUILD)/6_final.def flow/stream_gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS)) \
	  $(call outputs,$(LANE_BUILD)/6_final.gds) \
	  -- $(KLAYOUT) -zz -rd design_name=bfe_lane -rd tech_file=$(KLAYOUT_TECH) \
	    -rd 'lef_files=$(TECH_LEF) $(CELL_LEFS)' -rd def_file=$(LANE_BUILD)/6_final.def \
	    -rd 'gds_files=$(CELL_GDS)' -rd out_file=$(LANE_BUILD)/6_final.gds -r flow/stream_gds.py

LANE_IMAGE_GROUPS := u_frontend.u_align.* u_frontend.u_descramble.* u_frontend.u_store.* \
	u_frontend.u_write.* u_frontend.u_read.* u_tone_register.* u_mac_array.* u_psum_output.*

lane-image: lane-place
	@$(STAGE) $(LANE_BUILD) 4_image \
	  $(call inputs,$(LANE_BUILD)/4_place.odb flow/save_image.tcl) \
	  -s IMAGE_INPUT=$(LANE_BUILD)/4_place.odb -s IMAGE_OUTPUT=$(LANE_REPORTS)/4_place.png \
	  -s 'IMAGE_GROUPS=$(LANE_IMAGE_GROUPS)' -s QT_QPA_PLATFORM=offscreen -s IMAGE_ROUTING=false \
	  $(call outputs,$(LANE_REPORTS)/4_place.png) \
	  -- $(OPENROAD_RUN) flow/save_image.tcl

# MAC array, synchronizer flops, then the rx_clk tree
LANE_FINAL_IMAGE_GROUPS := u_mac_array.* *_sync.*_reg

lane-final-image: lane-final
	@$(STAGE) $(LANE_BUILD) 6_image \
	  $(call inputs,$(LANE_BUILD)/6_final.odb flow/save_image.tcl) \
	  -s IMAGE_INPUT=$(LANE_BUILD)/6_final.odb -s IMAGE_OUTPUT=$(LANE_REPORTS)/6_final.png \
	  -s 'IMAGE_GROUPS=$(LANE_FINAL_IMAGE_GROUPS)' -s IMAGE_CLOCKS=rx_clk -s IMAGE_PINS=true \
	  -s IMAGE_FILL=false -s IMAGE_RESOLUTION=0.1 -s QT_QPA_PLATFORM=offscreen -s IMAGE_ROUTING=false \
	  $(call outputs,$(LANE_REPORTS)/6_final.png) \
	  -- $(OPENROAD_RUN) flow/save_image.tcl

lane-check: lane-place
	CHECK_LEVEL=bfe_lane CHECK_DATABASE=$(LANE_BUILD)/4_place.odb \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl

lane-clean:
	rm -rf $(LANE_BUILD)

# ---------------------------------------------------------------------------
# Top level tourmaline_bfe
# ---------------------------------------------------------------------------

TOP_BUILD ?= build/tourmaline_bfe
TOP_REPORTS := $(TOP_BUILD)/reports

# Adder map
# Before repair the top misses setup by 155 ps with the default carry map and
# by 106 ps with a Kogge-Stone tree on its adder tree and combiner. The lane
# keeps the default map, because repair closes its multipliers either way and
# the tree's 5% more cells would take the lane over 58% utilization once the
# scan flip-flops are in.
TOP_ADDER_MAP ?= +/choices/kogge-stone.v

.PHONY: top-synth

top-synth:
	@mkdir -p $(TOP_REPORTS)
	@$(STAGE) $(TOP_BUILD) 1_synth \
	  $(call inputs,$(TOP_RTL) flow/synth.tcl $(SS_LIBS) $(SRAM_LIBS)) \
	  $(call settings,$(SYNTH_SETTINGS)) \
	  -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(TOP_BUILD) -s REPORTS_DIR=$(TOP_REPORTS) \
	  -s 'MACRO_LIBS=$(SRAM_LIBS)' -s 'RTL_FILES=$(TOP_RTL)' -s 'SYNTH_BLACKBOXES=bfe_lane' \
	  -s 'SYNTH_ADDER_MAP=$(TOP_ADDER_MAP)' \
	  -s SYNTH_NETLIST=$(TOP_BUILD)/1_synth.v \
	  $(call outputs,$(TOP_BUILD)/1_synth.v $(TOP_REPORTS)/1_synth_stat.txt \
	    $(TOP_REPORTS)/1_synth_summary.txt) \
	  -- $(YOSYS) -q -l $(TOP_BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl

# ---------------------------------------------------------------------------
# Top level floorplan, power grid and placement, lane abstract views
# ---------------------------------------------------------------------------

# Lane views for the top
# The views come from the routed lane with its extracted parasitics. An
# earlier stage serves for trials (3_pdn at the least, for the supply pins).
LANE_ABSTRACT_STAGE ?= 6_final
LANE_ABSTRACT_DB := $(LANE_BUILD)/$(LANE_ABSTRACT_STAGE).odb
LANE_ABSTRACT_SPEF := $(if $(filter 6_final,$(LANE_ABSTRACT_STAGE)),$(LANE_BUILD)/5_eco_shift.spef)
LANE_VIEWS := $(LANE_BUILD)/views
LANE_LEF := $(LANE_VIEWS)/bfe_lane.lef
# A second set of views (CI's) needs its own folder for the stamps and logs.
LANE_ABSTRACT_BUILD ?= $(LANE_BUILD)
lane_abstract_target_3_pdn := lane-pdn
lane_abstract_target_4_place := lane-place
lane_abstract_target_6_final := lane-final
TT_LIBS := $(strip $(call corner_libs,TT))

# Clock slew at the views' clock ports
# A BUFx16f trunk drove the lanes' clock pins at 29 ps at SS and 17 ps at FF
# in the routed top (T8); TT lies between.
# The lane's views at TT and FF carry each output's shortest clock-to-output
# path, since the top reads hold there (flat timing read the lanes' psum_data
# hold 10 ps worse than the views with the longest); the SS view keeps the
# longest, for setup.
LANE_SHORTEST_OUTPUT_CORNERS ?= TT FF
ABSTRACT_CLOCK_SLEW_SS ?= 30
ABSTRACT_CLOCK_SLEW_TT ?= 23
ABSTRACT_CLOCK_SLEW_FF ?= 17

# Slew limit at the lanes' inputs
# The lane was closed behind a BUFx2 at every input; its views hold the top's
# nets into those inputs to this limit, so that the top's repairs see them.
LANE_INPUT_SLEW_LIMIT_PS ?= 100

# Abstract views of a level, one session a corner
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's delays, which hides hold misses at the level above.
# $(1) build, $(2) design, $(3) database, $(4) SPEF, $(5) SDC, $(6) views,
# $(7) macro libraries of the corner (with CORNER in their names),
# $(8) layers blocked whole in the LEF, $(9) the inputs' slew limit in ps
# (empty: the Liberty's default), $(10) the corners whose views take each
# output's shortest clock-to-output path instead of the longest (the corners
# at which the level above reads hold)
define abstract_views
	@mkdir -p $(6)
	@for corner in SS TT FF; do \
	  case $$corner in SS) libs='$(SS_LIBS)'; slew=$(ABSTRACT_CLOCK_SLEW_SS);; \
	    TT) libs='$(TT_LIBS)'; slew=$(ABSTRACT_CLOCK_SLEW_TT);; \
	    FF) libs='$(FF_LIBS)'; slew=$(ABSTRACT_CLOCK_SLEW_FF);; esac; \
	  macros=$$(echo '$(7)' | sed "s/CORNER/$$corner/g"); \
	  shortest=0; case " $(10) " in *" $$corner "*) shortest=1;; esac; \
	  lef=0; outputs="-o $(6)/$(2)_$$corner.lib"; \
	  if [ $$corner = SS ]; then lef=1; outputs="$$outputs -o $(6)/$(2).lef -o $(6)/$(2).pins"; fi; \
	  $(STAGE) $(1) abstract_$$corner \
	    $(call inputs,$(3) $(4) flow/abstract.tcl $(5) /opt/signoff/sdc.tcl) \
	    $$(for lib in $$macros; do echo "-i $$lib"; done) \
	    -s THREADS=$(THREADS) -s DESIGN_TOP=$(2) -s ABSTRACT_SOURCE=$(3) -s ABSTRACT_SPEF=$(4) \
	    -s ABSTRACT_CORNER=$$corner -s "CORNER_LIBS=$$libs" -s "MACRO_CORNER_LIBS=$$macros" \
	    -s ABSTRACT_CLOCK_SLEW_PS=$$slew -s ABSTRACT_INPUT_SLEW_LIMIT_PS=$(9) \
	    -s ABSTRACT_LEF=$$lef -s 'ABSTRACT_BLOCKED_LAYERS=$(8)' -s VIEWS_DIR=$(6) \
	    -s ABSTRACT_SHORTEST_OUTPUTS=$$shortest \
	    -s ABSTRACT_SDC=$(5) $$outputs \
	    -- $(OPENROAD_RUN) flow/abstract.tcl || exit 1; \
	done
endef

TOP_FLOW := flow/tourmaline_bfe
TOP_FUNC_SDC ?= constraints/tourmaline_bfe.func.sdc
# Release 1.2's occasion map filled the logic columns between the west SRAMs
# to 58% in 10 um bins at 0.60, and global routing then could not remove its
# overflow, so the band's cells are spread further.
TOP_PLACE_DENSITY ?= 0.50
# 1: the placer judges routability by the global router (see place.tcl).
TOP_PLACE_ROUTABILITY_GRT ?= 1
TOP_SETTINGS = -s DESIGN_TOP=tourmaline_bfe -s BUILD_DIR=$(TOP_BUILD) \
	-s REPORTS_DIR=$(TOP_REPORTS) -s 'MACRO_LEFS=$(SRAM_LEFS) $(LANE_LEF)' \
	-s 'MACRO_LIBS=$(SRAM_LIBS)' -s FLOW_HOME=$(FLOW_HOME)

.PHONY: lane-abstract top-floorplan top-pdn top-place top-check top-image top-final-image

lane-abstract: $(lane_abstract_target_$(LANE_ABSTRACT_STAGE))
	$(call abstract_views,$(LANE_ABSTRACT_BUILD),bfe_lane,$(LANE_ABSTRACT_DB),$(LANE_ABSTRACT_SPEF),$(LANE_FUNC_SDC),$(LANE_VIEWS),,M1 M2 M3 M4 M5 M6,$(LANE_INPUT_SLEW_LIMIT_PS),$(LANE_SHORTEST_OUTPUT_CORNERS))

top-floorplan: top-synth lane-abstract
	@$(STAGE) $(TOP_BUILD) 2_floorplan \
	  $(call inputs,$(TOP_BUILD)/1_synth.v flow/common.tcl flow/scan_replace.tcl \
	    $(TOP_FLOW)/floorplan.tcl $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)) \
	  $(call settings,$(KIT_SETTINGS) TAP_CELL TIEHI_CELL TIELO_CELL) $(TOP_SETTINGS) \
	  $(call outputs,$(TOP_BUILD)/2_floorplan.odb $(TOP_REPORTS)/floorplan.rpt \
	    $(TOP_REPORTS)/2_scan.txt) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/floorplan.tcl

top-pdn: top-floorplan
	@$(STAGE) $(TOP_BUILD) 3_pdn \
	  $(call inputs,$(TOP_BUILD)/2_floorplan.odb flow/common.tcl $(TOP_FLOW)/pdn.tcl) \
	  $(call settings,$(KIT_SETTINGS)) $(TOP_SETTINGS) \
	  $(call outputs,$(TOP_BUILD)/3_pdn.odb $(TOP_REPORTS)/bumps.rpt) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/pdn.tcl

# Top scan chains
# The lanes' chains take scan_in[31:0]. The top's own chains are one for the
# axi_clk registers and three for core_clk.
TOP_SCAN_CHAINS := 32 axi_clk 33 core_clk 34 core_clk 35 core_clk
TOP_SCAN_DOMAINS := core_clk core_clk axi_clk inst:*u_axi_gate*

# Design repair at placement
# Buffered wires on M2 to M5 are about fastest at 80 to 100 um apart in this
# kit (0.5 r c L^2 against a repeater's 30 ps at SS). Margins in percent.
TOP_MAX_WIRE_UM ?= 100
TOP_REPAIR_SLEW_MARGIN ?= 15
TOP_REPAIR_CAP_MARGIN ?= 15

top-place: top-pdn
	@$(STAGE) $(TOP_BUILD) 4_place \
	  $(call inputs,$(TOP_BUILD)/3_pdn.odb flow/common.tcl flow/place_checks.tcl flow/scan_stitch.tcl \
	    $(TOP_FLOW)/place.tcl $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl \
	    $(LANE_VIEWS)/bfe_lane_SS.lib $(LANE_VIEWS)/bfe_lane_FF.lib) \
	  $(call settings,$(KIT_SETTINGS) BUFFER_CELL) $(TOP_SETTINGS) \
	  -s 'SCAN_CHAINS=$(TOP_SCAN_CHAINS)' -s 'SCAN_DOMAINS=$(TOP_SCAN_DOMAINS)' \
	  -s SDC_FILE=$(TOP_FUNC_SDC) -s LANE_VIEWS=$(LANE_VIEWS) -s PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  -s PLACE_ROUTABILITY_GRT=$(TOP_PLACE_ROUTABILITY_GRT) -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' \
	  -s MAX_WIRE_UM=$(TOP_MAX_WIRE_UM) -s REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) \
	  -s REPAIR_CAP_MARGIN=$(TOP_REPAIR_CAP_MARGIN) \
	  $(call outputs,$(TOP_BUILD)/4_place.odb $(TOP_BUILD)/4_place.sdc \
	    $(TOP_REPORTS)/4_place_summary.txt $(TOP_REPORTS)/4_place_paths.txt \
	    $(TOP_REPORTS)/4_scan_chains.txt) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/place.tcl

top-check: top-place
	CHECK_LEVEL=tourmaline_bfe CHECK_DATABASE=$(TOP_BUILD)/4_place.odb \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl

TOP_IMAGE_GROUPS := u_axil_slave.* u_occasion_map.* u_release.* g_column* u_adder_tree.* \
	u_combiner.* u_formatter.* u_tag_delay.*

top-image: top-place
	@$(STAGE) $(TOP_BUILD) 4_image \
	  $(call inputs,$(TOP_BUILD)/4_place.odb flow/save_image.tcl) \
	  -s IMAGE_INPUT=$(TOP_BUILD)/4_place.odb -s IMAGE_OUTPUT=$(TOP_REPORTS)/4_place.png \
	  -s 'IMAGE_GROUPS=$(TOP_IMAGE_GROUPS)' -s QT_QPA_PLATFORM=offscreen -s IMAGE_ROUTING=false \
	  $(call outputs,$(TOP_REPORTS)/4_place.png) \
	  -- $(OPENROAD_RUN) flow/save_image.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include flow/handoff/handoff.mk

top-final-image: top-final
	@$(STAGE) $(TOP_BUILD) 6_image \
	  $(call inputs,$(TOP_BUILD)/6_final.odb flow/save_image.tcl) \
	  -s IMAGE_INPUT=$(TOP_BUILD)/6_final.odb -s IMAGE_OUTPUT=$(TOP_REPORTS)/6_final.png \
	  -s 'IMAGE_GROUPS=$(TOP_IMAGE_GROUPS)' -s QT_QPA_PLATFORM=offscreen -s IMAGE_ROUTING=true \
	  $(call outputs,$(TOP_REPORTS)/6_final.png) \
	  -- $(OPENROAD_RUN) flow/save_image.tcl

# scale the routed pictures for the README and the floorplan
# The lane's highlight fills come out at 40% brightness, so they are lifted
# before the palette is cut to keep the file small.
.PHONY: runs-image
runs-image: top-final-image lane-final-image
	convert $(TOP_REPORTS)/6_final.png -resize 1200x runs/tourmaline_bfe_final.png
	convert $(LANE_REPORTS)/6_final.png -level 0%,70% +dither -posterize 4 -strip PNG8:runs/bfe_lane_final.png

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------

.PHONY: reset-x

# simulate the top from unknown flip-flops through the power-up reset
reset-x:
	tests/reset_x/run.sh

# ---------------------------------------------------------------------------
# Verification and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
SIGNOFF_CORES := 8
SIGNOFF_OUT := build/signoff

.PHONY: bench mutants lane-early top-early ci

# run the self-checking bench on the RTL
bench:
	$(SIGNOFF) run signoff/tourmaline_bfe.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/bench

# draw mutants of the RTL and run the bench against each
mutants:
	$(SIGNOFF) run signoff/tourmaline_bfe.toml --only mutants -j $(SIGNOFF_CORES) \
	  --out $(SIGNOFF_OUT)/mutants

# judge the lane's constraints and taps on its placed database
lane-early: lane-place
	$(SIGNOFF) run signoff/bfe_lane.toml --early $(LANE_BUILD)/4_place.odb -j $(SIGNOFF_CORES)

# judge the top's constraints on its netlist, or on its placed database
# CI places the top and sets TOP_EARLY_STAGE=4_place, which also judges the taps.
TOP_EARLY_STAGE ?= 1_synth
top_early_target_1_synth := top-synth
top_early_target_4_place := top-place
top_early_input_1_synth := 1_synth.v
top_early_input_4_place := 4_place.odb

top-early: $(top_early_target_$(TOP_EARLY_STAGE))
	$(SIGNOFF) run signoff/tourmaline_bfe.toml --early $(TOP_BUILD)/$(top_early_input_$(TOP_EARLY_STAGE)) \
	  -j $(SIGNOFF_CORES)

# Full sign-off
# Builds both levels to GDS and their hand-off views, then runs the sign-off
# command on each level and the project's own checks, with --record, so that
# runs/signoff.csv holds the run's figures. Every check runs even after one
# fails, and the target fails if any did. The own checks measure the routed
# top (6_final with its last SPEF): left at its default, the placed top,
# measure-top read 17 ns of core_clk insertion on a top without clock trees
# in the first run from a clean checkout. Once the lane is routed and its
# views are written, the lane's checks (on 6 cores) run beside the top's
# build, which takes 4 to 8 threads; the two groups share no outputs.
# The top's sign-off run waits for the lane's to end: its check 'levels'
# looks for the lane's own report on the same GDS when it starts, and in C8,
# whose top was built before the lane's run had ended, it found none. After
# four hours it goes ahead, and that check then fails.
SIGNOFF_LANE_DONE := $(SIGNOFF_OUT)/lane_signoff.done
SIGNOFF_LANE_CHECKS := lane-signoff measure-lane scan-shift-lane reset-x
SIGNOFF_TOP_CHECKS := top-signoff measure-top scan-shift-top handoff-check
SIGNOFF_CHECKS := $(SIGNOFF_LANE_CHECKS) $(SIGNOFF_TOP_CHECKS)
SIGNOFF_RECORD ?=
SIGNOFF_LANE_CORES := 6
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt

.PHONY: signoff lane-signoff top-signoff signoff-lane-group signoff-top-group

lane-signoff: lane-handoff
	$(SIGNOFF) run signoff/bfe_lane.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/lane $(SIGNOFF_RECORD)

top-signoff: top-handoff
	$(SIGNOFF) run signoff/tourmaline_bfe.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/top $(SIGNOFF_RECORD)

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED) $(SIGNOFF_LANE_DONE)
	@echo "signoff: started $$(date -u '+%Y-%m-%d %H:%M:%S') UTC at $$(git rev-parse --short HEAD 2>/dev/null)"
	@$(MAKE) --no-print-directory lane-handoff || echo lane-handoff >> $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 signoff-lane-group signoff-top-group
	@echo "signoff: ended $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every check passed"

signoff-lane-group:
	@for check in $(SIGNOFF_LANE_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_CORES=$(SIGNOFF_LANE_CORES) SIGNOFF_RECORD=--record \
	    || echo $$check >> $(SIGNOFF_FAILED); \
	  if [ $$check = lane-signoff ]; then touch $(SIGNOFF_LANE_DONE); fi; \
	done

signoff-top-group:
	@for check in $(SIGNOFF_TOP_CHECKS); do \
	  if [ $$check = top-signoff ]; then \
	    $(MAKE) --no-print-directory top-handoff; \
	    waited=0; while [ ! -f $(SIGNOFF_LANE_DONE) ] && [ $$waited -lt 14400 ]; do \
	      sleep 20; waited=$$((waited + 20)); done; \
	  fi; \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check MEASURE_TOP_STAGE=6_final SIGNOFF_RECORD=--record \
	    || echo $$check >> $(SIGNOFF_FAILED); \
	done

# everything that runs on every landing
# Coverage joined at the RTL freeze. The three groups share no files and run
# side by side; the mutants bound the time.
CI_FUNCTION_CORES := 9
CI_DESIGN_CORES := 3

.PHONY: ci-lane-design ci-top-function ci-flow

ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=line ci-lane-design ci-top-function ci-flow
	@echo "ci: every check passed"

ci-lane-design:
	$(SIGNOFF) run signoff/bfe_lane.toml --only lock,design,coverage -j $(CI_DESIGN_CORES) \
	  --out $(SIGNOFF_OUT)/ci_lane_design

ci-top-function:
	$(SIGNOFF) run signoff/tourmaline_bfe.toml --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_CORES) \
	  --out $(SIGNOFF_OUT)/ci_top_function

# Top placement in CI
# CI places the top on views of the placed lane, with their stamps, logs and
# the top in folders of its own, so that a full build's views of the routed
# lane and its top are left as they are.
CI_BUILD := build/ci
CI_TOP_SETTINGS := TOP_BUILD=$(CI_BUILD)/tourmaline_bfe LANE_ABSTRACT_STAGE=4_place \
	LANE_ABSTRACT_BUILD=$(CI_BUILD)/bfe_lane LANE_VIEWS=$(CI_BUILD)/bfe_lane/views \
	CHECK_SELFTEST=$(CI_BUILD)/check_selftest

# Lane views for the top's early run
# The top's sign-off configuration reads the lane's views from the full build's
# folder. A checkout without them gets CI's views of the placed lane, which have
# the same ports; views of the routed lane are left as they are.
ci-flow:
	$(MAKE) --no-print-directory -j 1 model-check model-check-selftest reset-x lane-place lane-check lane-early \
	  SIGNOFF_CORES=$(CI_DESIGN_CORES)
	$(MAKE) --no-print-directory -j 1 top-check check-selftest $(CI_TOP_SETTINGS)
	@for view in bfe_lane.lef bfe_lane_SS.lib bfe_lane_TT.lib bfe_lane_FF.lib; do \
	  [ -f $(LANE_VIEWS)/$$view ] || { mkdir -p $(LANE_VIEWS); cp -v $(CI_BUILD)/bfe_lane/views/$$view $(LANE_VIEWS)/; }; \
	done
	$(MAKE) --no-print-directory -j 1 top-early $(CI_TOP_SETTINGS) TOP_EARLY_STAGE=4_place \
	  SIGNOFF_CORES=$(CI_DESIGN_CORES)

# Floorplan check self-test
# Each level's placed database, given one unplaced buffer, must fail the
# check on its placement, and given buffers worth 5% of its outline, on its
# utilization.
CHECK_UNPLACED := tests/cases/floorplan/unplaced.tcl
CHECK_OVERFILL := tests/cases/floorplan/overfill.tcl
CHECK_EXPECT := tests/cases/measure/expect_failure.sh
CHECK_SELFTEST ?= build/check_selftest

.PHONY: check-selftest

check-selftest: lane-place top-place
	@status=0; \
	$(CHECK_EXPECT) lane_unplaced 'FAIL every instance placed \(1 unplaced\)' \
	  $(CHECK_SELFTEST)/lane_unplaced.log -- \
	  env CHECK_LEVEL=bfe_lane CHECK_DATABASE=$(LANE_BUILD)/4_place.odb CHECK_EXTRA=$(CHECK_UNPLACED) \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl || status=1; \
	$(CHECK_EXPECT) top_unplaced 'FAIL every instance placed \(1 unplaced\)' \
	  $(CHECK_SELFTEST)/top_unplaced.log -- \
	  env CHECK_LEVEL=tourmaline_bfe CHECK_DATABASE=$(TOP_BUILD)/4_place.odb CHECK_EXTRA=$(CHECK_UNPLACED) \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl || status=1; \
	$(CHECK_EXPECT) lane_overfill 'FAIL utilization [0-9.]+% of [0-9]+ um2 placed \(target 58%\)' \
	  $(CHECK_SELFTEST)/lane_overfill.log -- \
	  env CHECK_LEVEL=bfe_lane CHECK_DATABASE=$(LANE_BUILD)/4_place.odb CHECK_EXTRA=$(CHECK_OVERFILL) \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl || status=1; \
	$(CHECK_EXPECT) top_overfill 'FAIL band utilization [0-9.]+% of [0-9]+ um2 placed \(target 53%\)' \
	  $(CHECK_SELFTEST)/top_overfill.log -- \
	  env CHECK_LEVEL=tourmaline_bfe CHECK_DATABASE=$(TOP_BUILD)/4_place.odb CHECK_EXTRA=$(CHECK_OVERFILL) \
	  $(OPENROAD_RUN) flow/check_floorplan.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "check-selftest: a bad input was not caught"; exit 1; fi; \
	echo "check-selftest: every bad input failed as expected"

# ---------------------------------------------------------------------------
# Later stages and own measurements
# ---------------------------------------------------------------------------

include flow/tourmaline_bfe/route.mk
include flow/measure/measure.mk
include flow/measure/power.mk
include tests/scan_shift/scan_shift.mk
include tb/seeds.mk
include tb/model.mk
