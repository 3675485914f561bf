# Own measurements on the routed databases

MEASURE_BUILD ?= build/measure
MEASURE_RUN := flow/measure/run.sh
MEASURE_STA ?= sta
STA_RUN = $(MEASURE_STA) -no_init -no_splash -threads $(THREADS) -exit
TOP_SHIFT_SDC ?= constraints/tourmaline_bfe.shift.sdc

# Lane inputs
MEASURE_LANE_DIR ?= $(LANE_BUILD)
MEASURE_LANE_DB ?= $(MEASURE_LANE_DIR)/6_final.odb
MEASURE_LANE_NETLIST ?= $(MEASURE_LANE_DIR)/6_final.v
MEASURE_LANE_SPEF ?= $(MEASURE_LANE_DIR)/5_eco_shift.spef

# Top inputs
# Until the top is routed, its netlist is written from the stage's database
# and its wires are estimated, from the placement up to the clock tree stage
# and from the global routes after it. Set MEASURE_TOP_STAGE to a routed
# stage to measure the routed netlist and its extracted SPEF instead.
MEASURE_TOP_STAGE ?= 4_place
MEASURE_TOP_DB ?= $(TOP_BUILD)/$(MEASURE_TOP_STAGE).odb
MEASURE_TOP_PLACED := 4_place 5_cts
MEASURE_TOP_ROUTED_GLOBALLY := 5_groute 5_setup_SS 5_hold_shift_SS 5_hold_shift_FF 5_hold_func_FF
MEASURE_TOP_WIRES := $(if $(filter $(MEASURE_TOP_STAGE),$(MEASURE_TOP_PLACED)),placement,$(if \
	$(filter $(MEASURE_TOP_STAGE),$(MEASURE_TOP_ROUTED_GLOBALLY)),global_routing,extracted))
ifneq ($(MEASURE_TOP_WIRES),extracted)
MEASURE_TOP_NETLIST ?= $(MEASURE_BUILD)/tourmaline_bfe/$(MEASURE_TOP_STAGE).v
MEASURE_TOP_SPEF ?= $(MEASURE_BUILD)/tourmaline_bfe/$(MEASURE_TOP_STAGE)_SS.spef
else
MEASURE_TOP_NETLIST ?= $(TOP_BUILD)/$(MEASURE_TOP_STAGE).v
MEASURE_TOP_SPEF ?= $(TOP_SPEF)
endif

# Files read after the constraints, for trials and the self-test
MEASURE_EXTRA ?=

# Session environments
MEASURE_ENV = SS_LIBS='$(SS_LIBS)' TT_LIBS='$(TT_LIBS)' FF_LIBS='$(FF_LIBS)' MEASURE_EXTRA='$(MEASURE_EXTRA)' \
	MEASURE_LANE_DB=$(MEASURE_LANE_DB) MEASURE_LANE_NETLIST=$(MEASURE_LANE_NETLIST) \
	MEASURE_LANE_SPEF=$(MEASURE_LANE_SPEF) MEASURE_TOP_DB=$(MEASURE_TOP_DB) \
	MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF)
MEASURE_LANE_ENV = $(MEASURE_ENV) MEASURE_LEVEL=bfe_lane MEASURE_MACRO_LIBS= \
	MEASURE_OUT=$(MEASURE_BUILD)/bfe_lane \
	MEASURE_FUNC_SDC=$(LANE_FUNC_SDC) MEASURE_SHIFT_SDC=$(LANE_SHIFT_SDC)
MEASURE_TOP_ENV = $(MEASURE_ENV) MEASURE_LEVEL=tourmaline_bfe MEASURE_MACRO_LIBS='$(SRAM_LIBS)' \
	MEASURE_OUT=$(MEASURE_BUILD)/tourmaline_bfe \
	MEASURE_FUNC_SDC=$(TOP_FUNC_SDC) MEASURE_SHIFT_SDC=$(TOP_SHIFT_SDC)

.PHONY: measure-lane measure-lane-clock measure-lane-gray measure-lane-utilization
.PHONY: measure-top measure-top-inputs measure-top-clock measure-top-flat measure-top-utilization
.PHONY: measure-selftest

# Lane partition
measure-lane:
	@$(MAKE) --no-print-directory -k measure-lane-clock measure-lane-gray measure-lane-utilization

