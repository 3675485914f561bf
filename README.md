# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Routed top level (T20, clean run C5): eight lane partitions in a row on the south edge, the SRAM band with the shared logic across the north](runs/tourmaline_bfe_final.png)

The sign-off command gives SIGNOFF PASS at both levels from one clean run of `make signoff` (C5, commit 3c94248), and
with `--release` as well (29 checks at the top, 27 in the lane). The design is still **not signed off** as a whole, because one of the project's
own checks misses its limit: the core_clk skew across the hierarchy is 120.4 ps at SS and 105.1 ps at TT against the
specification's 100 ps. It stands in signoff/pending with its cause and four attempts.

## Targets and measured results

Every figure comes from clean run C5 unless marked: `make signoff` on commit 3c94248, started from an empty build folder,
with L13 its lane (layout identical to L12 and L11) and T20 its top. Timing is at SS (0.63 V, 100 C) for setup and FF for
hold, with extracted parasitics. The run table in runs/ describes each run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks; with `--release`, SIGNOFF PASS, 27 checks | L13, sign-off command |
| lane setup and hold, both modes, every corner | met | +14.7 ps setup, +9.2 ps hold | L13, sign-off command |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 263.1 ps, 22.4 ps at SS; 146.7 ps, 12.7 ps at FF | L13, make measure-lane |
| Gray pointer buses, each bit and bit-to-bit (exit criterion 1) | 700 ps, 150 ps | read pointer 323.0 ps, 33.0 ps at SS and 157.9 ps, 20.4 ps at FF; write pointer 112.1 ps, 25.4 ps at SS and 56.5 ps, 18.6 ps at FF | L13, make measure-lane |
| utilization, lane | 58% | 57.1% routed (judged within 2 points of the target) | L13, make measure-lane |
| SLVT share, lane | at most 28% | 9.9% of 22,008 cells | L13, make measure-lane |
| scan chains, lane | 4, none on a first stage | 1,411 / 576 / 576 / 577 flops, all flushed | L13, make scan-shift-lane |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; with `--release`, SIGNOFF PASS, 29 checks | T20, sign-off command |
| top setup and hold, both modes, every corner | met | +33.4 ps setup at SS, +4.6 ps hold at FF | T20, sign-off command |
| slew and capacitance at the top | 320 ps | 0 pins over; worst 310.4 ps at SS (eco_slew_2/A) | T20, sign-off command |
| port skew at the top's port registers | 44.4 ps | 23.0 ps at SS (0 of 95 core_clk port registers over) | T20, sign-off command |
| core_clk insertion and skew across the hierarchy | 595 ps, 100 ps | 486.2 ps and **120.4 ps** at SS, 371.5 ps and **105.1 ps** at TT (misses, listed); 308.0 ps and 97.2 ps at FF | T20, make measure-top |
| axi_clk insertion and skew | 420 ps, 80 ps | 387.5 ps, 21.7 ps at SS; 289.5 ps, 23.1 ps at TT | T20, make measure-top |
| rx_clkN insertion and skew, each lane in the top | 350 ps, 80 ps | 264.1 ps, 22.4 ps at SS | T20, make measure-top |
| flat timing of the whole design | met | func setup +14.7 ps at SS, func hold +4.6 ps at FF; shift setup +298.8 ps at SS, shift hold +3.8 ps at FF | T20, make measure-top |
| utilization, top band | 53% | 54.7% routed (judged within 2 points of the target) | T20, make measure-top |
| SLVT share, top | at most 28% | 4.5% of 21,596 cells | T20, make measure-top |
| channels between lanes | at most 10 um | 5.112 um | T20, make measure-top |
| scan chains, top | 36, none on a first stage | all 36 flushed, 29,057 flops | T20, make scan-shift-top |
| hand-off views read back and timed (exit criterion 3) | every view | passed (both levels, both modes, SS, TT and FF) | T20 and L13, make handoff-check |
| cycle 0 to last beam at the north port | at most 26 cycles, constant | 23, spread 0 | T20, sign-off command (bench) |
| MAC cycles per tone | at most 11 | 8 | T20, sign-off command (bench) |
| random lane skews and rx_clk phases (exit criterion 2) | constant latency, no overflow or underflow | 100 of 100 seeds, 2,000 draws, latency 23 in every draw, 0 overflows, 0 underflows; the sign-off command's gate-level runs of the skew run pass on the final netlists | make bench-seeds on commit e2ae61e (RTL unchanged since); T20, sign-off command (gatesim) |
| coverage of lines and branches | 90% | top 99.78% of lines, 99.37% of branches; lane 100% and 100% | T20 and L13, sign-off command |
| mutants caught | the sign-off command's draw | top 30 of 30 and 19 of 20 control; lane 29 of 30 and 15 of 20 control by the top's bench at the release (2 survivors listed) | T20, L13 (`--release`), sign-off command |
| static IR drop | 2.5% top, 0.5% lane | top 1.69% VDD, 1.50% VSS (SRAMs at 5 mW); lane 0.47% VDD, 0.42% VSS | T20, L13, sign-off command |
| DRC, LVS | clean | passed at both levels | T20, L13, sign-off command |
| die area | 79,262 um2 top, 6,300 um2 lane | 79,261 um2, 6,300 um2 | T20, L13, sign-off command (goals) |
| power of the block (bench workload) | none | 181.5 mW at TT (each SRAM at 5 mW); lane 11.0 mW | T20, L13, sign-off command |

