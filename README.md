# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Routed top level (T18, clean run C4): eight lane partitions in a row on the south edge, the SRAM band with the shared logic across the north](runs/tourmaline_bfe_final.png)

The design is **not signed off**. The clean run C4 of `make signoff` (see the Release 1.0 section) gives SIGNOFF PASS
for the lane partition (L12) with every own check passing. Its top level (T18) fails sign-off on setup (-40.8 ps at SS,
5 endpoints) and on one pin's slew (344.8 ps against 320 ps), and the own checks on core_clk skew (120.7 ps at SS
against 100 ps); every other sign-off check of the top passes, hold and flat timing's hold among them. What stays open
is in signoff/pending.

## Targets and measured results

Figures name the run that made them; the run table in runs/ describes each run. Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, with extracted parasitics. C4 is the clean run of `make signoff` of this session (started on
commit 7430559 from an empty build folder; its top was built again from the tree stage on commit e5dee1c in the same
folder, see its record); L12 is its lane, identical to L11 and L10, and T18 its top. C3 (commit 017b3ed) is the
previous clean run, with L11 and T12; T13 is T12's detailed routes taken through the ECO stages again on commit
0ecf48f.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane setup and hold, both modes, every corner | met | +14.7 ps setup, +9.2 ps hold | L12, sign-off command, C4 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (L12, C4); with --release, SIGNOFF PASS, 27 checks (L11, C3, the same layout) | L12, C4; L11, C3 |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 263.1 ps, 22.4 ps at SS; 146.7 ps, 12.7 ps at FF | L12, make measure-lane, C4 |
| Gray pointer buses, each bit and bit-to-bit | 700 ps, 150 ps | 323.0 ps, 33.0 ps at SS (read pointer); 112.1 ps, 25.4 ps (write pointer); at FF 157.9 ps, 20.4 ps and 56.5 ps, 18.6 ps | L12, make measure-lane, C4 |
| utilization, lane | 58% | 54.9% placed, 57.1% routed | L11, make measure-lane, C3 |
| SLVT share, lane | at most 28% | 9.9% of 22,008 cells | L11, make measure-lane, C3 |
| hold buffers, lane | none | 292 | L11 |
| scan chains, lane | 4, none on a first stage | 1,411 / 576 / 576 / 577 flops, all flushed | L11, make scan-shift-lane, C3 |
| cycle 0 to last beam at the north port | at most 26 cycles, constant | 23 in every run | bench, sign-off command, C3 |
| MAC cycles per tone | at most 11 | 8 | bench workload, sign-off command, C3 |
| random lane skews and rx_clk phases (exit criterion 2) | constant latency, no overflow or underflow | 100 of 100 seeds, 2,000 draws, latency 23 in every draw, 0 overflows, 0 underflows | make bench-seeds, commit e2ae61e (RTL as of the AXI core-reset fix, dcd0382) |
| coverage of lines and branches | 90% | top 99.78% of lines, 99.37% of branches | T18, sign-off command, C4 |
| mutants caught | signoff's draw | top: 100% and 95% of control mutants (T18, C4); lane: 30 of 30 and 18 of 20 with the lane's own bench (29 and 15 by the top's bench alone, which is what counts at a release; 2 survivors, listed under weaknesses) | T12 and L11, sign-off command, C3 |
| top setup and hold, both modes, every corner | met | T18: setup -40.8 ps at SS (miss, listed), hold +4.6 ps at FF; T13: setup +35.4 ps, hold +4.6 ps | T18, sign-off command, C4; T13 trial |
| top sign-off | SIGNOFF PASS | T18: SIGNOFF FAIL, 26 checks pass, slack and electrical fail (both listed); T13: 27 of 28 (levels, no lane run in its folder) | T18, C4; T13 trial |
| slew at the top | 320 ps | T18: one pin at 344.8 ps at SS (wire6606/A, miss, listed); T12, T13: none over | T18, sign-off command, C4 |
| core_clk insertion and skew across the hierarchy | 595 ps, 100 ps | T18: 485.6 ps, 120.7 ps at SS and 371.0 ps, 105.4 ps at TT (misses, listed); 307.5 ps, 97.3 ps at FF. T13: 108.0 ps at SS | T18, make measure-top, C4 |
| axi_clk insertion and skew | 420 ps, 80 ps | 387.6 ps, 22.8 ps at SS; 234.4 ps, 24.2 ps at FF | T18, make measure-top, C4 |
| rx_clkN insertion and skew, each lane in the top | 350 ps, 80 ps | 264.1 ps, 22.4 ps at SS at most | T18, make measure-top, C4 |
| port skew at the top's port registers | 44.4 ps | 21.5 ps at SS (0 of 95 core_clk port registers over) | T18, sign-off command, C4 |
| hold buffers, top | none | 1,265 after detailed routing (18, 352 and 108 added by the hold stages) | T18, C4 |
| static IR drop at the top | 2.5% | 1.69% VDD, 1.50% VSS (SRAMs at 5 mW) | T18, sign-off command, C4 |
| top router violations, DRC, LVS | 0, clean | 0, passed, passed | T18, sign-off command, C4 |
| utilization, top band | 53% | 54.7% (within the check's 2 points) | T18, make measure-top, C4 |
| SLVT share, top | at most 28% | 4.5% of 21,605 cells | T18, make measure-top, C4 |
| channels between lanes | at most 10 um | 5.112 um | T18, make measure-top, C4 |
| scan chains, top | 36, none on a first stage | all 36 flushed, 29,057 flops | T18, make scan-shift-top, C4 |
| flat timing of the whole design | met | T18: func hold +4.6 ps and shift hold +3.3 ps at FF (met; T13 read -5.0 ps before the lane views' change), func setup -40.8 ps at SS (miss, listed) | T18, make measure-top, C4 |
| hand-off views read back and timed | every view | passed (both levels, SS and FF) | T18 and L12, make handoff-check, C4 |
| power of the block (bench workload) | none | 181.5 mW at TT, each SRAM at 5 mW | T18, sign-off command, C4 |

## Release 1.0

Release 1.0 is not made: the design is **not signed off**, because the top level has no sign-off pass from a clean
run. The clean run C4 of `make signoff` started at 16:07 UTC on commit 7430559 from an empty build folder. Its first
top (T14) was stopped in detailed routing, after a scan_clk net had been routed down a channel and back; the clone was
moved to commit e5dee1c, which routes the scan clock's trunk as a clock, and `make signoff` ran again in the same
folder at 17:58, skipping every stage whose inputs were unchanged and building the top again from its tree stage (T18).
It ended at 20:36:12 UTC (see runs/clean_run_L12_T14_T18.rst):

| level | sign-off command | own checks |
|---|---|---|
| `bfe_lane` (L12) | SIGNOFF PASS, 26 checks | all pass |
| `tourmaline_bfe` (T18) | SIGNOFF FAIL: 26 checks pass; slack fails (setup -40.8 ps at SS, 5 endpoints), electrical fails (one pin at 344.8 ps against 320 ps) | core_clk skew 120.7 ps at SS and 105.4 ps at TT, flat setup -40.8 ps; flat hold (+4.6 ps func, +3.3 ps shift), utilization, the other clocks, scan shift (36 chains, 29,057 flops) and the hand-off read-back pass |

Open in signoff/pending: the top's setup and its one slew, the core_clk skew, flat setup, and the lane's mutant
survivors 90 and 102. `signoff run --release` was not run on C4's levels, since the top is not signed off; L11, whose
layout L12 repeats, passed it with 27 checks in C3.

## Using it

You need the machine's tools: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
ImageMagick for the layout pictures, GNU make, Tcl, Python 3 and the `signoff` command, which is the project's sign-off; the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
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
| `make measure-top-flat`, `make measure-power-shift` | flat timing of the whole design alone, and power in scan shift |
| `make scan-shift-lane`, `make scan-shift-top`, `make scan-shift-selftest` | the scan shift simulation through every chain |
| `make reset-x` | the four-state reset simulation (Icarus) |
| `make bench` | the self-checking testbench on the RTL |
| `make bench-seeds` | the 20-draw skew run over seeds 1 to 100, outside CI |
| `make runs-image` | the routed top's picture, scaled for this page (ImageMagick) |
| `make model-check`, `make model-check-selftest` | the reference model's own check, and its failure on a model with a broken scrambler tap |

Build output goes to build/. Stages rerun only when the content of their inputs changes.

From RTL to GDS on this machine, the lane takes about 40 minutes (L12: placement 2, the clock trees and hold stages 2,
global routing 1.5, detailed routing 12, the two ECO stages 9 and 10, views 1.7) and the top, from its tree stage,
1 hour 39 minutes (T18: tree stage 3.5, global routing 10.5, setup and hold stages 1.5, detailed routing 21, ECO stages
21, 13, 14 and 15). The clean run C4 started at 16:07:14 UTC; after its restart from the top's tree stage at 17:57:56
the top's final database was written at 19:37, the lane's sign-off run took 40 minutes at `-j 6` and the top's 28 at
`-j 8`, and the run ended at 20:36:12 with top-signoff and measure-top failed. C3, with no restart, took 3 hours 54 minutes. `make ci` took 10
minutes 29 seconds on a clean clone of commit 4347373 with an empty HOME, beside the sign-off run. `make bench-seeds`
(100 seeds of the 20-draw skew run) took 13 minutes 43 seconds at four jobs on commit e2ae61e.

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

- The top's Liberty views time the AXI pins from a stand-in for axi_clk on the core_clk pin, since
  write_timing_model leaves out a clock generated inside the block, and the scan inputs carry a hold check only (their
  setup paths are false in the functional constraints). Against flat timing with the constraints' drivers, the views'
  hold checks read up to 4.8 ps optimistic at SS, and each output's one clock-to-output arc reads the earliest path
  late (Tourmaline-BFE integration, Limits of the models). `make handoff-check` passes on both levels (C3).
- The top's SRAMs over lanes 0 to 3 leave 5 um of rows between their south edge and the lanes' north pins. The first
  global route fills those rows, and every incremental global route afterwards sends changed nets with pins there down
  the channels between lanes and along the strip below them (90 detours in a T12 trial). The flow keeps the edits after
  global routing few and measures each ECO's detours (none in C3); a full route follows an ECO stage only when one
  detours. In C4's first top (T14) the first global route itself sent a scan_clk net down a channel and back, and the
  scan clock's trunk now carries the clock routing rule (commit e5dee1c). Moving those SRAMs north would cure it but
  changes the floorplan.
- The top's ECO estimates the nets it changes from placement, which read about 70 ps optimistic on T12's worst path
  (+11.5 ps estimated, -60.7 ps extracted), so its setup repair aims 90 ps high (T13 read +35.1 ps). A larger change
  could still come out short.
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
  rules relaxed below M4 and slew buffers kept out of the channels, T11's, T12's and T13's routed in one pass.
- In scan shift, scan_clk reaches each lane's rx tree through the lane's scan_clk pin about 230 ps before it reaches
  the lane's core tree through the top's trunk (flat timing at FF). No chain mixes the two domains and in shift no
  flop takes its D input, so flat timing bounds the lanes' crossings in shift as in the functional mode; in a capture
  cycle with scan_clk the rx-to-core synchronizer inputs would see that skew.
- The lane views' checks carry the derates' share of each input's worst path, taken at a fixed clock-port slew
  (30 ps at SS, 17 ps at FF); a top that delivers a slower clock edge to the lanes reads them slightly optimistic.
  The timing-model writer takes each output's arc from its longest path, so the lane's TT and FF views are moved to
  the shortest (Tourmaline-BFE integration, How the views are made); with that, flat timing and the views agree on the
  lanes' outputs at FF within 0.5 ps on T13's databases, and T18's flat hold passes.
- The top's first ECO stage runs a full global route when one rerouted net detours. In T18 one of 743 did, and the
  stage's setup went from +7.5 ps estimated to -111.4 ps extracted (-40.8 ps after the last stage); without the full
  route the same stage read -22.1 ps in a trial. The ECO's setup margin of 90 ps did not cover either.
- The register tree's cluster drivers sit at the H-tree's taps, up to 63 um from their leaves, and the late leaves and
  SRAM read clocks behind them set the core_clk skew (listed). Moving them to their leaves in the tree stage (T15 to
  T17) disturbed the hand-built trunks' routes and was not adopted.

## Tools

Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog, KLayout and the machine's `signoff`
command (sign-off 1.6d), with the ASAP7 platform of OpenROAD-flow-scripts. The flow runs four threads per tool and
eight for detailed routing.