# measure every clock in each mode at SS, TT and FF
measure-lane-clock:
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	  $(MEASURE_LANE_ENV) MEASURE_MODE=$$mode MEASURE_CORNER=$$corner \
	    $(MEASURE_RUN) $(MEASURE_BUILD)/bfe_lane/clock_tree_$${mode}_$$corner.log -- \
	    $(OPENROAD_RUN) flow/measure/clock_tree.tcl || status=1; \
	done; done; \
	exit $$status

# measure the Gray pointer buses at both corners
measure-lane-gray:
	@status=0; \
	for corner in SS FF; do \
	  $(MEASURE_LANE_ENV) MEASURE_MODE=func MEASURE_CORNER=$$corner \
	    $(MEASURE_RUN) $(MEASURE_BUILD)/bfe_lane/gray_skew_$$corner.log -- \
	    $(OPENROAD_RUN) flow/measure/gray_skew.tcl || status=1; \
	done; \
	exit $$status

# judge the utilization on the measured database and report the placed figure
measure-lane-utilization:
	@status=0; \
	$(MEASURE_LANE_ENV) MEASURE_LANE_DB=$(MEASURE_LANE_DIR)/4_place.odb MEASURE_UTILIZATION=reported \
	  $(MEASURE_RUN) $(MEASURE_BUILD)/bfe_lane/utilization_placed.log -- \
	  $(OPENROAD_RUN) flow/measure/utilization.tcl || status=1; \
	$(MEASURE_LANE_ENV) MEASURE_UTILIZATION=judged $(MEASURE_RUN) $(MEASURE_BUILD)/bfe_lane/utilization.log -- \
	  $(OPENROAD_RUN) flow/measure/utilization.tcl || status=1; \
	exit $$status

# Top level, flat with its lanes
measure-top:
	@$(MAKE) --no-print-directory measure-top-inputs
	@$(MAKE) --no-print-directory -k measure-top-clock measure-top-flat measure-top-utilization

# write the top's netlist and estimated parasitics before detailed routing
measure-top-inputs:
ifneq ($(MEASURE_TOP_WIRES),extracted)
	@$(STAGE) $(MEASURE_BUILD)/tourmaline_bfe top_inputs \
	  $(call inputs,$(MEASURE_TOP_DB) flow/common.tcl flow/measure/top_inputs.tcl) \
	  $(call settings,$(KIT_SETTINGS)) -s 'MACRO_LIBS=$(SRAM_LIBS)' \
	  -s MEASURE_TOP_DB=$(MEASURE_TOP_DB) -s MEASURE_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	  -s MEASURE_TOP_SPEF=$(MEASURE_TOP_SPEF) -s MEASURE_TOP_WIRES=$(MEASURE_TOP_WIRES) \
	  -s 'GROUTE_ADJUSTMENTS=$(TOP_GROUTE_ADJUSTMENTS)' \
	  $(call outputs,$(MEASURE_TOP_NETLIST) $(MEASURE_TOP_SPEF)) \
	  -- $(OPENROAD_RUN) flow/measure/top_inputs.tcl
else
	@echo "measure: top $(MEASURE_TOP_STAGE) from $(MEASURE_TOP_NETLIST) and $(MEASURE_TOP_SPEF)"
endif

# measure every clock across the hierarchy in each mode at SS, TT and FF
measure-top-clock: measure-top-inputs
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	  $(MEASURE_TOP_ENV) MEASURE_MODE=$$mode MEASURE_CORNER=$$corner \
	    $(MEASURE_RUN) $(MEASURE_BUILD)/tourmaline_bfe/clock_tree_$${mode}_$$corner.log -- \
	    $(STA_RUN) flow/measure/clock_tree.tcl || status=1; \
	done; done; \
	exit $$status

# time the whole design flat in each mode and corner
measure-top-flat: measure-top-inputs
	@status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  $(MEASURE_TOP_ENV) MEASURE_MODE=$$mode MEASURE_CORNER=$$corner \
	    $(MEASURE_RUN) $(MEASURE_BUILD)/tourmaline_bfe/flat_timing_$${mode}_$$corner.log -- \
	    $(STA_RUN) flow/measure/flat_timing.tcl || status=1; \
	done; done; \
	exit $$status

