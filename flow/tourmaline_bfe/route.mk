# Top clock trees, routing, fill and GDS

.PHONY: top-cts top-groute top-route-pass top-route top-eco top-final

# Lane views and layout
# The top reads the lane through its abstract views and merges the lane's
# own GDS into its stream.
TOP_LANE_VIEWS ?= $(LANE_VIEWS)
TOP_LANE_GDS ?= $(LANE_BUILD)/6_final.gds
TOP_LANE_INPUTS = $(TOP_LANE_VIEWS)/bfe_lane_SS.lib $(TOP_LANE_VIEWS)/bfe_lane_FF.lib

# Global routing
# Layer ranges and the share of their tracks held back. With 0.25 on every
# layer, 1,127 gcells overflowed after five rounds, most on M6 over the
# western SRAMs; with 0.1 on M6 and M7, 39 did. Release 1.2's placement
# overflowed with 0.1 on M6 and M7, above lanes 1 and 2 and over and beside
# the combiner SRAM of beam 1, and the router was still removing it after 67
# rounds (T57). With nothing held back on M6 and M7 it routed without
# overflow, but the detailed router packed M6 over that SRAM and was left
# with 80 violations there after twelve iterations, 29 of them shorts on M6
# (T59, as T55). With 0.15 on M2 to M5 the global routes take more of the
# lower layers and the detailed router was left with 2 (T60).
TOP_GROUTE_ADJUSTMENTS ?= M2-M5 0.15 M6-M7 0.0

# Arguments of the global routes
# TOP_GROUTE_ARGS go to every incremental route of the top (the global-route
# stage's leaf and port edits, the four repair stages, the ECO stages) and to
# the full routes after a router fault or after detours, TOP_GROUTE_FULL_ARGS
# to the global-route stage's first full route. Both are empty: with
# -resistance_aware the repairs held their setup on the new routes (T36: +9.9
# ps at SS after the setup stage, clock skew across the hierarchy 63.3 ps on
# the global routes), but detailed routing then stalled at 71 to 77
# violations, most of them shorts on M6 (T36 with it on every route, T38 on
# the incremental routes only), where the same stages without it routed
# clean. Record "Global routes by wire resistance (T36 to T43)".
TOP_GROUTE_ARGS ?=
TOP_GROUTE_FULL_ARGS ?=

# Clock trees
# The register trees use the lane's LVT buffers. The lanes get a trunk of
# BUFx16f of their own, and the register trees are delayed to the lanes by
# BUFx4 stages.
TOP_CTS_FLAVOUR ?= $(PRIMARY)
TOP_CTS_BUFFERS ?= x4 x8 x12
TOP_CTS_ROOT_BUFFER ?= x12
TOP_CTS_TRUNK_BUFFER ?= x16f
TOP_CTS_DELAY_BUFFER ?= x4
TOP_CTS_GATE_CELL ?= ICGx4_ASAP7_75t_$(TOP_CTS_FLAVOUR)

# Repeater spacing on the run from the clock gate to the axi_clk registers
# At 60 um the run's last segment detoured to 238 um of guides for 82 um in T8.
TOP_CTS_REPEATER_UM ?= 45
TOP_CTS_CLUSTER_SIZE ?= 20
TOP_CTS_CLUSTER_DIAMETER ?= 20

# Register tree
# generic: the tree builder's tree over the whole band, as in release 1.0.
# band: a trunk to one tap in each column, and under each tap branch and leaf
# buffers over that column's registers alone. A leaf drives up to 20
# registers and a branch about 120 through its leaves. The trunk's buffers
# stand in the channels from 17 um above the lane row, each level 4 um above
# the one before, and the lane trunk's 11.5 um above the lane pins. The
# register tree leads the lanes' registers by 12 ps in the tree stage's
# estimate (see the clock budget). In T29 the first ECO stage's detailed
# routing did not converge, after a setup repair on the global routes that
# had ended at -66.8 ps; with that repair in rounds, T42's routed clean.
TOP_CTS_REGISTER_TREE ?= band
band_tree = $(filter band,$(TOP_CTS_REGISTER_TREE))
TOP_CTS_LEAF_SINKS ?= 20
TOP_CTS_BRANCH_SINKS ?= 120
TOP_CTS_LEAF_BUFFER ?= x8
TOP_CTS_BRANCH_BUFFER ?= x12
TOP_CTS_TAP_BUFFER ?= x16f
TOP_CTS_TRUNK_OFFSET_UM ?= 17
TOP_CTS_TRUNK_LEVEL_UM ?= 4
TOP_CTS_LANE_TRUNK_RISE_UM ?= $(if $(band_tree),11.5,3)
TOP_CTS_REGISTER_LEAD_PS ?= $(if $(band_tree),12,0)

