# Tourmaline-BFE

Tourmaline-BFE is the beam-domain PRACH and SRS extractor of a 32T32R O-RAN radio unit, one per 100 MHz carrier. It
takes eight 64b/66b lanes of frequency-domain samples (four antennas each), multiplies every tagged tone by a per-lane
weight set in a MAC array, sums the eight lanes into eight beams, accumulates PRACH occasions across their repetitions,
and streams the beams north as AXI4-Stream. It is built in ASAP7 at 1.125 GHz as one hardened lane partition
(`bfe_lane`, placed eight times) under the top level `tourmaline_bfe`, which holds the shared logic and 16 SRAMs.

![Routed top level of T65 (release 1.2, run C13), the lanes in a row along the south edge and the SRAM band across the north; each unit of the band in its own colour](runs/tourmaline_bfe_final.png)

Release 1.1 (commit ecc91d3) passed the sign-off command at both levels in clean run C9 of `make signoff` on that
commit, from an empty build folder, with `--release` as well, and every own check as it was then written; its
core_clk skew across the hierarchy is 91.3 ps at SS and 80.2 ps at TT against the specification's 100 ps. Its top
band, however, measured 53.8% utilization placed and 54.7% routed against the specification's 53%, which the check
then judged against an eased ceiling. Judged against 53% the top misses, so it is not signed off at that target
(signoff/pending). Release 1.2 mends four faults of the top's RTL. Its top is laid out to GDS in run C13 (T65), and
its sign-off run fails one item: setup at SS misses by 0.79 ps on the path from lane 7's scan_out[1] to the port
scan_out[29] (SIGNOFF FAIL: 28 checks passed, slack failed; every other own check passes but the
utilization figure, 56.48% routed against 53%). Release 1.2 is therefore not signed off. The setup miss now stands
in signoff/pending under the slack check's item, so a sign-off run of the same top reads it as open. The lane, whose
RTL release 1.2 leaves as it is, passed its sign-off run again in C10, with `--release`, and in C12. The top band's
53% utilization and the lane's mutant survivors 90 and 102 remain listed in signoff/pending.

## Targets and measured results

The figures are release 1.1's, from run C9 (lane L15, top T49), unless a row names another run, with setup at SS (0.63 V, 100 C),
hold at FF and extracted parasitics. The run table in runs/ describes each run.

| target | limit | measured |
|---|---|---|
| setup and hold, every mode and corner | met | lane +14.7 ps and +9.2 ps, top +2.0 ps and +3.6 ps (top an estimate, typical-only SRAM views); release 1.2 (C13) top -0.79 ps (a miss, listed) and +3.3 ps |
| flat timing of the whole design | met | estimate: func +14.7 ps and +9.2 ps, shift +298.8 ps and +9.2 ps (setup and hold) |
| core_clk insertion and skew | 595 ps, 100 ps | 462.4 ps and 91.3 ps at SS, 80.2 ps at TT, 74.0 ps at FF; release 1.2 (C13) 453.5 ps and 65.2 ps at SS, 58.7 ps at TT, 56.9 ps at FF |
| axi_clk insertion and skew | 420 ps, 80 ps | 392.3 ps, 24.8 ps |
| rx_clk insertion and skew in the lane | 350 ps, 80 ps | 263.1 ps, 22.4 ps |
| Gray pointer buses, each bit and bit to bit | 700 ps, 150 ps | 323.0 ps, 33.0 ps (read pointer) |
| slew and capacitance at the top | 320 ps | 0 pins over |
| skew at the top's port registers | 44.4 ps | 9.3 ps |
| utilization, lane and top band | 58%, 53% | lane 57.1% routed; top 54.7% routed (53.8% placed), a miss; release 1.2 55.57% placed (C12) and 56.48% routed (C13), a miss |
| SLVT share, lane and top | 28% | 9.9%, 4.3% |
| channels between lanes | 10 um | 5.112 um |
| static IR drop (VDD), lane and top | 0.5%, 2.5% | 0.47%, estimate 1.68% (SRAMs at 5 mW); release 1.2 (C13) 1.66% |
| cycle 0 to last beam at the north port | 26 cycles, constant | 23, spread 0 |
| MAC cycles per tone | 11 | 8 |
| random lane skews and rx_clk phases | constant latency, no overflow or underflow | 100 of 100 seeds, latency 23, 0 overflows and underflows (commit 9f307e3) |
| scan chains, lane and top | 4 and 36, none on a first stage | all flushed, 29,057 flops |
| coverage of lines and branches | 90% | top 99.78% and 99.37%, lane 100% |
| mutants caught at the release | the sign-off command's draw | top 30 of 30 and 19 of 20 control, lane 29 of 30 and 15 of 20 |
| DRC, LVS, hand-off views read back and timed | clean, every view | passed at both levels; release 1.2's top (C13) too |
| power with the bench workload, TT | none | estimate 181.3 mW, lane 11.0 mW; release 1.2 (C13) 181.7 mW |

