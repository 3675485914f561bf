Clean build, top clock leaves and ECO routing (L10, T10, T11)
=============================================================

The build folder was empty at the start: every stage ran from the committed
files. L10 is the lane built from RTL by ``make signoff`` on commit 31fb941
(run C1), in 41 minutes to its views. C1 stopped in the top's global routing
and was started again as C2 on commit 32d7e90, which reused L10's stages (the
lane's inputs were unchanged, and stages are skipped by content) and built
the top as T10. T10's first ECO stage could not finish its routing, so C2
ended with the lane signed off and no final top. T11 is T10 taken again from
global routing on commit 25883f5, in a second build folder that held copies
of T10's stages up to the clock trees.

Lane (L10)
----------

L10 came out identical to L9: 22,008 cells, 292 hold buffers, the same
sign-off figures. C2's lane checks all passed.

==========================================  ==========================
check (C2, commit 32d7e90)                  result
==========================================  ==========================
sign-off command                            SIGNOFF PASS, 27 checks
setup, hold (worst mode and corner)         +14.7 ps, +9.2 ps
power at TT, bench workload                 10.98 mW
IR drop                                     0.47%
mutants caught                              29 of 30
rx_clk insertion and skew, SS               263.1 ps, 22.4 ps
Gray buses, longest bit and skew, SS        323.0 ps, 33.0 ps
utilization, SLVT share                     57.1%, 9.9%
scan shift, four chains                     passed
four-state reset                            passed
==========================================  ==========================

Trunk rule and the parasitics estimate
--------------------------------------

C1's top tree stage gave the hand-built trunks a routing rule on M4 to M7
only, so that the ECO's router would no longer have to keep double spacing
next to the rails on M1 and M2. The global-route stage then crashed in the
parasitics estimate::

    Signal 11 received
     2# est::MakeWireParasitics::layerRC(int, int, sta::Scene*, odb::dbNet*, float&, float&) const

The estimate looks up the rule on every layer a route uses. The rule now has
an entry on every layer, with the default spacing below M4 (commit 32d7e90).

Late register leaves (T10)
--------------------------

The tree stage narrowed the axi_clk registers to 17.8 ps at SS in its
estimate by delaying 12 early leaves one stage each. On T10's detailed
routes the own clock measurement read core_clk 392.6 to 523.1 ps across the
hierarchy at SS, a skew of 130.6 ps against 100 ps. The bulk of the top's
registers lay between 420 and 470 ps; the tail came from seven leaves under
one level-4 buffer of the register tree (the occasion map and weight column
0)::

    clkbuf_4_0_0_register_root_net/Y (BUFx12)   35.1 fF   1250.1
    clkbuf_leaf_33_register_root_net/A          109.1 ps slew, 30.3 ps of wire
    u_occasion_map.srs_hit_q[6]_reg/CLK         523.1 ps at SS