# Cells ahead of the axi_clk register tree
# None by default. A BUFx4 there raised the axi_clk group by 31 ps at global
# routing in a trial (T27), and two INVx4 by 30 ps (T28), which would leave
# the latest axi_clk register within about 2 ps of the specification's 420 ps
# once routed (see the clock budget).
TOP_CTS_AXI_STAGE_CELLS ?=

# Latest SRAM write clock in the tree stage's estimate
# Release 1.0 held its axi_clk group under 375 ps there, for the global
# routes and extraction under the specification's 420 ps, and its write
# clocks with it; the default tree keeps that.
TOP_CTS_WRITE_LATEST_PS ?= $(if $(band_tree),,375)

# Port registers
# Sign-off allows 44.4 ps about the group's mean at each corner; the tree
# stage brings each port register within 20 ps of it in the estimate.
TOP_CTS_PORT_WINDOW_PS ?= 20
TOP_CTS_PORT_BUFFER ?= x2
TOP_GROUTE_PORT_WINDOW_PS ?= 25

# Late register leaves after global routing
# The bulk of the register tree's leaves spread over about 50 ps at SS, so a
# leaf 30 ps after the median is an outlier of the routes.
TOP_GROUTE_LATE_LEAF_PS ?= 30
TOP_GROUTE_LATE_LEAF_BUFFER ?= x16f
TOP_HOLD_MARGIN_PS ?= 10
TOP_SHIFT_SDC ?= constraints/tourmaline_bfe.shift.sdc
TOP_CTS_SETTINGS = -s CTS_FLAVOUR=$(TOP_CTS_FLAVOUR) -s 'CTS_BUFFERS=$(TOP_CTS_BUFFERS)' \
	-s CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) -s TRUNK_BUFFER=$(TOP_CTS_TRUNK_BUFFER) \
	-s DELAY_BUFFER=$(TOP_CTS_DELAY_BUFFER) -s CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) \
	-s CTS_CLUSTER_DIAMETER=$(TOP_CTS_CLUSTER_DIAMETER) -s HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) \
	-s CTS_GATE_CELL=$(TOP_CTS_GATE_CELL) -s CTS_REPEATER_UM=$(TOP_CTS_REPEATER_UM) \
	-s CTS_REGISTER_TREE=$(TOP_CTS_REGISTER_TREE) -s 'CTS_AXI_STAGE_CELLS=$(TOP_CTS_AXI_STAGE_CELLS)' -s 'CTS_WRITE_LATEST_PS=$(TOP_CTS_WRITE_LATEST_PS)' -s CTS_PORT_WINDOW_PS=$(TOP_CTS_PORT_WINDOW_PS) \
	-s CTS_PORT_BUFFER=$(TOP_CTS_PORT_BUFFER) -s CTS_LEAF_SINKS=$(TOP_CTS_LEAF_SINKS) \
	-s CTS_BRANCH_SINKS=$(TOP_CTS_BRANCH_SINKS) -s CTS_LEAF_BUFFER=$(TOP_CTS_LEAF_BUFFER) \
	-s CTS_BRANCH_BUFFER=$(TOP_CTS_BRANCH_BUFFER) -s CTS_TAP_BUFFER=$(TOP_CTS_TAP_BUFFER) \
	-s CTS_TRUNK_OFFSET_UM=$(TOP_CTS_TRUNK_OFFSET_UM) -s CTS_TRUNK_LEVEL_UM=$(TOP_CTS_TRUNK_LEVEL_UM) \
	-s CTS_LANE_TRUNK_RISE_UM=$(TOP_CTS_LANE_TRUNK_RISE_UM) -s CTS_REGISTER_LEAD_PS=$(TOP_CTS_REGISTER_LEAD_PS)
