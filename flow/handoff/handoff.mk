# Hand-off views

# Views of each level for chip integration
# The kit's extraction rules hold one RC corner, so the SS, TT and FF SPEF
# files of a level are copies of one extraction. The SDC files are written
# from the routed layout with every port budget resolved, and read nothing
# outside the hand-off folder.
HANDOFF := build/handoff
TOP_VIEWS := $(TOP_BUILD)/views
TOP_SPEF ?= $(TOP_BUILD)/$(TOP_ECO_LAST).spef
TOP_SHIFT_SDC ?= constraints/tourmaline_bfe.shift.sdc
HANDOFF_FLOW := flow/handoff
LANE_FINAL_SPEF := $(LANE_BUILD)/5_eco_shift.spef

# Stand-alone SDC of one mode and corner
# The project's SDC is read with the built tree and the extracted parasitics,
# as sign-off reads it, and written back by OpenSTA, whose budgets are then
# numbers against the reference registers that the tree gave at that corner.
# The session also keeps the project SDC's timing figures and lists the clock
# that each port is timed against.
# $(1) build, $(2) design, $(3) database, $(4) SPEF, $(5) mode, $(6) SDC,
# $(7) corner, $(8) macro libraries at the corner
define handoff_sdc
	@$(STAGE) $(1) handoff_sdc_$(5)_$(7) \
	  $(call inputs,$(3) $(4) $(6) /opt/signoff/sdc.tcl $(HANDOFF_FLOW)/common.tcl $(HANDOFF_FLOW)/write_sdc.tcl \
	    $($(7)_LIBS) $(8)) \
	  -s THREADS=$(THREADS) -s DESIGN_TOP=$(2) -s HANDOFF_MODE=$(5) -s HANDOFF_CORNER=$(7) -s HANDOFF_DB=$(3) \
	  -s HANDOFF_SPEF=$(4) -s HANDOFF_SDC=$(6) -s 'HANDOFF_LIBS=$($(7)_LIBS) $(8)' -s HANDOFF_OUT=$(1)/handoff \
	  $(call outputs,$(addprefix $(1)/handoff/$(2)_$(7).$(5),.sdc .ports .figures)) \
	  -- $(OPENROAD_RUN) $(HANDOFF_FLOW)/write_sdc.tcl
endef

# Check of a stand-alone SDC
# In a fresh session on the same database, the written SDC must give the
# project SDC's setup and hold WNS within 0.1 ps and the same counts of timed
# endpoints, and it may hold nothing but SDC commands.
# $(1) build, $(2) design, $(3) database, $(4) SPEF, $(5) mode, $(6) corner,
# $(7) macro libraries at the corner
define handoff_sdc_check
	@$(STAGE) $(1) handoff_check_$(5)_$(6) \
	  $(call inputs,$(3) $(4) $(addprefix $(1)/handoff/$(2)_$(6).$(5),.sdc .figures) \
	    $(HANDOFF_FLOW)/common.tcl $(HANDOFF_FLOW)/check_sdc.tcl $($(6)_LIBS) $(7)) \
	  -s THREADS=$(THREADS) -s HANDOFF_DB=$(3) -s HANDOFF_SPEF=$(4) -s 'HANDOFF_LIBS=$($(6)_LIBS) $(7)' \
	  -s CHECK_CORNER=$(6) -s CHECK_SDC=$(1)/handoff/$(2)_$(6).$(5).sdc \
	  -s CHECK_REFERENCE=$(1)/handoff/$(2)_$(6).$(5).figures -s CHECK_FIGURES=$(1)/handoff/$(2)_$(6).$(5).checked \
	  $(call outputs,$(1)/handoff/$(2)_$(6).$(5).checked) \
	  -- $(OPENROAD_RUN) $(HANDOFF_FLOW)/check_sdc.tcl
endef

# Both modes of a level at SS, TT and FF
# $(1) build, $(2) design, $(3) database, $(4) SPEF, $(5) functional SDC,
# $(6) shift SDC, $(7) macro libraries with CORNER in their names
HANDOFF_CORNERS := SS TT FF
define handoff_constraints
	$(foreach corner,$(HANDOFF_CORNERS),
	$(call handoff_sdc,$(1),$(2),$(3),$(4),func,$(5),$(corner),$(subst CORNER,$(corner),$(7)))
	$(call handoff_sdc,$(1),$(2),$(3),$(4),shift,$(6),$(corner),$(subst CORNER,$(corner),$(7)))
	$(call handoff_sdc_check,$(1),$(2),$(3),$(4),func,$(corner),$(subst CORNER,$(corner),$(7)))
	$(call handoff_sdc_check,$(1),$(2),$(3),$(4),shift,$(corner),$(subst CORNER,$(corner),$(7))))
