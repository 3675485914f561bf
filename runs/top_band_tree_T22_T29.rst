Register tree for the band (T22 to T29, judged at global routing)
=================================================================

Why
---

Clean run C5 (T20) met every limit of the sign-off command but left the
core_clk skew across the hierarchy at 120.4 ps at SS and 105.1 ps at TT,
against the specification's 100 ps. ``make measure-top`` on T20 read the
axi_clk registers earliest (365.8 to 387.5 ps), the lanes' registers from
416.4 to 455.8 ps, and the top's own registers and SRAM read clocks up to
486.2 ps. The tree builder had made one generic tree over the whole band,
whose cluster drivers stood at its H-tree's taps up to 63 um from their
leaves, with leaf nets across the SRAM rows. Four attempts that changed that
tree after it was built did not hold (T12, T15 to T17, T21).

What changed
------------

The tree stage now builds the top's core_clk register tree by hand
(flow/tourmaline_bfe/cts.tcl, "Build the core_clk register tree for the
band"): the registers of each of the eight columns are split by halves into
branches of about 120 and leaves of at most 20, every buffer stands on the
register nearest the centroid of its loads, and a binary trunk of BUFx16f
reaches one tap per column. Each SRAM read clock gets a BUFx8 beside its pin
on its column's tap. The axi_clk registers keep the tree builder's tree.

Every trial below ran the tree and global-route stages (and the four repair
stages on the global routes) from C5's placement in a scratch build folder.
Each was judged with ``make measure-top-clock MEASURE_TOP_STAGE=5_groute``,
which now writes the netlist and the global-route parasitics of the stage
for the flat reading (one corner a session, the lanes' extracted SPEF), and
with the flow's own figures in ``5_groute_clock_tree.txt`` (two corners in
one session, which read the axi_clk group about 20 to 55 ps early).

Trials
------

Figures at SS from the flow's report, except the last two rows, which are
``make measure-top-clock`` on the global routes (C5's global routes were
measured the same way). Lanes 0 and 1 are the latest lanes where their pins
are late; "lanes" gives the latest lane register.

==========  ==========================================  ===================  ===================  ===================  ==============
trial       change from the one before                  top registers        lane pins            SRAM read clocks     setup after the
                                                                                                                       repair stage
==========  ==========================================  ===================  ===================  ===================  ==============
C5 (T20)    generic tree over the band                  408.5 to 480.3 ps    239.5 to 252.9 ps    438.2 to 483.5 ps    +10.1 ps
T22         band tree, trunk in the strip under the     433.0 to 463.2 ps    241.2 to 245.6 ps    445.5 to 460.5 ps    -20.3 ps
            SRAMs, no lead
T23         12 ps lead on the lanes                     408.2 to 440.1 ps    241.4 to 263.1 ps    up to 435.8 ps       stopped
                                                                                                                       (GRT-0228)
T24         trunk in the channels, at one height        398.4 to 425.6 ps    241.4 to 259.0 ps    407.0 to 426.1 ps    -28.4 ps
T25         T24 with clocks on M6 and M7 only           n/m                  n/m                  n/m                  global routing failed, 21
                                                                                                                       gcells over capacity (1,658 s)
T26         T24 with a BUFx4 ahead of the axi_clk tree  n/m                  n/m                  n/m                  global routing failed, 3
                                                                                                                       gcells over capacity on M6 over
                                                                                                                       beam 1's SRAM
T27         T26 with the trunk's levels 4 um apart      408.1 to 433.3 ps    241.1 to 263.0 ps    417.7 to 431.0 ps    -25.5 ps
T28         T27 with two INVx4 for the BUFx4            405.6 to 433.6 ps    241.6 to 265.4 ps    n/m                  -26.8 ps
T29         T28 without the cells ahead of the          405.8 to 431.9 ps    243.9 to 249.4 ps    414.6 to 429.5 ps    see below
            axi_clk tree, lane trunk 11.5 um above
            the pins
==========  ==========================================  ===================  ===================  ===================  ==============

===========================  ==================  =========  =========  =========  =========
``make measure-top-clock``   C5 (T20)            T22        T27        T28        T29
on the global routes, SS
===========================  ==================  =========  =========  =========  =========
core_clk skew                112.7 ps            87.5 ps    65.2 ps    76.0 ps    80.2 ps
axi_clk registers            402.8 to 423.4 ps   404.5 to   434.4 to   433.1 to   407.2 to
                                                 425.3 ps   454.7 ps   453.6 ps   426.3 ps
latest top sink              515.5 ps            492.0 ps   460.5 ps   460.8 ps   459.0 ps
latest lane register         489.6 ps (lane 0)   479.3 ps   498.9 ps   507.1 ps   487.4 ps
                                                            (lane 0)   (lane 0)
===========================  ==================  =========  =========  =========  =========

Notes on the trials:

- T22's trunk in the strip under the SRAMs ran beside the lane trunk. From
  T23 on, the lane trunk's net to lanes 0 to 3 came out of global routing
  with more delay (22.5 ps on its 50 um run west against 9.4 ps east in
  T27), and lanes 0 and 1 were clocked 12 to 23 ps after the others. C5
  shows the same on a smaller scale (lane 0 13.4 ps after lane 5).
- T23's and T29's setup stages stopped once on GRT-0228 in the incremental
  router (an edge usage of 65534 at the north-west corner, an underflow).
  The stage now routes every net again after such a fault and repairs once
  more (flow/tourmaline_bfe/hold.tcl); T29 ran that way.
- T25 put every clock net that drives buffers on M6 and M7 only, to keep
  the trunks out of the crowded M4. Global routing dropped the rule of two
  nets and still ended with 21 gcells over capacity, so the clock layers
  stay M4 to M7.
- T27 and T28 raised the axi_clk group by 31 and 30 ps on the global
  routes, with a BUFx4 or two INVx4 ahead of its tree's root, where the tree
  stage's estimate had read 24.5 and 12.2 ps: the first cell there sees the
  slow edge at the end of the 45 um run from the clock gate. On C5's
  figures that would put the latest axi_clk register at about 418 ps once
  routed, 2 ps under its limit, so no cell goes there.
- A trial of the tree stage with the axi_clk leaves balanced from 5 ps
  instead of 10 ps (T30) put a BUFx4 on four leaves 5 to 8 ps early, which
  then stood 17 to 20 ps late. It was stopped after the tree stage.
- T31 let each lane trunk buffer of the second level drive its four lane
  pins directly, to save one stage. On the global routes the pins spread
  from 225.2 to 256.1 ps (T29: 243.9 to 249.4 ps), lanes 0 and 1 latest
  again, so it was stopped there.

T29 routed
----------

T29 went on to detailed routing and the timing ECO in its scratch folder.
``make measure-top-clock`` on its routed, extracted database before the ECO
(5_route, netlist written from it) read:

==========================  ===================  ===================  ===================
figure                      SS                   TT                   FF
==========================  ===================  ===================  ===================
core_clk skew across the    93.8 ps              82.5 ps              76.0 ps
hierarchy (C5: 120.4,       (C5: 120.4 ps)       (C5: 105.1 ps)       (C5: 97.2 ps)
105.1, 97.2 ps)
core_clk insertion          462.3 ps             352.1 ps             290.4 ps
top's sinks                 368.5 to 412.9 ps    269.6 to 308.4 ps    214.3 to 251.3 ps
axi_clk registers and       363.6 to 390.1 ps    268.8 to 286.5 ps    214.3 to 228.3 ps
write clocks
==========================  ===================  ===================  ===================

At SS the lanes' registers arrive from 417.9 (lane 4) to 462.3 ps (lane 3),
and lanes 0 to 3 about 20 ps after lanes 4 to 7. The lane trunk's delays at
SS on the extracted wires show it at every level of the west half::

    lane_trunk/Y      109.1 ps   -> lane_trunk_0/A 134.1 ps, lane_trunk_1/A 129.2 ps
    lane_trunk_0/Y    172.3 ps   -> lane_trunk_0_0/A 181.9 ps
    lane_trunk_1/Y    164.3 ps   -> lane_trunk_1_1/A 170.9 ps
    u_lane0/core_clk  225.0 ps      u_lane7/core_clk  209.8 ps

The net from lane_trunk_0 to lanes 0 to 3 carries 18.8 fF of wire, the net
from lane_trunk_1 to lanes 4 to 7 11.4 fF. The top's registers came out of
detailed routing 46 ps earlier than on the global routes, the lanes 25 ps
earlier, so the 12 ps lead of the tree stage is now about 20 ps more than
needed; the top's sinks still lie inside the span of the other groups.

Conclusion
----------

The band's register tree removes the cause found in C5: the top's own
registers and SRAM read clocks no longer set the late end. Across the
trials with the tree in the channels (T24, T27, T28, T29) the latest top
register on the global routes moved only between 425.6 and 433.6 ps while
the stages upstream changed, where the tree builder's tree had moved 65 ps
in T21. On T29's extracted routes the skew across the hierarchy passes at
every corner before the ECO (93.8, 82.5 and 76.0 ps). It is now set by the
lanes' latest register against the earliest axi_clk register, with 6.2 ps
to spare at SS, and the lane trunk's west half costs about 20 ps of it.

T29's timing ECO did not get through its first stage. The stage repaired
slew and setup at SS (-75.2 ps before, -11.1 ps after on its estimates,
338 new or resized cells, 851 nets to route again, 1 detour), and detailed
routing then left the same 2,094 violations after each round::

    eco: routing round 3 left 2094 DRC violations
    eco: 1054 nets named by the violations routed again
    eco: routing round 4 left 2094 DRC violations

Of these, 1,179 are shorts (for example between the repeater nets net5317
and net5459 on one M4 track at y = 153.46 um across column 0) and 568 end
of line keep-outs. In C5 the same stage left none after its first round.
The violations lie in the west of the band: 1,603 of the 2,094 between
x = 25 and 125 um, and most between y = 142 and 162 um, in the rows right
above lanes 0 to 3 and under the SRAMs, where ECO routes already detoured
in earlier runs. The band's trunks add double-spaced clock nets there
(``core_trunk_net`` is named in 26 violations), and the ECO's buffered nets
run through it (net4803, buffered halfway by eco_slew_1, in 26). After the fifth round the stage routed every signal net again on its
guides, and the sixth round still left exactly 2,094 violations, so they
do not come from the order in which the changed nets were routed. The run
was stopped there; the cause was not settled in this session. The band's tree therefore stays
selectable (``TOP_CTS_REGISTER_TREE=band``) and is not the default; the
default flow builds the tree builder's tree of release 1.0, and a tree
stage of each kind on C5's placement reproduced the tree stage logs of C5
and of T29 line for line.

Not done in these trials: the leaf nets are not routed under the clock rule
or ahead of the signal nets (they are short and stay in their columns), and
no trim by ECO was made. The check that the register tree's leaves still
hold every core_clk register after the axi_clk tree is built was added after
the first T22 attempt, where ``clock_tree_synthesis -repair_clock_nets``
rebuffered the register tree's root net and left 92 of 3,460 registers on
it; it has not been run on a bad input since.
