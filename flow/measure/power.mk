# Power in scan shift

POWER_SHIFT_CORNER ?= TT
POWER_SHIFT_ACTIVITY ?= 0.5

# The top is read flat from its final netlist and last SPEF, whatever stage
# the other measurements of the top read.
POWER_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
POWER_TOP_SPEF ?= $(TOP_SPEF)
POWER_ENV = MEASURE_MODE=shift MEASURE_CORNER=$(POWER_SHIFT_CORNER) POWER_SHIFT_ACTIVITY=$(POWER_SHIFT_ACTIVITY)

.PHONY: measure-power-shift measure-power-shift-lane measure-power-shift-top measure-power-shift-selftest

measure-power-shift:
	@$(MAKE) --no-print-directory -k measure-power-shift-lane measure-power-shift-top

measure-power-shift-lane:
	@$(MEASURE_LANE_ENV) $(POWER_ENV) \
	  $(MEASURE_RUN) $(MEASURE_BUILD)/bfe_lane/power_shift_$(POWER_SHIFT_CORNER).log -- \
	  $(OPENROAD_RUN) flow/measure/power_shift.tcl

measure-power-shift-top:
	@$(MEASURE_TOP_ENV) $(POWER_ENV) MEASURE_TOP_NETLIST=$(POWER_TOP_NETLIST) MEASURE_TOP_SPEF=$(POWER_TOP_SPEF) \
	  $(MEASURE_RUN) $(MEASURE_BUILD)/tourmaline_bfe/power_shift_$(POWER_SHIFT_CORNER).log -- \
	  $(STA_RUN) flow/measure/power_shift.tcl

# Self-test
# A missing SPEF and constraints that release scan_en must each fail.
measure-power-shift-selftest:
	@status=0; \
	$(MEASURE_EXPECT) power_missing_spef 'FAIL input .*absent\.spef' $(SELFTEST)/power_missing_spef.log -- \
	  env $(MEASURE_LANE_ENV) $(POWER_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_LANE_SPEF=$(MEASURE_CASES)/absent.spef \
	  $(OPENROAD_RUN) flow/measure/power_shift.tcl || status=1; \
	$(MEASURE_EXPECT) power_scan_en_low 'FAIL scan_en held at 1' $(SELFTEST)/power_scan_en_low.log -- \
	  env $(MEASURE_LANE_ENV) $(POWER_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/shift_scan_en_low.sdc \
	  $(OPENROAD_RUN) flow/measure/power_shift.tcl || status=1; \
	$(MEASURE_EXPECT) power_report_unread 'FAIL power report read' $(SELFTEST)/power_report_unread.log -- \
	  env $(MEASURE_LANE_ENV) $(POWER_ENV) MEASURE_OUT=$(SELFTEST) MEASURE_EXTRA=$(MEASURE_CASES)/power_report_text.tcl \
	  $(OPENROAD_RUN) flow/measure/power_shift.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "measure-power-shift-selftest: a bad input was not caught"; exit 1; fi; \
	echo "measure-power-shift-selftest: every bad input failed as expected"