TOP_STAGE_SETTINGS = $(call settings,$(KIT_SETTINGS)) $(TOP_SETTINGS) -s LANE_VIEWS=$(TOP_LANE_VIEWS)
TOP_STAGE_INPUTS := flow/common.tcl flow/place_checks.tcl flow/stage_reports.tcl $(TOP_FLOW)/clock_figures.tcl \
	/opt/signoff/sdc.tcl

# Hold at one corner
# axi_clk is generated on the clock gate, and with both corners in a session
# OpenSTA mixes the corners' source latencies, 30 ps late at FF. Hold is
# therefore repaired on the global routes in sessions of one corner each:
# shift at SS and at FF, then the functional mode at FF, crossings included.
# Shift had a margin of 20 ps until T8, which put 2,657 buffers on the chains'
# hops at FF, most of them on hops that met hold without it; at 5 ps the same
# stage added 366 on a trial of the new trees. The ECO after routing repairs
# shift hold again on the extracted wires. $(1) stage, $(2) input, $(3) mode,
# $(4) SDC, $(5) corner, $(6) margin in ps, $(7) repair (hold, or setup: slew
# and setup, at the global-route stage's end), $(8) 1 for a full global route
# at the end (the last stage before detailed routing)
TOP_SHIFT_HOLD_MARGIN_PS ?= 5
TOP_GROUTE_SETUP_MARGIN_PS ?= 10
# The setup repair runs again while it ends short of zero on the routes that
# its own incremental route left, up to this many rounds (hold.tcl).
TOP_GROUTE_SETUP_ROUNDS ?= 3
define top_hold
	@$(STAGE) $(TOP_BUILD) $(1) \
	  $(call inputs,$(2) $(TOP_STAGE_INPUTS) $(TOP_FLOW)/hold.tcl $(4) $(TOP_LANE_VIEWS)/bfe_lane_$(5).lib) \
	  $(TOP_STAGE_SETTINGS) -s FLOW_CORNERS=$(5) -s HOLD_STAGE=$(1) -s HOLD_INPUT=$(2) -s HOLD_MODE=$(3) \
	  -s HOLD_SDC=$(4) -s HOLD_MARGIN_PS=$(6) -s HOLD_REPAIR=$(or $(7),hold) -s HOLD_FULL_ROUTE=$(or $(8),0) \
	  -s HOLD_ROUNDS=$(TOP_GROUTE_SETUP_ROUNDS) \
	  -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' -s 'GROUTE_ARGS=$(TOP_GROUTE_ARGS)' \
	  -s REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) -s REPAIR_CAP_MARGIN=$(TOP_REPAIR_CAP_MARGIN) \
	  $(call outputs,$(TOP_BUILD)/$(1).odb $(TOP_REPORTS)/$(1)_summary.txt $(TOP_REPORTS)/$(1)_hold.txt) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/hold.tcl
endef