## Release 1.2

Release 1.2 mends four faults of release 1.1's top level. The lanes' RTL, the ports, pin order, outline, clocks,
modes, latency and the beam stream's format are those of release 1.1.

- A PRACH tone that its occasion's first repetition never reached (that symbol abandoned or flushed before it) added
  an accumulation word that an earlier occasion had left. The occasion map now counts the tones that the running
  occasion has reached and reads a word only below that count, and PRACH_LAST and PRACH_LOST report a lost repetition
  (Tourmaline-BFE specification, Lost repetitions; Tourmaline-BFE interface, Registers).
- A tone released as the last lanes of the set went down reached none of them and left with I = Q = 0 on every beam.
  The release unit now checks that a lane of the set read both of the tone's words, and a tone that none read is not
  sent and not counted (Tourmaline-BFE specification, Release unit).
- An SRS entry whose configured last tone another entry or the running occasion took never ended with `beam_tlast`.
  `beam_tlast` now marks the last tone that each entry keeps (Tourmaline-BFE specification, Beam stream).
- A lane that was disabled while up kept the words that nobody read, and when enabled again it joined with them, so
  tone 0 of the next symbol could carry its products of an earlier symbol. Such a lane now flushes its own words up to
  its next SOS before it joins, and a start while the unit is idle waits for that flush (Tourmaline-BFE specification,
  Release unit).

The bench has a test for each fault that fails before its mend (records "Release 1.2 clean run C10 (L16, T50 to T55)"
and "Release 1.2 run C12 (T61)" give the failing lines). The utilization check judges the specification's 53% and 58%
on the final databases, and the floorplan check in CI the placed figures; the top's floorplan keeps the die at the
specification's area. Release 1.2 is laid out by a new run of the whole flow, not
by the functional ECO on release 1.1's top that was first planned: the ECO's patches and scripts stay in eco/, outside
the build and CI, and run at commit 4f3d432 (`make eco-src`, `make eco-route` and the others in that commit's
`make help`; Tourmaline-BFE functional ECO for release 1.2).

Release 1.2 has no release commit and is not signed off. Its top was laid out in run C13 (record "Release 1.2
trials T62 to T64 and run C13 (T65)"): in a clone whose build folder held C12's lane (L16) and top, the ECO stages ran
on the routes of C12 (T61), whose route stage had left 19 violations; the first ECO stage routed the top without a
violation, and every later stage did the same. The route stage now hands the violations that it leaves to the ECO
stages (commit 7a9bd07); its stamp in C13 was written for C12's database without running it again, since the stage
differs from C12's only in not stopping on them. No clean `make signoff` of release 1.2 from an empty build folder
has been run, so that C12 and C13 are repeated from the committed files is expected, not shown. The earlier runs are recorded in "Release 1.2 clean run C10 (L16,
T50 to T55)", "Release 1.2 top routing (T56 to T60) and run C11" and "Release 1.2 run C12 (T61)".

| level | state at the end of the session |
|---|---|
| `bfe_lane` (L16, same figures as L15) | SIGNOFF PASS, 27 checks in C12's `make signoff`; in C10 with `--release` and the locked limits, SIGNOFF PASS, 28 checks; measure-lane (57.07% against 58%), scan-shift-lane and reset-x pass |
| `tourmaline_bfe` (T65, run C13 on commit 06594dd) | from C12 (T61): band 55.57% placed, routes with 19 violations; ECO stages: none left, setup -0.3 ps at SS after the second touch-up; final database and GDS. Sign-off run: SIGNOFF FAIL, 28 checks passed, `slack` failed on one item (output setup at SS, -0.79 ps, u_lane7/scan_out[1] to scan_out[29]); hold +3.3 ps (shift, FF), DRC and LVS clean, IR 1.66%, 181.7 mW. measure-top: core_clk skew across the hierarchy 65.2 ps at SS, 58.7 ps at TT, 56.9 ps at FF; flat timing met; utilization 56.48% routed against 53% (fails, listed). scan-shift-top (36 chains, 29,165 flip-flops) and handoff-check pass |

Release 1.1 stays buildable from its commit: `git checkout ecc91d3` in a clean clone with an empty build folder, then
`make signoff` (or `make lane-final top-final` for the layout alone).

## Release 1.1

