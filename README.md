# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Placed top level: eight lane partitions in a row on the south edge, the SRAM band across the north](runs/tourmaline_bfe_place.png)

The design is **not signed off**. Both levels are placed on their designed floorplan, and the lane partition also has
its clock trees, routing and GDS; the top's clock tree and routing and the full sign-off run come next. What is open is listed in signoff/pending.

## Targets and measured results

Figures name the run that made them; the run table in runs/ describes each run. "Placed" figures use estimated parasitics and
ideal clocks at SS (0.63 V, 100 C), hold at FF.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk setup, lane, placed | met at 888.8 ps | +5.3 ps (hold +0.2 ps at FF) | L4, commit b0e84a8 |
| core_clk setup, top, placed | met at 888.8 ps | +0.7 ps after repair (hold -15.7 ps at FF, SRAM pins) | T3, commit b0e84a8 |
| cycle 0 to last beam at the north port | at most 26 cycles, constant | 23 in every run | bench, commit 4f6d6de |
| MAC cycles per tone | at most 11 | 8 | bench workload, commit 4f6d6de |
| buffer overflow or underflow with 0 to 6 words of skew | none | none in skew seeds 1 to 3 | bench, commit 4f6d6de |
| cells per lane (plan's estimate 27,000) | 54,000 ceiling | 23,906 placed (20,630 synthesized); the estimate is corrected | L4, commit b0e84a8 |
| cells in the top (plan's estimate 13,000) | 26,000 ceiling | 18,907 placed (16,556 synthesized), over the estimate | T3, commit b0e84a8 |
| SLVT share | at most 28% each level | lane 7.8%, top 3.1% | L4 and T3, commit b0e84a8 |
| utilization, lane | 58% | 58.2% | L4, commit b0e84a8 |
| utilization, top band | 53% | 53.0% | T3, commit b0e84a8 |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 243 ps, 16 ps (flow report, not yet the project's own check) | L5, commit b643305 |
| lane setup and hold, routed and extracted | met | +21.0 ps at SS, +7.4 ps at FF | L5, commit b643305 |
| top clock insertion and skew, Gray bus skew, IR drop, DRC, LVS | see the clocking document | not yet measured | none |

## Using it

You need the machine's tools: Yosys (with read_slang), OpenROAD, Verilator, and the `signoff` command, which is the
project's sign-off; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks, lane flow to placement, floorplan check, early sign-off of both levels |
| `make bench` | the self-checking testbench on the RTL (11 runs) |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid and placement of each level |
| `make lane-cts`, `make lane-route`, `make lane-final` | the lane's clock trees, routing, fill and GDS |
| `make lane-check`, `make top-check` | the floorplan check on the placed databases |
| `make reset-x` | the four-state reset simulation (Icarus) |

Build output goes to build/. Stages rerun only when the content of their inputs changes.

## Documents

The Tourmaline-BFE specification and the Tourmaline-BFE interface, both in doc/, define the design and are what the
testbench checks. Beside them in doc/ are the floorplan and the clocking documents, which derive the sizes, budgets and
margins, the integration notes for the chip team, and the design review with the test or run that covers each
finding. The run table and the records of the runs that decided something are in runs/.

## Status

All eleven testbench runs pass on the RTL, and the top's mutant draw catches 29 of 30 and 19 of 20 (the lane's own draw, run in its first sign-off run, catches 24 of 30 and is listed as open). Both levels are placed
with scan flip-flops and meet setup at SS with estimated parasitics. The lane is routed with no router violations. Open, and listed in
signoff/pending: scan chain stitching, the top's clock tree, routing and GDS and the hand-off views, the full sign-off run of both levels, coverage, and the
project's own checks that need a routed design (flat timing, clock insertion and skew, Gray bus skew) or chains (scan
shift simulation), and the four-state reset simulation.

## Known weaknesses

- After a flush starts, the release unit ignores overflow reports for 64 cycles. A scratch bench of the front end
  with two skewed lanes showed, in 1 of 100 seeds, a second lane overflowing just after the flush and the two lanes
  then reading symbols one apart. Reacting to every overflow report fixed that bench; the release unit is unchanged.
- The lane's scan_clk pin is on the north edge and its rx clock mux near the south, so in scan shift the rx tree
  arrives 70 to 100 ps after the core tree; a shift hold stage repairs it (L5).
- The bench measures latency on tone 0 of its probe symbols only, because cycle 0 is not visible at the ports.
- Two drawn mutants survive: a stuck scan_clk at a lane's clock mux (visible only with test_mode high) and a lost
  read-pointer bit that shows only when lane 7's pointer rests at entry 14.
- The top's tone-0 tag for a commit is precomputed from the shadow map, which is correct only because the AXI slave
  spaces writes by at least three cycles.

## Tools

Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046 and the machine's `signoff` command (sign-off 1.6d), with
the ASAP7 platform of OpenROAD-flow-scripts. The flow runs four threads per tool; a lane or the top goes from RTL to a
placed database in about three minutes.