top-cts: top-place
	@$(STAGE) $(TOP_BUILD) 5_cts \
	  $(call inputs,$(TOP_BUILD)/4_place.odb $(TOP_STAGE_INPUTS) flow/scan_reorder.tcl $(TOP_FLOW)/cts.tcl \
	    $(TOP_FUNC_SDC) $(TOP_LANE_INPUTS)) \
	  $(TOP_STAGE_SETTINGS) $(TOP_CTS_SETTINGS) -s SDC_FILE=$(TOP_FUNC_SDC) \
	  -s 'SCAN_CHAINS=$(TOP_SCAN_CHAINS)' -s 'SCAN_DOMAINS=$(TOP_SCAN_DOMAINS)' \
	  $(call outputs,$(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/5_cts.sdc $(TOP_REPORTS)/5_scan_chains.txt \
	    $(TOP_REPORTS)/5_cts_summary.txt $(TOP_REPORTS)/5_cts_setup.txt $(TOP_REPORTS)/5_cts_hold.txt \
	    $(TOP_REPORTS)/5_cts_clock_tree.txt) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/cts.tcl

# Global routing and hold
top-groute: top-cts
	@$(STAGE) $(TOP_BUILD) 5_groute \
	  $(call inputs,$(TOP_BUILD)/5_cts.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/groute.tcl $(TOP_FUNC_SDC) \
	    $(TOP_LANE_INPUTS)) \
	  $(TOP_STAGE_SETTINGS) -s SDC_FILE=$(TOP_FUNC_SDC) -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' \
	  -s 'GROUTE_ARGS=$(TOP_GROUTE_ARGS)' -s 'GROUTE_FULL_ARGS=$(TOP_GROUTE_FULL_ARGS)' \
	  -s PORT_WINDOW_PS=$(TOP_GROUTE_PORT_WINDOW_PS) -s PORT_BUFFER=BUF$(TOP_CTS_PORT_BUFFER)_ASAP7_75t_$(TOP_CTS_FLAVOUR) \
	  -s LATE_LEAF_PS=$(TOP_GROUTE_LATE_LEAF_PS) -s LATE_LEAF_BUFFER=BUF$(TOP_GROUTE_LATE_LEAF_BUFFER)_ASAP7_75t_$(TOP_CTS_FLAVOUR) \
	  $(call outputs,$(TOP_BUILD)/5_groute.odb $(TOP_REPORTS)/5_groute_summary.txt \
	    $(TOP_REPORTS)/5_groute_congestion.txt $(TOP_REPORTS)/5_groute_setup.txt \
	    $(TOP_REPORTS)/5_groute_clock_tree.txt) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/groute.tcl
	$(call top_hold,5_setup_SS,$(TOP_BUILD)/5_groute.odb,func,$(TOP_FUNC_SDC),SS,$(TOP_GROUTE_SETUP_MARGIN_PS),setup)
	$(call top_hold,5_hold_shift_SS,$(TOP_BUILD)/5_setup_SS.odb,shift,$(TOP_SHIFT_SDC),SS,$(TOP_SHIFT_HOLD_MARGIN_PS))
	$(call top_hold,5_hold_shift_FF,$(TOP_BUILD)/5_hold_shift_SS.odb,shift,$(TOP_SHIFT_SDC),FF,$(TOP_SHIFT_HOLD_MARGIN_PS))
	$(call top_hold,5_hold_func_FF,$(TOP_BUILD)/5_hold_shift_FF.odb,func,$(TOP_FUNC_SDC),FF,$(TOP_HOLD_MARGIN_PS))

# Detailed routing
# Threads of the route stages and of the ECO stages. Each count is pinned,
# since the router's result depends on it; the ECO stages of release 1.2's
# run C13 ran at 7 beside another run of 8.
TOP_ROUTE_THREADS := 8
TOP_ECO_THREADS := 7
# Detailed routing: the last iteration of each routing pass, counted from 0,
# and the clean-up rounds that route the nets in the remaining violations
# again on new global routes (route_clean.tcl)
TOP_ROUTE_END_ITER ?= 11
TOP_ROUTE_CLEANUPS ?= 2
# Share of the tracks held back on a violation's layer within the margin of
# it while a clean-up round finds its nets new global routes (route_clean.tcl)
TOP_ROUTE_CLEANUP_ADJUSTMENT ?= 0.9
TOP_ROUTE_CLEANUP_MARGIN_UM ?= 2

top-route-pass: top-groute
	@$(STAGE) $(TOP_BUILD) 5_route_pass \
	  $(call inputs,$(TOP_BUILD)/5_hold_func_FF.odb $(TOP_STAGE_INPUTS) $(TOP_FLOW)/route.tcl \
	    $(TOP_LANE_INPUTS)) \
	  $(TOP_STAGE_SETTINGS) -s THREADS=$(TOP_ROUTE_THREADS) -s ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) \
	  $(call outputs,$(TOP_BUILD)/5_route_pass.odb $(TOP_REPORTS)/5_route_pass_summary.txt) \
	  -- $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW)/route.tcl