Release 1.1 is commit ecc91d3. It builds the top's core_clk register tree for the band (a trunk to one tap in each
column of logic between the SRAMs, with short branch and leaf nets; Tourmaline-BFE clocking, Tree structure at the
top), routes each ECO round that the router stops in a new session, splits long wires on setup paths that the ECO's
repair leaves below zero, and repairs shift hold to 15 ps. It is signed off by clean run C9, recorded in "Release 1.1
clean run C9 (L15, T49)": `make signoff` in a new clone of ecc91d3 with an empty build folder, from 23:25 UTC on
2026-12-26 to 03:04 UTC (3 h 39 min), ended with "signoff: every check passed". The two `--release` runs ran beside
it on the same build. The earlier runs of release 1.1 (C6 to C8, recorded in "Release 1.1 runs C6 to C8 (L14, T46 to
T48)") built the same layout: C9's final DEFs equal C8's. The commits after ecc91d3 change the run records and documents
only.

| level | sign-off command | with `--release` | own checks |
|---|---|---|---|
| `bfe_lane` (L15) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks | all pass |
| `tourmaline_bfe` (T49) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | all pass |

| core_clk across the hierarchy | SS | TT | FF |
|---|---|---|---|
| release 1.0 (C5): skew, latest insertion | 120.4 ps, 486.2 ps | 105.1 ps, 371.5 ps | 97.2 ps, 308.0 ps |
| release 1.1 (C9): skew, latest insertion | 91.3 ps, 462.4 ps | 80.2 ps, 351.4 ps | 74.0 ps, 289.4 ps |

Release 1.0 is commit e32fae8, built by clean run C5 (record "Clean build C5 (L13, T20)"). It passed the sign-off
command at both levels, with `--release`, but not the core_clk skew (120.4 ps at SS), and is not signed off.

## Using it

| command | what it does |
|---|---|
| `make lane-final`, `make top-final` | a level from RTL to GDS, in build/ |
| `make lane-handoff`, `make top-handoff` | the hand-off views, in build/handoff |
| `make ci` | the test command, which CI runs (about 17 minutes on commit 06594dd, beside the top's hand-off stages of run C13) |
| `make signoff` | both levels to GDS, the sign-off command and every own check (3 hours 39 minutes in C9 for release 1.1) |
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
- The band's register tree leaves 8.7 ps of the core_clk skew limit at SS (T48): the lane trunk runs on M4 above the
  lanes, and lanes 0 to 3 arrive 14 to 20 ps after lanes 4 to 7 (T42).
- Release 1.2's top misses setup at SS by 0.79 ps on the path from lane 7 across the die to the west port
  scan_out[29] (release 1.1: +2.0 ps); neither the resizer nor more repeaters on that path mended it in C13.
- The flow's shift sessions read hold into the axi_clk registers up to 11.3 ps better than sign-off, so the shift hold
  stage repairs to 15 ps.
- ECO routing can stop on DRT-1231 (no pin access next to new cells); each stop costs a new session and one more
  detailed routing of the top (T45).
- The lane's mutants 7, 90, 93 and 102 survive at the release, and 90 and 102 show at no port.
- Lanes that overflow just after a flush command can land a symbol apart until a third flush.
- In a capture cycle on scan_clk, each lane's rx tree is clocked about 230 ps before its core tree.
- The scan run cannot see a root clock mux that picks core_clk in test mode, and AXI writes in test mode are untested.
- Each ECO stage's detailed routing takes about ten minutes for a dozen nets.
- Release 1.2's larger occasion map and the AXI slave lie on both sides of a combiner SRAM, and several hundred nets
  cross there, on M6 over the SRAM and on M2 and M4 in the 7.5 um of rows below it (beam 1 in T57 to T60, beam 0 in
  C12: 743 nets at x = 45.5 um, 144 of them between the AXI slave's two halves). The first pass of detailed routing
  leaves a few M6 shorts over that SRAM after twelve iterations (7 in C12) and needs 28 to clear them (T64); the
  route stage's clean-up turned C12's 7 into 19, and the first ECO stage's routing then cleared them (C13).
- A lane enabled again after holding words while disabled flushes them to its next SOS, so when the next symbol's
  SOS was already in its buffer behind the old words, that symbol goes on without the lane. While the unit is idle, a
  start waits for such a lane's flush; if no SOS reaches the lane, the start waits until an overflow of the set's
  lanes flushes every lane. A lane disabled and enabled again within about four word times, before any word shows
  in its count, is not marked as returning. These follow from the design and are not in the bench.
- The bench's re-enable rounds allow STROBE_ERROR after lane 6 is enabled again, and their outcome "cut after N tones"
  was seen only on the first version of the mend.
- The top band misses the specification's 53% utilization (signoff/pending), and the die is at its area limit.
- The bench's runs take 82 s together, over the sign-off command's guidance of 40 s, which slows gate simulation and
  mutants.
- The bench judges a tone that no lane read only in SRS symbols and in PRACH occasions of one repetition, and runs no
  long last-tone search at the 8-cycle release pitch of a symbol's start.
- The prach_loss run infers where a loss cuts a symbol from the beam words, within a window that assumes a tone is
  released within 120 ns of its words reaching the pins.

The documents are in doc/ and the run records in runs/.