measure-top-utilization:
	@status=0; \
	$(MEASURE_TOP_ENV) MEASURE_TOP_DB=$(TOP_BUILD)/4_place.odb MEASURE_UTILIZATION=reported \
	  $(MEASURE_RUN) $(MEASURE_BUILD)/tourmaline_bfe/utilization_placed.log -- \
	  $(OPENROAD_RUN) flow/measure/utilization.tcl || status=1; \
	$(MEASURE_TOP_ENV) MEASURE_UTILIZATION=judged $(MEASURE_RUN) $(MEASURE_BUILD)/tourmaline_bfe/utilization.log -- \
	  $(OPENROAD_RUN) flow/measure/utilization.tcl || status=1; \
	exit $$status

# Self-test
# Each script runs once on a bad input and must fail with the expected line.
MEASURE_CASES := tests/cases/measure
MEASURE_EXPECT := $(MEASURE_CASES)/expect_failure.sh
SELFTEST := $(MEASURE_BUILD)/selftest

measure-selftest: measure-top-inputs
	@status=0; \
	$(MEASURE_EXPECT) missing_spef 'FAIL input .*absent\.spef' $(SELFTEST)/missing_spef.log -- \
	  env $(MEASURE_LANE_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_LANE_SPEF=$(MEASURE_CASES)/absent.spef \
	  MEASURE_MODE=func MEASURE_CORNER=SS \
	  $(OPENROAD_RUN) flow/measure/clock_tree.tcl || status=1; \
	$(MEASURE_EXPECT) late_rx_clock 'FAIL rx_clk insertion ([4-9][0-9]{2}|[0-9]{4,})\.' $(SELFTEST)/late_rx_clock.log -- \
	  env $(MEASURE_LANE_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/late_rx_clock.sdc \
	  MEASURE_MODE=func MEASURE_CORNER=SS \
	  $(OPENROAD_RUN) flow/measure/clock_tree.tcl || status=1; \
	$(MEASURE_EXPECT) clock_slew_limit 'FAIL clock-tree slew' $(SELFTEST)/clock_slew_limit.log -- \
	  env $(MEASURE_LANE_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/clock_slew_limit.sdc \
	  MEASURE_MODE=shift MEASURE_CORNER=FF \
	  $(OPENROAD_RUN) flow/measure/clock_tree.tcl || status=1; \
	$(MEASURE_EXPECT) slow_gray_bit 'FAIL .*write_gray_sync bit-to-bit skew' $(SELFTEST)/slow_gray_bit.log -- \
	  env $(MEASURE_LANE_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/slow_gray_bit.tcl \
	  MEASURE_MODE=func MEASURE_CORNER=SS \
	  $(OPENROAD_RUN) flow/measure/gray_skew.tcl || status=1; \
	$(MEASURE_EXPECT) all_slvt 'FAIL bfe_lane SLVT share (9[0-9]|100)\.' $(SELFTEST)/all_slvt.log -- \
	  env $(MEASURE_LANE_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/all_slvt.tcl \
	  MEASURE_UTILIZATION=reported $(OPENROAD_RUN) flow/measure/utilization.tcl || status=1; \
	$(MEASURE_EXPECT) band_overfill 'FAIL tourmaline_bfe utilization [0-9.]+% \(target 53%' $(SELFTEST)/band_overfill.log -- \
	  env $(MEASURE_TOP_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=tests/cases/floorplan/overfill.tcl \
	  MEASURE_UTILIZATION=judged $(OPENROAD_RUN) flow/measure/utilization.tcl || status=1; \
	$(MEASURE_EXPECT) scan_uncertainty 'FAIL setup WNS -[0-9]{5,}' $(SELFTEST)/scan_uncertainty.log -- \
	  env $(MEASURE_TOP_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/scan_uncertainty.sdc \
	  MEASURE_MODE=shift MEASURE_CORNER=SS \
	  $(STA_RUN) flow/measure/flat_timing.tcl || status=1; \
	$(MEASURE_EXPECT) scan_en_free 'FAIL scan inputs reach 0 SI pins with SE at 0' $(SELFTEST)/scan_en_free.log -- \
	  env $(MEASURE_TOP_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/scan_en_free.sdc \
	  MEASURE_MODE=func MEASURE_CORNER=SS \
	  $(STA_RUN) flow/measure/flat_timing.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "measure-selftest: a bad input was not caught"; exit 1; fi; \
	echo "measure-selftest: every bad input failed as expected"