The global-route stage already showed them (494 ps before its repair, 516.9
ps after, against 474.7 ps in the tree stage's estimate). That stage now
finds each register leaf whose registers' mean arrival is more than 30 ps
after the median leaf and upsizes its buffer and the buffer above to BUFx16f
(commit c21758f). On T10's trees that took the seven leaves from 467 to
512 ps down to 443 to 463 ps at the global routes, and the top's latest
register from 516.9 to 467.4 ps; re-feeding a leaf from the level above, the
second step, was not needed.

ECO routing (T10)
-----------------

T10's first ECO stage repaired setup from -180.7 ps to +11.5 ps at SS on the
extracted wires (209 new or resized cells, 374 nets to route again), but its
detailed routing stopped at 153 violations in each of three rounds. Most of
them were clock nets of the tree builder, which keep double spacing on every
layer, against VDD and VSS on M1 and M2, besides shorts and end-of-line
spacing around the new cells::

    Metal Spacing  net:VDD net:clknet_1_1_1_register_root_net
    Metal Spacing  net:VSS net:clknet_1_0_1_register_root_net
    Short          inst:u_combiner.g_beam[3].u_sram.u_macro net:eco_slew_26_net

The router rips up clock nets near the new cells, and at double spacing it
could not bring them back to their pins beside the rails. Every routed wire
already keeps the double spacing, so the ECO stage now sets every rule's
spacing below M4 to the default before it routes (commit 25883f5). C2 was
stopped there.

T11
---

T11 took T10's trees through the new global-route stage. Its own clock
measurement on the detailed routes (make measure-top-clock on 5_route, not a
sign-off run) met every clock limit at each corner:

===========================  ==============  ==============  ==============
clock, func                  SS              TT              FF
===========================  ==============  ==============  ==============
core_clk insertion, skew     488.7, 95.4 ps  366.8, 77.2 ps  297.1, 65.8 ps
axi_clk insertion, skew      414.5, 36.7 ps  304.8, 26.9 ps  243.3, 21.7 ps
rx_clk0 insertion, skew      265.1, 22.4 ps  189.6, 16.1 ps  147.8, 12.7 ps
===========================  ==============  ==============  ==============

(T10 on the same measurement: core_clk 523.1 ps and 130.6 ps at SS.) The
core_clk skew has 4.6 ps to spare and the axi_clk insertion 5.5 ps.

T11's detailed routing left no violation. Its first ECO stage, with the
relaxed clock rules, routed its 367 changed nets with 2 violations left
after the first round, both between one halfway slew buffer's net and lane
1's blockage on M2::

    violation type: Metal Spacing
        srcs: inst:u_lane1 net:eco_slew_10_net
        bbox = (57.0110, 109.1880) - (57.0240, 109.2060) on Layer M2

The buffer stood in the 5.1 um channel between lanes 0 and 1, where
legalization had put a halfway point that fell on the lane, and the second
round left the same two. The stage now moves a slew buffer's point that
falls on a lane or an SRAM, or in the channel beside one, 3 um past the
block's nearer edge, north or south (commit 1051ac9). The stage run again
then routed with no violation in one round.

Its extraction, however, read setup -666.0 ps at SS against +11.5 ps on the
placement estimate after the repair, with 54 pins over the slew limit, most
at the halfway buffers' inputs::

    eco_slew_34/A    320.00  2048.69  -1728.69 (VIOLATED)
    eco_slew_28/A    320.00  2009.21  -1689.21 (VIOLATED)
    eco_slew_29/A    320.00  1817.98  -1497.98 (VIOLATED)

The nets into those buffers are the first halves of the long nets that the
repair split, up to 179 um, and the incremental global route laid them on
M2 and M3 only (eco_slew_34's input net: guides on M1, M2 and M3 alone). The
stage's placement estimate assumes an average layer, so it read those nets
fast. 60 of the 367 changed nets were also counted as detours over 40 um.

A second try split each long net into pieces of at most 60 um instead of
halves (commit af90975, 36 nets split, 415 nets to route again). It routed
with no violation but read -1028.0 ps and 77 slew violations once
extracted, and 77 of the 415 nets had been counted as detours. The worst
pins sat on short nets with long guides, so the cause is the incremental
global route's detours rather than the pieces' length::

    eco_slew_10/A  2359.48 ps  net _11710_, pins 19 x 31 um, guides M3 167 um, M5 188 um
    wire5937/A     1621.65 ps  net net3609, pins 22 x 5 um, guides M3 303 um
    wire5890/A     1460.67 ps  net net3286, pins 28 x 0 um, guides M2 95 um, M3 293 um

The split was taken back (commit 785adb3). The ECO's global route runs
without layer adjustments, since the route stage's adjustments sent a fifth
of the changed nets on detours in T8, and it counts detours but does not
act on them. The run was stopped there; the remaining ECO stages, the fill,
the top's hand-off views and the top's sign-off were not run for T10 or
T11.

What is left open
-----------------

==================================================  ==========================================
item                                                state after T11
==================================================  ==========================================
core_clk skew across the hierarchy                  95.4 ps at SS on the routes (met)
axi_clk insertion                                   414.5 ps at SS on the routes (met)
router violations in the first ECO stage            0 (met)
setup after the first ECO stage                     -666.0 ps at SS, 54 slew pins (open);
                                                    -1028.0 ps, 77 in the second try
top sign-off, flat timing, scan shift of the top    not run on T10 or T11
==================================================  ==========================================

A trial at the ECO's global route (ECO_TRIAL, not committed) routed every
net again from scratch with the route stage's adjustments instead of
incrementally: 56 of the 367 changed nets still detoured, so incremental
routing is not the cause. The detoured nets all have their pins in the rows
just above lanes 0 to 3 (y from 142 to 172 um), and their guides run down a
channel between two lanes to the 2.7 um strip below the lane row and back::

    net5930           pins 47,148 to 121,148 um   guides 6,0 to 121,150 um
    eco_slew_15_net   pins 81,146 to 121,151 um   guides 55,1 to 121,160 um
    g_column[1].u_column.cmd_tagged
                      pins 81,142 to 112,145 um   guides 55,1 to 112,153 um

Those rows carry the lanes' north pins and the ECO's new cells (the slew
buffers of the lane inputs stand there, and the move off the lanes puts
more there), and the global router finds its spare capacity through the
channels instead. A second trial (also not committed) held back 95% of the
horizontal layers' capacity in the strip below the lanes and of the vertical
layers' in the seven channels between lanes (set_global_routing_region_adjustment
before the incremental route): 34 of the 367 nets still detoured, the rest
down the strip west of lane 0 (x about 6 um) and the channel east of lane 0
(x about 51 um) and along the strip below the lanes. A third trial closed
the strip's horizontal layers and every layer of all nine channels (the
seven between lanes and the strips west and east of the row) with an
adjustment of 1.0: 29 of 367 still detoured, through the same channel and
strip, so the incremental route does not keep out of a region whose
capacity is adjusted to nothing. The next step is to keep those runs out by
routing blockages over the channels and the strip in the ECO session only,
or to spread the ECO's new cells over more rows, judged at the ECO's global
route by its detour count.