top-route: top-route-pass
	@$(STAGE) $(TOP_BUILD) 5_route \
	  $(call inputs,$(TOP_BUILD)/5_route_pass.odb $(TOP_REPORTS)/5_route_pass_drc.rpt $(TOP_STAGE_INPUTS) \
	    $(TOP_FLOW)/route_clean.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_FUNC_SDC) $(TOP_LANE_INPUTS) $(RCX_RULES)) \
	  $(TOP_STAGE_SETTINGS) -s THREADS=$(TOP_ROUTE_THREADS) -s SDC_FILE=$(TOP_FUNC_SDC) -s RCX_RULES=$(RCX_RULES) \
	  -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' -s 'GROUTE_ARGS=$(TOP_GROUTE_ARGS)' \
	  -s ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) -s ROUTE_CLEANUPS=$(TOP_ROUTE_CLEANUPS) \
	  -s ROUTE_CLEANUP_ADJUSTMENT=$(TOP_ROUTE_CLEANUP_ADJUSTMENT) -s ROUTE_CLEANUP_MARGIN_UM=$(TOP_ROUTE_CLEANUP_MARGIN_UM) \
	  $(call outputs,$(TOP_BUILD)/5_route.odb $(TOP_BUILD)/5_route.spef $(TOP_REPORTS)/5_route_summary.txt \
	    $(TOP_REPORTS)/5_route_setup.txt $(TOP_REPORTS)/5_route_clock_tree.txt) \
	  -- $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) $(TOP_FLOW)/route_clean.tcl

# Timing ECO on the routed top
# Five stages on the routed database, each against its extracted parasitics
# in a session of one corner (axi_clk is a generated clock, as in the hold
# stages), each routing again only the nets it changed:
# - at SS: slew, then setup;
# - twice at SS: slew and setup again where the extraction shows a miss;
# - at FF: hold, after the setup repairs, so that they cannot undo it;
# - at FF in shift: hold with the shift SDC (symbol_strobe missed by 4.6 ps
#   in T8, where only the functional mode was repaired after routing).
# Nets that an edit makes or changes are timed on placement estimates. These
# read about 15% less capacitance than the extraction (T7), so repair_design
# works to a slew margin of 10%, and the slews it leaves (long routed nets,
# and nets under case analysis, which it skips) get a buffer halfway or a
# larger driver. A margin of 30% made 257 buffers, which crowded the rows
# above the lanes, and the incremental global route then sent 54 of 611
# changed nets on detours over the lane row (T8's first attempt, -1256 ps
# once routed); at 10% a trial at global routing showed 1 of 315. Hold
# endpoints that repair_timing leaves (RSZ-0064) get a delay buffer at the pin.
# $(1) stage, $(2) stage before it, $(3) mode, $(4) SDC, $(5) corner,
# $(6) repairs, $(7) hold margin in ps, $(8) setup margin in ps, $(9) the
# setup slack in ps below which setup is repaired
# The setup repair aims 90 ps high: with 10 ps, T12's first stage read +11.5
# ps on its estimates and -60.7 ps once routed and extracted. With 90 ps the
# resizer stopped at +34.1 ps on T12's routes and the extraction read +35.1
# ps (T13).
TOP_ECO_SETUP_MARGIN_PS ?= 90
TOP_ECO_HOLD_MARGIN_PS ?= 5
# The shift stages give axi_clk one source latency, the midpoint of the
# clock gate's early and late input arrivals plus the gate's late delay
# (eco.tcl), while sign-off times the gate's path itself: at FF in C7 the
# flow set 161.5 ps where sign-off's late arrival at the gate's output was
# 172.8 ps, so hold into the axi_clk registers read up to 11.3 ps better in
# the flow. C7's shift stage met +3.7 ps and sign-off read -0.4 ps at
# scan_in[32] to u_axil_slave.map_shadow[18]_reg/SI. The shift stage
# repairs to 15 ps: 11.3 ps, and the 1.5 ps that its routes took from the
# estimate in C7, with some to spare.
TOP_ECO_SHIFT_HOLD_MARGIN_PS ?= 15
TOP_ECO_SLEW_MARGIN ?= 10
TOP_ECO_CAP_MARGIN ?= 20
TOP_ECO_SPLIT_UM ?= 40
TOP_ECO_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_$(PRIMARY)
TOP_ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
# Wires on setup paths that the repair leaves below zero: a buffer halfway
# on each net of such a path whose load lies over 120 um from its driver
# (eco_split_setup_wires in eco_edits.tcl). The SLVT buffer matches the
# repeaters that the placement's repair puts on the top's long nets.
TOP_ECO_SETUP_SPLIT_UM ?= 120
TOP_ECO_SETUP_BUFFER ?= BUFx12f_ASAP7_75t_SL