## Release 1.0

Release 1.0 is built by clean run C5 of `make signoff`, which started at 21:03:05 UTC on commit 3c94248 from an empty
build folder in a clean checkout. Before the top's sign-off run its checkout was brought to commit ef71a87, which
changes no flow script or stage setting and removes the top's pending rows for setup and slew, since nothing failed under
them in the trial of the same ECO (T19). The commits after it add the run's records and documents and the model check
to CI, none of which changes what `make signoff` builds or checks. The run ended at 00:19:38 UTC, 3 hours 16 minutes after its start, with
measure-top failed on the core_clk skew alone (record "Clean build C5 (L13, T20)").

| level | sign-off command | with `--release` | own checks |
|---|---|---|---|
| `bfe_lane` (L13) | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 27 checks | all pass |
| `tourmaline_bfe` (T20) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | core_clk skew fails (120.4 ps at SS, 105.1 ps at TT); flat timing, the other clocks, utilization, SLVT, scan shift and the hand-off read-back pass |

Still open in signoff/pending: the core_clk skew across the hierarchy (four attempts recorded) and the lane's mutant
survivors 90 and 102, which no port can show. Because of the skew, the design is **not signed off**.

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

A whole `make signoff` from an empty build folder takes about 3 hours 20 minutes on this machine (C5: 3 hours 16
minutes). The lane reaches its final database in 34 minutes (placement 2, clock trees and hold 1.5, global routing 1,
detailed routing 11.5, the two ECO stages 9 and 8), and the top in 2 hours 16 minutes from the start (tree stage 3.7,
global routing 11, detailed routing 23, ECO stages 15, 13.5, 0.4, 13 and 13.7). The lane's checks run beside the top's
build; the top's sign-off run then takes about 35 minutes at `-j 8`. `signoff run --release` took 69 minutes on the lane
at `-j 4` and 36 minutes on the top at `-j 8`. `make ci` took 10 minutes 48 seconds on a clean clone of commit 08915a4 with an empty HOME.
`make bench-seeds` (100 seeds of the 20-draw skew run) took 13 minutes 43 seconds at four jobs on commit e2ae61e.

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

- The top's Liberty views time the AXI pins from a stand-in for axi_clk on the core_clk pin, since write_timing_model
  leaves out a clock generated inside the block, and the scan inputs carry a hold check only. Against flat timing the
  views' hold checks read up to 4.8 ps optimistic at SS, and each output's one clock-to-output arc reads the earliest
  path late. The lane views' checks carry the derates' share of each input's worst path at a fixed clock-port slew
  (30 ps at SS, 17 ps at FF), so a top with slower clock edges at the lanes reads them slightly optimistic
  (Tourmaline-BFE integration, Limits of the models).
- The top's SRAMs over lanes 0 to 3 leave 5 um of rows between their south edge and the lanes' north pins. Incremental
  global routes send changed nets with pins there down the channels between lanes (90 detours in a T12 trial). The ECO
  counts each stage's detours and routes every net again globally only when over 5% of its changed nets detour,
  because a full route after one detour in 743 cost T18 89 ps of setup. Moving those SRAMs north would cure it but
  changes the floorplan.
- The top's ECO times the nets it changes on placement estimates, which read up to 70 ps optimistic (T12), and its
  routes add coupling to their neighbours. The first stage aims 90 ps high, and two touch-up stages at SS repair
  again on the extraction where it shows a miss. A larger change could still come out short.
- The register tree's cluster buffers sit at the H-tree's taps, up to 63 um from their leaves, and the late leaves
  and SRAM read clocks behind them, with the axi_clk registers as the earliest sinks, set the core_clk skew (listed).
  Moving the buffers to their leaves in the tree stage (T15 to T17) disturbed the hand-built trunks' routes.
- The lane's mutant draw leaves 2 survivors (90 and 102), each clearing a pointer a few cycles before the next entry
  to WAIT clears it anyway, which no port of the lane or of the top shows. Mutants 7, 93, 105 and 110 show only in
  what the top leaves unread or never sends and are caught by the lane's own bench, which does not count at a release.
- The release unit ignores a lane's overflow reports only until two cycles after it sees that lane flushing. Lanes
  that overflow a few cycles after the command start a second flush, and if a lane has just reached its start of
  symbol the lanes land one symbol apart until a third flush realigns them. Two branches of that logic are never
  reached by the bench. The flush run's failing case on the frozen release unit depends on fixed skews and phases.
- The lane's scan_clk pin is on the north edge and its rx clock mux near the south, so in shift the rx tree arrives
  about 60 ps after the core tree at FF (171 hold delay cells on the rx_data inputs), and at the top scan_clk reaches
  each lane's rx tree about 230 ps before its core tree. No chain mixes the two, so shift is safe, but a capture cycle
  with scan_clk would see that skew at the rx-to-core synchronizers.
- The scan run drives core_clk with the same waveform as scan_clk, so a fault that picks core_clk at the root mux in
  test mode would not be seen, and AXI writes in test mode are not tested. The bench measures latency on tone 0 of
  its probe symbols only, because cycle 0 is not visible at the ports.
- Each ECO stage's detailed routing passes over the whole level, about ten minutes for a dozen nets.

## Tools

Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog, KLayout and the machine's `signoff`
command (sign-off 1.6d), with the ASAP7 platform of OpenROAD-flow-scripts. The flow runs four threads per tool and
eight for detailed routing.
