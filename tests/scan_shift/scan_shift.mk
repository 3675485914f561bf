# Scan shift simulation

.PHONY: scan-shift-lane scan-shift-top scan-shift-selftest

# Netlists and chain reports
# A netlist may also be given as a database (.odb), which the check writes out
# first, for example SCAN_SHIFT_TOP_NETLIST=build/tourmaline_bfe/4_place.odb.
SCAN_SHIFT_LANE_NETLIST ?= $(LANE_BUILD)/6_final.v
SCAN_SHIFT_LANE_CHAINS ?= $(LANE_REPORTS)/5_scan_chains.txt
SCAN_SHIFT_TOP_NETLIST ?= $(TOP_BUILD)/6_final.v
SCAN_SHIFT_TOP_CHAINS ?= $(TOP_REPORTS)/5_scan_chains.txt
SCAN_SHIFT_SELFTEST_CHAIN ?= 2
SCAN_SHIFT_BUILD := build/scan_shift
SCAN_SHIFT_RUN = tests/scan_shift/run.sh --liberty '$(SS_LIBS) $(SRAM_LIBS)' --threads $(THREADS) \
	--lane-chains $(SCAN_SHIFT_LANE_CHAINS)

# flush every chain of the lane
scan-shift-lane:
	$(SCAN_SHIFT_RUN) --design bfe_lane --netlist $(SCAN_SHIFT_LANE_NETLIST) \
	  --build $(SCAN_SHIFT_BUILD)/bfe_lane

# flush every chain of the top, with the lane's own netlist in each lane
scan-shift-top:
	$(SCAN_SHIFT_RUN) --design tourmaline_bfe --netlist $(SCAN_SHIFT_TOP_NETLIST) \
	  --lane-netlist $(SCAN_SHIFT_LANE_NETLIST) --top-chains $(SCAN_SHIFT_TOP_CHAINS) \
	  --build $(SCAN_SHIFT_BUILD)/tourmaline_bfe

# break one lane chain in a copy and expect the check to fail on it alone
scan-shift-selftest:
	$(SCAN_SHIFT_RUN) --design bfe_lane --netlist $(SCAN_SHIFT_LANE_NETLIST) \
	  --break $(SCAN_SHIFT_SELFTEST_CHAIN) --build $(SCAN_SHIFT_BUILD)/selftest
