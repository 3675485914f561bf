# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Routed top level of T20 (clean run C5), the lanes in a row along the south edge and the SRAM band across the north](runs/tourmaline_bfe_final.png)

The design is **not signed off**. Clean run C5 of `make signoff` gives SIGNOFF PASS at both levels, with `--release` as
well, but the core_clk skew across the hierarchy is 120.4 ps at SS and 105.1 ps at TT against the specification's
100 ps. Every miss is listed in signoff/pending with its figure and cause.

Since release 1.0 the flow builds the top's core_clk register tree for the band by default
(`TOP_CTS_REGISTER_TREE=band`; `generic` gives release 1.0's tree): a trunk to one tap in each column of logic between
the SRAMs, and short branch and leaf nets inside each column (Tourmaline-BFE clocking, Tree structure at the top). In
trial T42, from C5's placement, the routed and extracted top read a core_clk skew of 91.4 ps at SS, 80.6 ps at TT and
74.6 ps at FF before its timing ECO and 92.7, 81.6 and 75.4 ps after it; every ECO stage routed clean, and the sign-off
command's layout and timing groups passed (setup +2.8 ps, hold +0.2 ps; record "Global routes by wire resistance (T36 to
T43)"). No clean run of `make signoff` has been made with it yet, so the table below gives release 1.0's figures.

## Targets and measured results

The figures come from C5 (lane L13, top T20) unless a row names another run, with setup at SS (0.63 V, 100 C), hold at
FF and extracted parasitics. The run table in runs/ describes each run.

| target | limit | measured |
|---|---|---|
| setup and hold, every mode and corner | met | lane +14.7 ps and +9.2 ps, top +33.4 ps and +4.6 ps |
| flat timing of the whole design | met | func +14.7 ps and +4.6 ps, shift +298.8 ps and +3.8 ps (setup and hold) |
| core_clk insertion and skew | 595 ps, 100 ps | 486.2 ps and **120.4 ps** at SS, **105.1 ps** skew at TT |
| axi_clk insertion and skew | 420 ps, 80 ps | 387.5 ps, 21.7 ps |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 263.1 ps, 22.4 ps |
| Gray pointer buses, each bit and bit to bit | 700 ps, 150 ps | 323.0 ps, 33.0 ps (read pointer) |
| slew and capacitance at the top | 320 ps | 0 pins over, worst 310.4 ps |
| skew at the top's port registers | 44.4 ps | 23.0 ps |
| utilization, lane and top band, placed | 58%, 53% | 54.9%, 53.8% (ceilings 58.06% and 54.16%, half an outline step over the target); 57.1% and 54.7% routed |
| SLVT share, lane and top | 28% | 9.9%, 4.5% |
| channels between lanes | 10 um | 5.112 um |
| static IR drop (VDD), lane and top | 0.5%, 2.5% | 0.47%, 1.69% (SRAMs at 5 mW) |
| cycle 0 to last beam at the north port | 26 cycles, constant | 23, spread 0 |
| MAC cycles per tone | 11 | 8 |
| random lane skews and rx_clk phases | constant latency, no overflow or underflow | 100 of 100 seeds, latency 23, 0 overflows and underflows (commit e2ae61e) |
| scan chains, lane and top | 4 and 36, none on a first stage | all flushed, 29,057 flops |
| coverage of lines and branches | 90% | top 99.78% and 99.37%, lane 100% |
| mutants caught at the release | the sign-off command's draw | top 30 of 30 and 19 of 20 control, lane 29 of 30 and 15 of 20 |
| DRC, LVS, hand-off views read back and timed | clean, every view | passed at both levels |
| power with the bench workload, TT | none | 181.5 mW, lane 11.0 mW |

## Release 1.0

Release 1.0 is commit e32fae8, and `make signoff` rebuilds it from a checkout of that commit. It was built by clean run
C5, started at 21:03:05 UTC on commit 3c94248 from an empty build folder in a clean checkout. The top's sign-off ran on
commit ef71a87, which changes no flow script or stage setting and removes the top's pending rows for setup and slew,
since nothing failed under them in the trial of the same ECO (T19). The later commits add records, documents and the
model check in CI and change nothing that `make signoff` builds or checks. C5 ended at 00:19:38 UTC, after 3 hours 16
minutes, with measure-top failed on the core_clk skew alone (record "Clean build C5 (L13, T20)").

| level | sign-off command | with `--release` | own checks |
|---|---|---|---|
| `bfe_lane` (L13) | SIGNOFF PASS, 26 checks | SIGNOFF PASS, 27 checks | all pass |
| `tourmaline_bfe` (T20) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | core_clk skew fails, the rest pass |

The core_clk skew and the lane's mutant survivors 90 and 102 remain open in signoff/pending. The RTL was frozen at
commit 37d9101 and has changed twice since for a failing test, in the release unit's flush window (a67a1f8) and the core
reset's timing at the AXI port (dcd0382), neither of which touches the lane.

## Using it

| command | what it does |
|---|---|
| `make lane-final`, `make top-final` | a level from RTL to GDS, in build/ |
| `make lane-handoff`, `make top-handoff` | the hand-off views, in build/handoff |
| `make ci` | the test command, which CI runs (about 14 minutes on commit ea3d074, with the top's placement) |
| `make signoff` | both levels to GDS, the sign-off command and every own check (about 3 hours 20 minutes) |
| `make measure-top`, `make handoff-check` and the others in `make help` | one own check alone |
| `make bench`, `make bench-seeds` | the testbench on the RTL, and the skew run over 100 seeds |
| `make runs-image` | the pictures of the routed top and lane in runs/ |

## Tools

Yosys 0.69 with read_slang, OpenROAD 26Q2, Verilator 5.046, Icarus Verilog, KLayout, ImageMagick, GNU make, Tcl,
Python 3 and the machine's `signoff` command (sign-off 1.6d). The flow reads the ASAP7 platform of
OpenROAD-flow-scripts from `$FLOW_HOME` (default /opt/orfs/flow) and runs four threads per tool, eight in detailed
routing.

## Known weaknesses

Tourmaline-BFE integration, Open items, describes each of them.

- The top's Liberty views read hold up to 4.8 ps optimistic at SS.
- The SRAMs over lanes 0 to 3 leave 5 um of rows above the lanes, where ECO routes detour.
- The top's ECO times its changed nets on placement estimates.
- Release 1.0's register tree (the tree builder's) leaves cluster buffers up to 63 um from their leaves and sets the
  core_clk skew at 120.4 ps.
- The band's register tree leaves 7.3 ps of the core_clk skew limit at SS (T42): the lane trunk runs on M4 above the
  lanes, and lanes 0 to 3 arrive 14 to 20 ps after lanes 4 to 7. T42's setup and hold margins are +2.8 and +0.2 ps.
- ECO routing can stop on DRT-1231 (no pin access next to new cells); each stop costs a new session and one more
  detailed routing of the top (T45).
- The lane's mutants 7, 90, 93 and 102 survive at the release, and 90 and 102 show at no port.
- Lanes that overflow just after a flush command can land a symbol apart until a third flush.
- In a capture cycle on scan_clk, each lane's rx tree is clocked about 230 ps before its core tree.
- The scan run cannot see a root clock mux that picks core_clk in test mode, and AXI writes in test mode are untested.
- Each ECO stage's detailed routing takes about ten minutes for a dozen nets.

The documents are in doc/ and the run records in runs/.