# Slew at the lanes' input pins
# The lane views give their inputs no slew limit, and T7 delivered up to
# 883 ps at SS to lane scan inputs (41 pins over 100 ps), which the views hide
# and which cost 70 ps inside lane 7 in flat timing. The lane was signed off
# behind a BUFx2 at each input; the top holds the lanes' inputs to 100 ps.
TOP_ECO_PARTITION_PINS ?= u_lane*/*
TOP_ECO_PARTITION_SLEW_PS ?= $(LANE_INPUT_SLEW_LIMIT_PS)

# Touch-up stages at SS, before the hold stages
# The ECO times the nets it changes on placement estimates, and its routes
# change the coupling of their neighbours: in T18 the first stage read -1.4 ps
# before repair, +7.5 ps on its estimates and -22.1 ps extracted (in a trial
# without the full global route), and a net that the first stage made read
# 232 ps of slew at its load until a later stage routed a net beside it
# (344.8 ps). Two stages at SS therefore repair slew and setup once more on
# the extraction of the stage before, each only where that extraction shows
# a miss, and to a smaller margin than the first stage's so that they change
# few nets. The second does nothing when the first leaves no miss. Hold comes
# last: in T18 the two hold stages moved setup at SS by 0.6 ps and left the
# slews as they were, while a setup repair can speed up a hold path.
TOP_ECO_TOUCH_MARGIN_PS ?= 40
TOP_ECO_LAST := 5_eco_shift_FF

# Full global route after detours
# Above this share of changed nets routed with a detour of over 40 um
# (eco.tcl), the stage routes every net again globally.
TOP_ECO_DETOUR_PERCENT ?= 5

# Global routing of the changed nets
# The incremental route runs with the route stage's adjustments. With those
# it had sent 102 of 520 changed nets on detours of 40 to 220 um in T8 (to the
# die's south edge and back), and even without adjustments it detoured 60 of
# 367 in T11; in T18 it detoured 1 of 743.
TOP_ECO_GROUTE_ADJUSTMENTS ?= $(TOP_GROUTE_ADJUSTMENTS)

define top_eco
	@$(STAGE) $(TOP_BUILD) $(1) \
	  $(call inputs,$(TOP_BUILD)/$(2).odb $(TOP_BUILD)/$(2).spef $(TOP_STAGE_INPUTS) $(TOP_FLOW)/eco.tcl \
	    $(TOP_FLOW)/eco_edits.tcl $(TOP_FLOW)/route_layers.tcl $(TOP_FLOW)/eco_run.sh $(4) $(TOP_LANE_VIEWS)/bfe_lane_$(5).lib $(RCX_RULES)) \
	  $(TOP_STAGE_SETTINGS) -s THREADS=$(TOP_ECO_THREADS) -s FLOW_CORNERS=$(5) -s ECO_STAGE=$(1) \
	  -s ECO_INPUT=$(TOP_BUILD)/$(2).odb -s ECO_SPEF=$(TOP_BUILD)/$(2).spef -s ECO_MODE=$(3) -s ECO_SDC=$(4) \
	  -s 'ECO_REPAIRS=$(6)' -s ECO_SETUP_MARGIN_PS=$(8) -s ECO_SETUP_TRIGGER_PS=$(9) -s ECO_HOLD_MARGIN_PS=$(7) \
	  -s ECO_DETOUR_PERCENT=$(TOP_ECO_DETOUR_PERCENT) \
	  -s ROUTE_CLEANUP_ADJUSTMENT=$(TOP_ROUTE_CLEANUP_ADJUSTMENT) -s ROUTE_CLEANUP_MARGIN_UM=$(TOP_ROUTE_CLEANUP_MARGIN_UM) \
	  -s ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) -s ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
	  -s ECO_SPLIT_UM=$(TOP_ECO_SPLIT_UM) -s ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) \
	  -s ECO_HOLD_BUFFER=$(TOP_ECO_HOLD_BUFFER) \
	  -s ECO_SETUP_SPLIT_UM=$(TOP_ECO_SETUP_SPLIT_UM) -s ECO_SETUP_BUFFER=$(TOP_ECO_SETUP_BUFFER) \
	  -s 'ECO_PARTITION_PINS=$(TOP_ECO_PARTITION_PINS)' -s ECO_PARTITION_SLEW_PS=$(TOP_ECO_PARTITION_SLEW_PS) \
	  -s 'GROUTE_ADJUSTMENTS=$(TOP_ECO_GROUTE_ADJUSTMENTS)' -s 'GROUTE_ARGS=$(TOP_GROUTE_ARGS)' -s RCX_RULES=$(RCX_RULES) \
	  $(call outputs,$(TOP_BUILD)/$(1).odb $(TOP_BUILD)/$(1).spef $(TOP_REPORTS)/$(1)_summary.txt \
	    $(TOP_REPORTS)/$(1)_setup.txt $(TOP_REPORTS)/$(1)_hold.txt) \
	  -- $(TOP_FLOW)/eco_run.sh $(OPENROAD) -exit -no_init -no_splash -threads $(TOP_ECO_THREADS) $(TOP_FLOW)/eco.tcl
endef

top-eco: top-route
	$(call top_eco,5_eco_setup_SS,5_route,func,$(TOP_FUNC_SDC),SS,design setup,$(TOP_ECO_HOLD_MARGIN_PS),$(TOP_ECO_SETUP_MARGIN_PS),$(TOP_ECO_SETUP_MARGIN_PS))
	$(call top_eco,5_eco_touch1_SS,5_eco_setup_SS,func,$(TOP_FUNC_SDC),SS,design setup,$(TOP_ECO_HOLD_MARGIN_PS),$(TOP_ECO_TOUCH_MARGIN_PS),0)
	$(call top_eco,5_eco_touch2_SS,5_eco_touch1_SS,func,$(TOP_FUNC_SDC),SS,design setup,$(TOP_ECO_HOLD_MARGIN_PS),$(TOP_ECO_TOUCH_MARGIN_PS),0)
	$(call top_eco,5_eco_hold_FF,5_eco_touch2_SS,func,$(TOP_FUNC_SDC),FF,hold,$(TOP_ECO_HOLD_MARGIN_PS),0,0)
	$(call top_eco,5_eco_shift_FF,5_eco_hold_FF,shift,$(TOP_SHIFT_SDC),FF,hold,$(TOP_ECO_SHIFT_HOLD_MARGIN_PS),0,0)

# Fill and GDS
# The lane's GDS is merged into its cell. The kit's SRAMs have no layout, so
# their cells stay empty in the stream. KLayout reads LEF paths from the
# DEF's folder, so every LEF is given whole.
TOP_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(abspath $(TOP_LANE_VIEWS)/bfe_lane.lef)

top-final: top-eco
	@$(STAGE) $(TOP_BUILD) 6_final \
	  $(call inputs,$(TOP_BUILD)/$(TOP_ECO_LAST).odb flow/common.tcl flow/place_checks.tcl $(TOP_FLOW)/final.tcl) \
	  $(call settings,$(KIT_SETTINGS) FILL_CELLS) $(TOP_SETTINGS) -s FINAL_INPUT=$(TOP_BUILD)/$(TOP_ECO_LAST).odb \
	  $(call outputs,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v) \
	  -- $(OPENROAD_RUN) $(TOP_FLOW)/final.tcl
	@$(STAGE) $(TOP_BUILD) 6_gds \
	  $(call inputs,$(TOP_BUILD)/6_final.def flow/stream_gds.py $(KLAYOUT_TECH) $(TOP_GDS_LEFS) $(CELL_GDS) \
	    $(TOP_LANE_GDS)) \
	  $(call outputs,$(TOP_BUILD)/6_final.gds) \
	  -- $(KLAYOUT) -zz -rd design_name=tourmaline_bfe -rd tech_file=$(KLAYOUT_TECH) \
	    -rd 'lef_files=$(TOP_GDS_LEFS)' -rd def_file=$(TOP_BUILD)/6_final.def \
	    -rd 'gds_files=$(CELL_GDS)' -rd block_gds_files=$(abspath $(TOP_LANE_GDS)) -rd 'empty_cells=fake*' \
	    -rd out_file=$(TOP_BUILD)/6_final.gds -r flow/stream_gds.py
