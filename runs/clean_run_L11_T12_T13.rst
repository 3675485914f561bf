Clean build C3 and the top's ECO margin (L11, T12, T13)
=======================================================

``make signoff`` ran from an empty build folder in a clean checkout (run C3),
started at 10:30:42 UTC on commit 054def6. While the lane was being built,
the checkout was updated three times in the same build folder: to 2c57d61 at
10:52 (the top's global-route stage), to f65a42c at 11:03 (the lane's own
bench and two documents, the Tourmaline-BFE specification and
Tourmaline-BFE) and to 017b3ed at 11:12 (the top's global-route and repair
stages). Each update came before any stage or check that reads the changed
files had run. Stages are skipped or rerun by the content of their inputs,
so the result is that of a clean run on 017b3ed. L11 is its lane and T12 its
top.

T13 is T12's detailed routes (copied from C3, identical inputs) taken through
the four ECO stages again with the setup repair aiming 90 ps high instead of
10 ps (commit 0ecf48f), then to its final database, views and sign-off, in a
second build folder.

Lane (L11)
----------

L11 came out identical to L10 (the same sign-off figures to the last digit
in runs/signoff.csv). Every lane check of C3 passed: SIGNOFF PASS with 26
checks (setup +14.7 ps, hold +9.2 ps, mutants passed with the lane's own
bench included), rx_clk insertion 263.1 ps and skew 22.4 ps at SS, both Gray
pointer buses within their limits, utilization, the four scan chains
(1,411, 576, 576 and 577 flip-flops) and the four-state reset. The lane took
38 minutes to its final database and 1.7 to its views.

Top (T12)
---------

=====================================  ===================  ==================
stage                                  setup at SS (ps)     hold (ps)
=====================================  ===================  ==================
placement, after repair (estimate)     +0.2                 -24.1 at FF
tree stage (estimate)                  +12.2                -68.0 at FF
first global route                     -137.9               -111.2 at FF
global-route stage, after leaf edits   -156.0               -111.6 at FF
setup stage (global routes)            +9.9                 -19.0 at SS
hold stages (shift SS, shift FF,       +169.1 at FF         +10.0 at FF (func)
func FF)
detailed routing (extracted)           -70.9                -31.1 at FF
ECO, setup at SS                       -60.7 (+11.5 est.)   +29.3 at SS
ECO, hold at FF                        +183.5 at FF         +4.6 at FF
ECO, shift hold at FF                  +852.3 at FF         +3.6 at FF
ECO, slews at SS                       -60.8                +29.5 at SS
=====================================  ===================  ==================

The global-route stage found 31 of 174 register leaves more than 30 ps after
the median (442.1 ps), at 472 to 541 ps, most of them under the level-4
buffers whose nets cross the SRAM band (see "Top repairs before detailed
routing (T12)"). Upsizing them and their parents (36 buffers to BUFx16f) took
them to 444 to 477 ps and the flow's core_clk skew at SS from 132.2 to 68.1
ps. Detailed routing left no violation and 65 pins over
the slew limit (most on the scan_en net, which is under case analysis), where
T11 had 173; its flow report read core_clk 384.2 to 455.5 ps at SS (skew
71.2 ps) and axi_clk 344.5 to 362.7 ps. No ECO stage detoured a net: 36, 204,
310 and 0 nets were routed again, each with 0 detours over 40 um, so none
needed the full global route.

The first ECO stage's setup repair (VT swaps and resizes, 14 cells added)
read +11.5 ps on its estimates and -60.7 ps once extracted, on the same path
as before the repair::

    Startpoint: u_tag_delay.beam_read[5]_reg
    Endpoint: u_combiner.old_q[54]_reg
    -60.7   slack (VIOLATED)

The top's sign-off run on T12 ended with slack open (that path) and
crossings failed: the functional SDC's false path on the scan inputs' setup
makes them asynchronous inputs, and the 32 crossings from scan_in to the
lanes' scan_in pins were not listed. The entry was added to the sign-off
configuration after C3 (commit 0f4360f).

T13: the ECO's setup margin
---------------------------

With the setup repair aiming 90 ps high on T12's routes, the resizer stopped
at +34.1 ps on its estimates and changed 590 nets (0 detours); the extraction
read +35.1 ps. The later ECO stages kept it (+35.4 ps at SS after the last).

=====================================  ===================  ==================
stage (T13)                            setup at SS (ps)     hold (ps)
=====================================  ===================  ==================
ECO, setup at SS                       +35.1 (+34.1 est.)   +28.8 at SS
ECO, slews at SS (last stage)          +35.4                +29.5 at SS
=====================================  ===================  ==================

T13's sign-off run passed 27 of 28 checks: setup +35.4 ps at SS, hold +4.6
ps at FF, port skew 25.2 ps, IR drop 1.69%, DRC, LVS and the crossings with the
scan inputs listed. It failed levels, whose one item reads::

    bfe_lane  no run of its own has judged this GDS

The trial folder's lane is L10's (its database is byte-identical to L11's,
its GDS a second stream of it), and no lane sign-off ran in that folder, so
T13 is not signed off. Its power figure (93.9 mW) leaves out the lanes for
the same reason. The own checks on T13:

==========================================  ======================================
check                                       T13
==========================================  ======================================
core_clk insertion and skew at SS           506.1 ps, 108.0 ps (skew over 100 ps)
core_clk at TT, FF                          387.7 ps, 92.8 ps; 320.9 ps, 84.0 ps
axi_clk at SS                               417.7 ps, 45.0 ps
rx_clkN at SS                               264.1 ps, 22.4 ps
flat timing, func                           setup +14.7 ps at SS; hold -5.0 ps at FF
flat timing, shift                          hold -5.0 ps at FF
utilization, SLVT share                     54.7%, 4.3% of 21,650 cells
scan shift                                  36 chains passed
hand-off views                              read back and timed (both levels)
==========================================  ======================================

The flat hold misses are on the lanes' psum_data registers into the columns'
col_psum registers, which the lane views time at +4.6 ps::

    Startpoint: u_lane1/u_psum_output.psum_data[45]_reg
    Endpoint: g_column[1].u_column.col_psum[45]_reg
    -4.9   slack (VIOLATED)   (T12, func, FF)

C3's own checks on T12 read the same skew (108.1 ps), flat hold -4.9 ps at FF
in both modes and flat setup -60.8 ps; utilization (54.7%), scan shift (36
chains, 29,057 flip-flops) and the hand-off check passed.

Stage times
-----------

Top, C3 (T12): synthesis 13 s, floorplan 15 s, power grid 45 s, placement
99 s, tree stage 304 s, global routing 396 s, setup and hold stages 151 s,
detailed routing 1,847 s, ECO stages 1,632, 1,133, 1,059 and 29 s, final
33 s, views 6 minutes. With the lane's 40 minutes before it, the top's final
database was written at 13:06 UTC, 2 hours 36 minutes after the start.