endef

# Gather the views of a level
# The pin list takes each pin's clock from the SS sessions' port lists.
# $(1) design, $(2) build, $(3) views, $(4) SPEF
define handoff_views
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(3)/$(1).lef $(3)/$(1)_SS.lib $(3)/$(1)_TT.lib $(3)/$(1)_FF.lib $(HANDOFF)/$(1)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(4) $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	  cp $(2)/handoff/$(1)_$$corner.func.sdc $(2)/handoff/$(1)_$$corner.shift.sdc $(HANDOFF)/$(1)/; \
	done
	tclsh $(HANDOFF_FLOW)/pin_clocks.tcl $(3)/$(1).pins $(2)/handoff/$(1)_SS.func.ports \
	  $(2)/handoff/$(1)_SS.shift.ports $(HANDOFF)/$(1)/$(1).pins
	cd $(HANDOFF)/$(1) && sha256sum * > MANIFEST.sha256
	@echo "handoff: $(1) views in $(HANDOFF)/$(1)"
endef

.PHONY: lane-handoff top-abstract top-handoff handoff

lane-handoff: lane-abstract
	$(call handoff_constraints,$(LANE_BUILD),bfe_lane,$(LANE_BUILD)/6_final.odb,$(LANE_FINAL_SPEF),$(LANE_FUNC_SDC),$(LANE_SHIFT_SDC),)
	$(call handoff_views,bfe_lane,$(LANE_BUILD),$(LANE_VIEWS),$(LANE_FINAL_SPEF))

top-abstract: top-final
	$(call abstract_views,$(TOP_BUILD),tourmaline_bfe,$(TOP_BUILD)/6_final.odb,$(TOP_SPEF),$(TOP_FUNC_SDC),$(TOP_VIEWS),$(SRAM_LIBS) $(LANE_VIEWS)/bfe_lane_CORNER.lib,M1 M2 M3 M4 M5 M6 M7)

top-handoff: top-abstract
	$(call handoff_constraints,$(TOP_BUILD),tourmaline_bfe,$(TOP_BUILD)/6_final.odb,$(TOP_SPEF),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC),$(SRAM_LIBS) $(TOP_LANE_VIEWS)/bfe_lane_CORNER.lib)
	$(call handoff_views,tourmaline_bfe,$(TOP_BUILD),$(TOP_VIEWS),$(TOP_SPEF))

handoff: lane-handoff top-handoff

# Read-back of the hand-off views
# Fresh sessions at SS and FF read only the hand-off folder and the kit: the
# chip wrapper links the top's LEF and Liberty beside the lanes', needs every
# timed pin of the top to have its arcs, and times its registers through them
# to finite slacks, and each level's netlist is timed with its SPEF and
# stand-alone SDC in both modes, which must give the figures that the routed
# database gave. An endpoint that no check times counts as
# unconstrained unless a constant holds it, and none may remain. In shift,
# the registers behind clock gates held open by scan_en are counted apart,
# because OpenSTA passes no rising edge through such a gate, and sign-off
# times them itself.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CHECK_BUILD := build/handoff_check
HANDOFF_UNCONSTRAINED ?= 0
READBACK_RUN := flow/measure/run.sh
READBACK_ENV = THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SRAM_LEFS='$(SRAM_LEFS)' \
	SS_LIBS='$(SS_LIBS)' FF_LIBS='$(FF_LIBS)' SRAM_LIBS='$(SRAM_LIBS)' READBACK_DIR=$(HANDOFF) \
	READBACK_WRAPPER=$(HANDOFF_CASES)/chip_wrapper.v READBACK_WRAPPER_SDC=$(HANDOFF_CASES)/chip_wrapper.sdc \
	READBACK_UNCONSTRAINED=$(HANDOFF_UNCONSTRAINED)

.PHONY: handoff-check handoff-selftest

