# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Routed top level: eight lane partitions in a row on the south edge, the SRAM band with the shared logic across the north](runs/tourmaline_bfe_final.png)

The lane partition is signed off (`SIGNOFF PASS bfe_lane`, run L7). The top level is **not signed off**: it is routed to GDS
with no router violation, and its latest full sign-off run (T8) passed 26 checks and left two open: slack (one shift hold
endpoint, by 4.6 ps) and clocks (port skew at 4 of 98 port registers). What is open is listed in signoff/pending, each
item with its figure.

## Targets and measured results

Figures name the run that made them; the run table in runs/ describes each run. Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, with extracted parasitics where a run is routed.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane setup and hold, both modes, every corner | met | +20.9 ps setup, +3.9 ps hold (sign-off command) | L7, commit 563e1e7 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | L7, commit 563e1e7 |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 264 ps, 23 ps at SS; 148 ps, 14 ps at FF | L7, make measure-lane |
| Gray pointer buses, each bit and bit-to-bit | 700 ps, 150 ps | 257 ps, 19 ps at SS (read pointer); 113 ps, 14 ps (write pointer) | L7, make measure-lane |
| utilization, lane | 58% | 58.8% placed, 62.5% routed (miss, listed) | L7, make measure-lane |
| SLVT share, lane | at most 28% | 7.6% | L7, make measure-lane |
| cells per lane (plan's estimate 27,000) | 54,000 ceiling | 26,532 routed (20,630 synthesized) | L7 |
| lane power (bench workload) | none | 11.59 mW at TT | L7, sign-off command |
| scan chains, lane | 4, none on a first stage | 1,411 / 576 / 576 / 577 flops, all flushed | L7, make scan-shift-lane |
| cycle 0 to last beam at the north port | at most 26 cycles, constant | 23 in every run | bench, commit 83324e9 |
| MAC cycles per tone | at most 11 | 8 | bench workload, commit 83324e9 |
| coverage of lines and branches | 90% | top 100% of 876 lines and 310 branches; lane 100% of 260 and 95 | commit 83324e9 |
| mutants caught | signoff's draw | top 29 of 30 and 19 of 20; lane 29 of 30 and 15 of 20 | commit 83324e9 |
| top setup and hold, both modes | met | setup +11.3 ps; hold +3.7 ps in func, -4.6 ps at FF in shift (1 endpoint) (miss, listed) | T8, sign-off command |
| slew at the top | 320 ps | none over | T8, sign-off command |
| core_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 521.2 ps, 121.1 ps at SS (skew a miss, listed; 488.7 ps, 90.1 ps in T7) | T8, make measure-top |
| axi_clk insertion and skew | 420 ps, 80 ps | 438.2 ps, 69.8 ps at SS (insertion a miss, listed) | T8, make measure-top |
| rx_clkN insertion and skew, each lane in the top | 350 ps, 80 ps | 266 ps, 23 ps at SS | T8, make measure-top |
| static IR drop at the top | 2.5% | 1.69% VDD (SRAMs at 5 mW) | T8, sign-off command |
| port skew at the top's port registers | 44.4 ps | 78.7 ps at 4 of 98 (miss, listed; 51.3 ps at 1 in T7) | T8, sign-off command |
| top router violations, DRC, LVS | 0, clean | 0, passed, passed | T8, sign-off command |
| utilization, top band | 53% | 53.2% placed, 55.2% after the ECO (over the check's 2 points, listed) | T4, T8, make measure-top |
| SLVT share, top | at most 28% | 2.9% of 23,838 cells | T8, make measure-top |
| channels between lanes | at most 10 um | 5.112 um | T8, make measure-top |
| cells in the top (plan's estimate 13,000) | 26,000 ceiling | 23,838 routed (16,556 synthesized) | T8 |
| scan chains, top | 36, none on a first stage | all 36 flushed, 29,043 flops | T8, make scan-shift-top |
| flat timing of the whole design | met | func: setup -29.1 ps at SS (scan_in into lane 7), hold -1.3 ps at FF; shift: hold -14.3 ps at FF (miss, listed) | T8, make measure-top |
| power of the block (bench workload) | none | 186.5 mW at TT, each SRAM at 5 mW | T8, sign-off command |

## Using it

You need the machine's tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
the `signoff` command, which is the project's sign-off; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default /opt/orfs/flow).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks, lane flow to placement, floorplan and scan chain check, early sign-off of both levels, four-state reset check |
| `make signoff` | builds both levels to GDS and their hand-off views, then runs the sign-off command on each level and every own check |
| `make lane-final`, `make top-final` | a level from RTL to GDS (synthesis, floorplan, power grid, placement with scan stitching, clock trees, routing, ECO, fill) |
| `make lane-handoff`, `make top-handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for both modes and the pin order, in build/handoff |
| `make lane-check`, `make top-check` | the floorplan and scan chain check on the placed databases |
| `make measure-lane`, `make measure-top`, `make measure-selftest` | clock insertion and skew, Gray bus skew, flat timing, utilization and SLVT share |
| `make scan-shift-lane`, `make scan-shift-top`, `make scan-shift-selftest` | the scan shift simulation through every chain |
| `make reset-x` | the four-state reset simulation (Icarus) |
| `make bench` | the self-checking testbench on the RTL |

Build output goes to build/. Stages rerun only when the content of their inputs changes.

From RTL to GDS on this machine, the lane takes about 40 minutes (L7 rebuilt: placement 2, the clock trees and hold
stages 2, global routing 1, detailed routing 13, each ECO stage 10) and the top about 75 minutes (T7's stages up to
detailed routing, about 35 minutes with 22 of routing, then T8's three ECO stages of 15, 14 and 13 minutes), at four
threads a tool and eight for detailed routing. A sign-off run takes 31 minutes for the lane at `-j 8` and 22 for the top
at `-j 12`.

`make signoff` ran end to end from a clean clone of commit f8f3b9f in 3 hours 5 minutes (11,086 s), while other runs
of up to 16 threads shared the machine's 15 cores. That flow had the single ECO stage of T7, and the run reproduced T7
(its own checks read T7's figures to the 0.1 ps). It ended with `SIGNOFF PASS bfe_lane`, `SIGNOFF OPEN tourmaline_bfe` and
two own checks failed: the lane's utilization (listed) and measure-top, which measured the placed top instead of the
routed one and read 17 ns of core_clk insertion on a top without clock trees. The target now measures the routed top;
run so by hand on that build, measure-top read T7's figures. The three ECO stages add about 30 minutes to a clean run.

## RTL freeze

The RTL is frozen at commit 37d9101, the last change to rtl/, and is declared frozen as of commit de4e0ad, after the
first full pass took both levels to GDS and sign-off. None of that pass's reports called for an RTL change: the
lane meets timing with margin, and the top's misses are in clock balance, repair and the power grid. From here an RTL
change needs a reason from a report, a review or a failing test, and coverage runs in CI.

## Documents

The Tourmaline-BFE specification and the Tourmaline-BFE interface, both in doc/, define the design and are what the
testbench checks. Beside them in doc/ are the floorplan and the clocking documents, which derive the sizes, budgets and
margins, the integration notes for the chip team with the hand-off views, and the design review with the test or run
that covers each finding. The run table and the records of the runs that decided something are in runs/.

## Known weaknesses

- After a flush starts, the release unit ignores overflow reports for 64 cycles. A scratch bench of the front end
  with two skewed lanes showed, in 1 of 100 seeds, a second lane overflowing just after the flush and the two lanes
  then reading symbols one apart. Reacting to every overflow report fixed that bench; the release unit is unchanged.
- The lane's scan_clk pin is on the north edge and its rx clock mux near the south, so in scan shift the rx tree
  arrives 60 to 110 ps after the core tree. The shift hold stage and the shift ECO stage repair it.
- Utilization after routing is above the plan's 58% in the lane, because the scan chains' short hops need hold
  buffers (1,867 in the lane).
- The bench measures latency on tone 0 of its probe symbols only, because cycle 0 is not visible at the ports.
- Mutants that survive: a stuck scan_clk at a lane's clock mux (visible only with test_mode high and scan_clk
  running), a lost read-pointer bit that shows only when lane 7's pointer rests at entry 14, and the lane's psum_valid
  reset, which no top port shows because the top does not use psum_valid.
- The top's tone-0 tag for a commit is precomputed from the shadow map, which is correct only because the AXI slave
  spaces writes by at least three cycles.
- Each ECO stage's detailed routing passes over the whole level, about ten minutes in the lane for a dozen nets.
- The top's ECO edits clock nets as ordinary nets: a clock net that gains or loses a load is routed again without its
  routing rule, and T8's rehang of one port register made the whole subtree under that net about 30 ps later (port
  skew and core_clk skew now fail). The axi_clk repeater also came out 33 ps slower than its estimate.
- The top's hold ECO works in the functional mode only; one shift hold path from symbol_strobe misses by 4.6 ps.
- When the router stops on a pin without an access point (DRT-1231), the ECO's retry in the same session left 135
  violations that later rounds did not move (T8's first attempt). New cells now keep a free site on each side and no
  T8 stage met the error, but the retry itself is not shown to work.
- Each ECO's incremental global route can send changed nets on long detours without reporting overflow when many new
  cells land in a crowded row (the rows just above the lanes); the stage counts them, and T8's stages had 1, 0 and 0.
- In scan shift, scan_clk reaches each lane's rx tree through the lane's scan_clk pin about 230 ps before it reaches
  the lane's core tree through the top's trunk (flat timing at FF). No chain mixes the two domains and in shift no
  flop takes its D input, so flat timing bounds the lanes' crossings in shift as in the functional mode; in a capture
  cycle with scan_clk the rx-to-core synchronizer inputs would see that skew.
- The top's shift hold stage adds about 2,700 buffers on the scan hops at FF, most of the top's hold buffers.

## Tools

Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog, KLayout and the machine's `signoff`
command (sign-off 1.6d), with the ASAP7 platform of OpenROAD-flow-scripts. The flow runs four threads per tool and
eight for detailed routing.
