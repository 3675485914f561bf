# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Routed top level (T8, the last top with a final database): eight lane partitions in a row on the south edge, the SRAM band with the shared logic across the north](runs/tourmaline_bfe_final.png)

The lane partition is signed off: L10, built from an empty build folder by `make signoff`, gives SIGNOFF PASS and
passes every own check. The top level is **not signed off**. Its last full sign-off run (T8) passed 26 checks and left
two open: slack (one shift hold endpoint, by 4.6 ps) and clocks (port skew at 4 of 98 port registers). The tops built
in the clean run (T10, and T11 from its global routing on) met every clock limit on their detailed routes, but neither
got through its first ECO stage: T10's could not route, and T11's routed cleanly and read -666.0 ps of setup once
extracted. So there is no final top database, and the top's sign-off, flat timing and scan shift were not run on
them. What is open is listed in signoff/pending, each item with its figure.

## Targets and measured results

Figures name the run that made them; the run table in runs/ describes each run. Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, with extracted parasitics where a run is routed. T9's and T11's figures are from their detailed
routing, before the ECO stages, measured with the own scripts and not by the sign-off command. L10 is the lane of the
clean run (commits 31fb941 and 32d7e90, identical to L9); T11 is the top routed on commit c21758f, with its first ECO
stage from commit 1051ac9.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane setup and hold, both modes, every corner | met | +14.7 ps setup, +9.2 ps hold | L10, sign-off command, commit 32d7e90 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | L10, make signoff, commit 32d7e90 |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 263.1 ps, 22.4 ps at SS; 146.7 ps, 12.7 ps at FF | L10, make measure-lane |
| Gray pointer buses, each bit and bit-to-bit | 700 ps, 150 ps | 323.0 ps, 33.0 ps at SS (read pointer); 112.1 ps, 25.4 ps (write pointer); at FF 157.9 ps, 20.4 ps and 56.5 ps, 18.6 ps | L10, make measure-lane |
| utilization, lane | 58% | 54.9% placed, 57.1% routed | L10, make measure-lane |
| SLVT share, lane | at most 28% | 9.9% of 22,008 cells | L10, make measure-lane |
| hold buffers, lane | none | 292 (1,867 in L7) | L10 |
| scan chains, lane | 4, none on a first stage | 1,411 / 576 / 576 / 577 flops, all flushed | L10, make scan-shift-lane |
| cycle 0 to last beam at the north port | at most 26 cycles, constant | 23 in every run | bench, commit 248bb9c |
| MAC cycles per tone | at most 11 | 8 | bench workload, commit 248bb9c |
| random lane skews and rx_clk phases (exit criterion 2) | constant latency, no overflow or underflow | 100 of 100 seeds, 2,000 draws, latency 23 in every draw, 0 overflows, 0 underflows | make bench-seeds, commit 31fb941 |
| coverage of lines and branches | 90% | top 99.78% of lines, 99.37% of branches | commit a67a1f8 |
| mutants caught | signoff's draw | top: 30 of 30 and 18 of 20 (the 2 survivors now caught by the flush and reset_cycles runs, not redrawn), commit a67a1f8; lane: 30 of 30 and 18 of 20 control mutants with the lane's own bench (29 and 15 by the top's bench alone, which is what counts at a release; 2 survivors, listed under weaknesses), commit ba66ba3 | sign-off command |
| top setup and hold, both modes | met | setup +11.3 ps; hold +3.7 ps in func, -4.6 ps at FF in shift (1 endpoint) (miss, listed) | T8, sign-off command |
| slew at the top | 320 ps | none over | T8, sign-off command |
| core_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 488.7 ps, 95.4 ps at SS; 366.8 ps, 77.2 ps at TT; 297.1 ps, 65.8 ps at FF (130.6 ps at SS in T10, 105.2 ps in T9) | T11 routed, make measure-top-clock |
| axi_clk insertion and skew | 420 ps, 80 ps | 414.5 ps, 36.7 ps at SS (438.2 ps, 69.8 ps in T8) | T11 routed, make measure-top-clock |
| rx_clkN insertion and skew, each lane in the top | 350 ps, 80 ps | 265.3 ps, 22.4 ps at SS at most | T11 routed, make measure-top-clock |
| port skew at the top's port registers | 44.4 ps | 78.7 ps at 4 of 98 (sign-off, miss, listed); 11.8 ps at most in T9 (own measurement, every corner) | T8, sign-off command; T9 routed |
| hold buffers, top, before routing | none | 960 (1,141 in T9, 4,135 in T8) | T10 and T11 |
| static IR drop at the top | 2.5% | 1.69% VDD (SRAMs at 5 mW) | T8, sign-off command |
| top router violations, DRC, LVS | 0, clean | 0, passed, passed | T8, sign-off command |
| utilization, top band | 53% | 53.2% placed, 54.0% after routing (T9, before its ECO); 55.2% after T8's ECO (miss, listed) | T9, T8, make measure-top |
| SLVT share, top | at most 28% | 3.3% of 20,791 cells | T9 routed, make measure-top |
| channels between lanes | at most 10 um | 5.112 um | T9, make measure-top |
| scan chains, top | 36, none on a first stage | all 36 flushed, 29,043 flops | T8, make scan-shift-top |
| flat timing of the whole design | met | T9 before its ECO: func setup -106.6 ps at SS, func hold -0.7 ps at FF, shift hold -9.0 ps at FF (miss, listed) | T9 routed, make measure-top |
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
| `make lane-handoff`, `make top-handoff` | GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, stand-alone SDC for each mode and corner and the pin order, in build/handoff |
| `make handoff-check`, `make handoff-selftest` | the views read back in a fresh session and timed, as a chip would read them |
| `make lane-check`, `make top-check` | the floorplan and scan chain check on the placed databases |
| `make measure-lane`, `make measure-top`, `make measure-selftest` | clock insertion and skew, Gray bus skew, flat timing, utilization and SLVT share |
| `make scan-shift-lane`, `make scan-shift-top`, `make scan-shift-selftest` | the scan shift simulation through every chain |
| `make reset-x` | the four-state reset simulation (Icarus) |
| `make bench` | the self-checking testbench on the RTL |
| `make bench-seeds` | the 20-draw skew run over seeds 1 to 100, outside CI |

Build output goes to build/. Stages rerun only when the content of their inputs changes.

From RTL to GDS on this machine, the lane takes about 42 minutes (L10: placement 2.5, the clock trees and hold stages 2,
global routing 1.5, detailed routing 13, the two ECO stages 11 and 10, views 1.5) and the top about 36 minutes up to
detailed routing (T10: tree stage 5, global routing and hold stages 5.5, detailed routing 23, T11's 27), then four ECO
stages of 15 to 20 minutes each (T11's first took 19). A sign-off run takes about 50 minutes for the lane at `-j 6` beside a top build, and took 22
for the top at `-j 12` (T8). `make ci` took 10 minutes 54 seconds on a clean clone of commit 248bb9c.

`make signoff` ran from an empty build folder on commit 31fb941 (C1), stopped in the top's global routing on a crash
that commit 32d7e90 fixed, and ran again on that commit (C2, 1 hour 30 minutes, reusing C1's lane stages). The lane
and every lane check passed; the top stopped in its first ECO stage, so `make signoff` failed on top-signoff,
measure-top and scan-shift-top. No end-to-end run has passed yet. `make bench-seeds` (100 seeds of the 20-draw skew
run) took 16 minutes at four jobs on commit 31fb941.

## RTL freeze

The RTL was frozen at commit 37d9101 and declared frozen as of commit de4e0ad. Two changes have been made since, each
with a failing test as its reason, and the lane is unchanged by both:

- The release unit's flush window (commit a67a1f8). The bench's flush run fails on the frozen release unit (a lane
  that takes the next start of symbol just after the flush command stays a symbol off, BENCH FAIL with 26,209 errors,
  commit 58a8d72) and passes on the fixed one.
- The core reset's timing at the AXI port (commit dcd0382). The AXI slave accepted a write at the first axi_clk edge
  after the core reset asserted and answered it OKAY, and the core logic then lost it. The reset_cycles run holds
  transfers across the start of a core reset at twelve offsets and failed on the frozen RTL (a read returned 000000ff
  where the write before it had stored 0000005a, commit 192cc60). The core logic now takes its reset two core cycles
  after the slave stops accepting, so every accepted transfer lands first.

Any further RTL change needs a reason from a report, a review or a failing test.

## Documents

The Tourmaline-BFE specification and the Tourmaline-BFE interface, both in doc/, define the design and are what the
testbench checks. Beside them in doc/ are the floorplan and the clocking documents, which derive the sizes, budgets and
margins, the integration notes for the chip team with the hand-off views, and the design review with the test or run
that covers each finding. The run table and the records of the runs that decided something are in runs/.

## Known weaknesses

- `make handoff-check` fails on the top's views: every scan_in pin carries a hold check only, since the functional
  constraints declare its setup paths false, and the check wants both on each of the 36. The AXI pins, which
  write_timing_model leaves out for a clock generated inside the block, have their arcs from a stand-in for axi_clk on
  the core_clk pin (seen on T11's routed top before its ECO, where 137 pins had lacked arcs). Against flat timing with
  the constraints' drivers, the views' hold checks read up to 4.8 ps optimistic at SS, and each output's one
  clock-to-output arc reads the earliest path late (Tourmaline-BFE integration, Limits of the models). The lane's views
  pass the check.
- The top's first ECO stage reads +11.5 ps of setup on its placement estimate and -666.0 ps once routed and extracted
  (T11): the global route sends a sixth of the changed nets, whose pins lie in the crowded rows just above the lanes,
  on detours down the channels between lanes and along the strip below them (60 of 367), and lays long new nets on
  M2 and M3. Splitting long nets into 60 um pieces made it worse
  (-1028.0 ps, 77 detours). The top has no final database until the ECO routes its changed nets without detours.
- The lane's mutant draw leaves 2 survivors: '!core_reset' stuck at 1 in the read side's binary pointer (90) and
  '!take_down' stuck at 1 in the write side's (102). Each clears a pointer a few cycles before the next entry to WAIT
  clears it anyway, which no port of the lane or of the top shows. Mutants 7, 93, 105 and 110 show only in what the
  top leaves unread or never sends (psum_valid, status_sos in the first cycle of a core reset, a read command to a
  lane that is not up), and are caught by the lane's own bench (tb/bfe_lane_tb.sv). That bench counts in the lane's
  mutant and coverage checks but not at a release.
- The release unit now ignores a lane's overflow reports only until two cycles after it sees that lane flushing, so
  the lanes that overflow a few cycles after the command, still in the symbol being flushed, start a second flush.
  While every lane still discards that is harmless; if a lane has just reached its start of symbol, the lanes land one
  symbol apart and a third flush realigns them at the cost of another symbol. A lane that already holds the next start
  of symbol when the command arrives skips that symbol, and alignment then relies on a later overflow. The command's
  four-cycle round trip is built into the flush end. Two branches of the new logic are never reached by the bench (a
  flush while an enabled lane is down, a flushed lane going down before its flushing flag).
- The flush run's failing case on the frozen release unit depends on fixed skews and phases (lane 6's rx_clk phase
  within 0 to 1.5 ns); a legitimate timing change may need them tuned again. The mutant checks added to the flush and
  reset_cycles runs depend on one lane overflowing alone and on a read held through resets of both axi_clk phases.
- The scan run drives core_clk with the same waveform as scan_clk, so a fault that picks core_clk at the root mux in
  test mode would not be seen. AXI writes in test mode are not tested.
- The lane's scan_clk pin is on the north edge and its rx clock mux near the south, so in scan shift the rx tree
  arrives about 60 ps after the core tree at FF, and the rx_data inputs need hold delay in shift (171 delay cells in
  the lane).
- The bench measures latency on tone 0 of its probe symbols only, because cycle 0 is not visible at the ports.
- Each ECO stage's detailed routing passes over the whole level, about ten minutes in the lane for a dozen nets. When
  the router stops on a pin without an access point (DRT-1231), the stage destroys that net's wires and routes again,
  and then cleans up the violations that the interrupted pass left. T9's and T10's first ECO stages did not converge
  that way (464 and 153 violations), mostly clock nets ripped up at double spacing beside the rails; with the clock
  rules relaxed below M4 and slew buffers kept out of the channels, T11's routed in one pass.
- Each ECO's incremental global route can send changed nets on long detours without reporting overflow when many new
  cells land in a crowded row (the rows just above the lanes); the stage counts them (60 of 367 nets in T11).
- In scan shift, scan_clk reaches each lane's rx tree through the lane's scan_clk pin about 230 ps before it reaches
  the lane's core tree through the top's trunk (flat timing at FF). No chain mixes the two domains and in shift no
  flop takes its D input, so flat timing bounds the lanes' crossings in shift as in the functional mode; in a capture
  cycle with scan_clk the rx-to-core synchronizer inputs would see that skew.
- The lane views' checks carry the derates' share of each input's worst path, taken at a fixed clock-port slew
  (30 ps at SS, 17 ps at FF); a top that delivers a slower clock edge to the lanes reads them slightly optimistic.

## Tools

Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog, KLayout and the machine's `signoff`
command (sign-off 1.6d), with the ASAP7 platform of OpenROAD-flow-scripts. The flow runs four threads per tool and
eight for detailed routing.