handoff-check:
	@status=0; \
	for corner in SS FF; do \
	  $(READBACK_ENV) READBACK_VIEW=wrapper READBACK_CORNER=$$corner \
	    $(READBACK_RUN) $(HANDOFF_CHECK_BUILD)/wrapper_$$corner.log -- \
	    $(OPENROAD_RUN) $(HANDOFF_FLOW)/readback.tcl || status=1; \
	  for level in bfe_lane tourmaline_bfe; do for mode in func shift; do \
	    case $$level in bfe_lane) build=$(LANE_BUILD);; tourmaline_bfe) build=$(TOP_BUILD);; esac; \
	    $(READBACK_ENV) READBACK_VIEW=$$level READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	      READBACK_FIGURES=$$build/handoff/$${level}_$$corner.$$mode.figures \
	      $(READBACK_RUN) $(HANDOFF_CHECK_BUILD)/$${level}_$${mode}_$$corner.log -- \
	      $(OPENROAD_RUN) $(HANDOFF_FLOW)/readback.tcl || status=1; \
	  done; done; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAILED, see $(HANDOFF_CHECK_BUILD)"; exit 1; fi; \
	echo "handoff-check: every view read back and timed"

# Self-test
# Each check runs once on a bad input and must fail with the expected line:
# an SDC that still sources a file, a written SDC without the status outputs'
# budgets, and a top Liberty view without symbol_strobe.
HANDOFF_SELFTEST := build/handoff_selftest
HANDOFF_EXPECT := tests/cases/measure/expect_failure.sh
HANDOFF_LANE_SDC_CHECK = THREADS=$(THREADS) HANDOFF_DB=$(LANE_BUILD)/6_final.odb HANDOFF_SPEF=$(LANE_FINAL_SPEF) \
	HANDOFF_LIBS='$(SS_LIBS)' CHECK_CORNER=SS CHECK_REFERENCE=$(LANE_BUILD)/handoff/bfe_lane_SS.func.figures

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	@status=0; \
	$(HANDOFF_LANE_SDC_CHECK) CHECK_SDC=$(HANDOFF_CASES)/sourced.sdc CHECK_FIGURES=$(HANDOFF_SELFTEST)/sourced_sdc.checked \
	  $(HANDOFF_EXPECT) sourced_sdc 'FAIL .*sources no file' $(HANDOFF_SELFTEST)/sourced_sdc.log -- \
	  $(OPENROAD_RUN) $(HANDOFF_FLOW)/check_sdc.tcl || status=1; \
	sed -f $(HANDOFF_CASES)/drop_budget.sed $(LANE_BUILD)/handoff/bfe_lane_SS.func.sdc \
	  > $(HANDOFF_SELFTEST)/bfe_lane_SS.func.sdc || status=1; \
	$(HANDOFF_LANE_SDC_CHECK) CHECK_SDC=$(HANDOFF_SELFTEST)/bfe_lane_SS.func.sdc \
	  CHECK_FIGURES=$(HANDOFF_SELFTEST)/dropped_budget.checked \
	  $(HANDOFF_EXPECT) dropped_budget 'FAIL (setup|hold)_endpoints' $(HANDOFF_SELFTEST)/dropped_budget.log -- \
	  $(OPENROAD_RUN) $(HANDOFF_FLOW)/check_sdc.tcl || status=1; \
	tclsh $(HANDOFF_CASES)/remove_pin.tcl $(HANDOFF)/tourmaline_bfe/tourmaline_bfe_SS.lib symbol_strobe \
	  $(HANDOFF_SELFTEST)/tourmaline_bfe_SS.lib || status=1; \
	$(READBACK_ENV) READBACK_VIEW=wrapper READBACK_CORNER=SS READBACK_TOP_LIB=$(HANDOFF_SELFTEST)/tourmaline_bfe_SS.lib \
	  $(HANDOFF_EXPECT) missing_pin 'FAIL tourmaline_bfe has the same [0-9]+ pins in LEF and Liberty \(1 only in LEF' \
	  $(HANDOFF_SELFTEST)/missing_pin.log -- $(OPENROAD_RUN) $(HANDOFF_FLOW)/readback.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff-selftest: a bad input was not caught"; exit 1; fi; \
	echo "handoff-selftest: every bad input failed as expected"
