Tourmaline-BFE floorplan
========================

The floorplan follows the data. Lane words enter at the south edge, each lane
partition carries its samples north through its front end, elastic buffer and
MAC array, and the shared logic in a band along the north edge sums the lanes
and sends the beams out at the north pins. The eight partitions (``u_lane0``
to ``u_lane7``, lane 0 at the west) stand in a row just above the south core
edge, and the band above them holds all sixteen SRAMs and the top's logic.

Every measured figure below names the run that produced it, as listed in the
run table (Runs). Coordinates are in micrometres from the die's south-west
corner.

Die and core
------------

==================  =================  ==============================================
item                size (um)          derivation
==================  =================  ==============================================
die                 410 x 193.32       2.12 : 1, the sum of the rows below
core margin         1.08               four rows on every side, at both levels
core                407.808 x 191.16   whole sites and rows inside the margins
port buffer strip   1.62 high          four rows for the south port buffers and two
                                       free rows under the lanes
partition           45 x 140           from the lane's placed cell area at 58%
partition core      42.822 x 137.7     793 sites by 510 rows inside the margins
channel             5.112 wide, 7      lane pitch 50.112 less the lane width
end strip           5.832 west,        what the centred lane row leaves of the core
                    6.192 east
band                407.808 x 49.54    from the top's cells and SRAMs at 53%
==================  =================  ==============================================

The die height is 1.08 + 1.62 + 140 + 49.54 + 1.08 = 193.32 um. The lane
pitch is snapped to the 0.432 um grid on which the lanes' pins meet the top's
tracks. The lane row is centred in the core with its origin on the same
grid, so the two end strips differ by 0.36 um.

The south ports of the top each need a buffer, and without the strip their
only rows would be in the band, 140 um away. The strip's four rows take these
buffers, and the two rows above it are left free for the wires into the
lanes' south pins, so the lanes stand at y = 2.7, 1.62 um above the south
core edge.

Utilization
-----------

A partition's utilization is its cell area, taps included, over its core.
The top's is measured over the band from the lanes' north edge to the north
core edge, with the top's cells and the SRAMs, because the channels and end
strips carry hard placement blockages and hold no cells.

=============  ============================================  ===================
level          arithmetic                                    result
=============  ============================================  ===================
``bfe_lane``   3,434.5 um2 of placed cells with taps over    45 x 140 um, 58.2%
               a core of 42.822 x 137.7 = 5,896.6 um2.       (run L4)
band           2,840 um2 of placed cells with taps plus      407.808 x 49.54 um,
               8 x 280.9 + 8 x 702.2 = 7,865 um2 of SRAM     53.0% (run T3)
               is 10,705 um2.
               At 53% that needs 20,198 um2, which at
               407.808 um wide is 49.53 um high.
=============  ============================================  ===================

The SRAM areas are 8.36 x 33.6 = 280.9 um2 for ``fakeregfile_128x64`` and
16.72 x 42.0 = 702.2 um2 for ``fakeram_256x64``.

The lane's width is fixed by the 50 um lane pitch, so only its height follows
from the cell area. Every flip-flop is a scan flip-flop (SDFH) from the
floorplan stage on, with SI tied low until the chains are stitched after a
first global placement, so the lane is sized with its scan multiplexers, the
SI ties and the ``scan_en`` tree. The 140 um outline puts it at 58.2%, where a
136 um one would give 59.8%.

The floorplan script sizes the band before placement. It takes the SRAMs and
1.16 times the top's cell area after the scan swap, because the top's cells
grow by about 16% from there to the placed design (``scan_en`` tree, port
buffers and timing repair). The north core edge lies at 1.08 + 0.27 n um,
and the SRAM pins, flush with that edge, land on the M4 tracks only when the
edge is a multiple of the 0.048 um track pitch. That holds for every eighth
row count, so the band's height can only change in steps of eight rows
(2.16 um), and 49.54 um is the step nearest 53%. The steps on either side,
47.38 and 51.70 um, would place the band at 55.4% and 50.8%, and the larger
one would take the die over the specification's die area limit.

The floorplan script takes no row count that would take the die over the
specification's area of 79,262 um2, which then wins over the 53% target. For
release 1.2, whose top has 17,860 synthesized cells against release 1.1's
16,607, the count nearest 53% would have given a band of 51.70 um and a die
of 410 x 195.48 um, so the band stays at 49.54 um.

Both targets are judged on each level's final database, the one that ships,
by the own measurement (``make measure-lane`` and ``make measure-top``). The
measurement also reports the placed figure without judging it, and the
floorplan check (``make lane-check`` and ``make top-check``, both in CI)
prints the placed figure and the target. The figures are listed below.

=============  ==================  ==================  ======
level          placed              final               target
=============  ==================  ==================  ======
``bfe_lane``   54.88% (L13)        57.07% (L13, L16)   58%
band           53.79% (T20)        54.71% (T20)        53%
band, 1.2      55.2% (T55)         not measured        53%
=============  ==================  ==================  ======

The band grew by 0.92 points from placement to the final database of T20,
55% of it in hold buffers and 30% in clock buffers. The band misses the
target in both releases, and the miss stands in the project's pending list
(signoff/pending). Meeting 53% with release 1.2's cells would need about 450
um2 less cell area in the band at placement.

Partition row
-------------

Lane L is placed unmirrored (R0) at x = 6.912 + 50.112 L, y = 2.7. The seven
channels and the two end strips carry hard placement blockages over the
height of the lanes, and the rows from the top of the port buffer strip to
1.08 um above the lanes are removed, so that the top's placer cannot spread
band logic into the partition row. Each south port of the top stands
directly below the lane pin that its net reaches.

Inside a partition, the ``rx_clk`` logic (front end and buffer storage) sits
at the south next to its pins, with the buffer's read side and the
synchronizers beside the storage. The MAC array sits at the north, next to
the weight inputs and the partial-sum outputs.

.. figure:: ../runs/bfe_lane_final.png
   :width: 265px
   :alt: Routed lane partition of run L13

   Routed ``bfe_lane`` of run L13, north at the top

The picture (runs/bfe_lane_final.png) shows the routed lane of run L13 and
is drawn by ``make runs-image`` from its final database. The MAC array's
cells are green, the ``rx_clk`` tree's cells and nets from the ``rx_clk`` pin
to the register clock pins are cyan, the 32 synchronizer flip-flops are
yellow, and the red markers on the north and south edges are the signal
pins. The MAC array fills the north and reaches down the east side to about
15 um above the south edge, the tree covers the buffer storage in the
south-west, and most synchronizers stand between the two, 36 to 52 um above
the south edge.

Band
----

The band is a row of eight columns at the lane pitch, each over its lane and
reaching to the middle of the channels beside it. Column L holds lane L's
weight SRAM at its west side and beam L's accumulation SRAM at its east side,
both flush with the north core edge (y = 192.24).

==================  ========================  ============  =========================  ===========
use                 macro                     size (um)     lower left corner          orientation
==================  ========================  ============  =========================  ===========
lane L weights      ``fakeregfile_128x64``    8.36 x 33.6   4.914 + 50.112 L, 158.64   MY, pins east
beam L sums         ``fakeram_256x64``        16.72 x 42.0  37.206 + 50.112 L, 150.24  R0, pins west
==================  ========================  ============  =========================  ===========

The kit's SRAMs have all their signal pins on the west edge, on M4. Mirroring
the weight SRAM turns both pin edges towards the logic channel between the
two macros, which is 37.206 - 13.274 = 23.932 um wide, or 21.77 um less the
1.08 um halos. Under the weight SRAM the band has 49.54 - 33.6 = 15.94 um of
rows and under the accumulation SRAM 7.54 um. The accumulation SRAM of column
L and the weight SRAM of column L + 1 stand back to back over the channel
between their lanes, 1.1 um apart, a gap that their halos close.

A column's logic holds the weight read path south to its lane, the lane's
boundary registers, the adder-tree node of its pair of lanes and the
combiner slice of its beam. The occasion map, the AXI4-Lite slave and its
registers sit at the west end, near the west pins. The release unit, the
adder tree's root, the formatter and the beam port registers sit at the
centre, under the north pins and ``core_clk``. The SRAMs block M1 to M4 only,
so buses cross them on M5 to M7.

Pins
----

==================  =====  ===============================================================
level and edge      pins   ports
==================  =====  ===============================================================
top, north          91     ``core_clk`` at the centre, ``beam_tdata``, ``beam_tuser``,
                           ``beam_tvalid``, ``beam_tlast`` around it
top, south          544    ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN`` (68 a lane), each
                           group directly under lane N
top, west           189    ``s_axil_*`` (110), ``axi_phase``, ``symbol_strobe``,
                           ``core_rst_n``, ``axi_rst_n``, ``scan_clk``, ``scan_en``,
                           ``test_mode``, ``scan_in``, ``scan_out``
lane, south         68     ``rx_clk``, ``rx_rst_n``, ``rx_data``
lane, north         144    every other port
==================  =====  ===============================================================

The east edge of the top and the east and west edges of each lane have no
pins. Pins on the north and south edges are on M5 and pins on the west edge
on M4, the kit's vertical and horizontal pin layers. The top's north pins
stand 0.192 um apart around the centre of the edge, with a wider gap where a
band strap would block the track, and its west pins stand 0.192 um apart,
centred on the band. The lane's pins are spread over the M5 tracks that its
power straps leave free.

Routing and power layers
------------------------

====================  ============  ================================================
level                 signals       power
====================  ============  ================================================
``bfe_lane``          M1 to M5      M1 and M2 rails, M5 and M6 straps at a 5.4 um
                                    pitch, power pins on M6
``tourmaline_bfe``    M1 to M7      the kit's M1, M2, M5 and M6 grid in the band,
                                    M7 straps at 10.8 um onto the lanes' M6 pins,
                                    M8 straps of 2 um at 6.48 um, three M9 straps
                                    under each bump column
====================  ============  ================================================

The SRAMs' supply pins are M4 stripes across each macro, which the top's M5
straps reach by vias. The M5 and M6 straps of the top stay off the partition
row, and the M5 straps stop short of the lanes' north and south edges so that
the lanes' M5 pins can be reached straight along their tracks.

Above the M7 straps, M8 straps of 2 um (the layer's maximum width) run east
to west at a pitch of 6.48 um for each rail, and three M9 straps of 2 um,
7 um apart, run north to south under each column of bumps. The M8 straps
carry the current between the bump columns of a rail, so their width and
pitch set most of the drop.

The bumps form an array of 12 columns and 6 rows over the whole die, 72 in
all. The columns stand 35 um apart at x = 12.5 + 35 i (i = 0 to 11), VDD on
the even columns and VSS on the odd ones. The two band rows stand at
y = 150.7 and 184.24, 33.54 um apart because the band leaves no more room
for 16 um pads, and the rows over the partition row continue at the 35 um
pitch at y = 115.7, 80.7, 45.7 and 10.7. Bumps over the partition row are
needed because the lanes draw about 93 mW (eight times L7's 11.59 mW, in the
drop analysis of run T6), which from the band alone had to travel 140 um
down the M9 and M8 straps. Each 16 um pad covers its column's three M9
straps over their whole length, so the power analysis feeds each strap at
eight points 2 um apart under every pad. The power grid stage
writes the bumps and their feed points to ``reports/bumps.rpt``, and the
sign-off configuration lists the same points as its sources.

====================  ======  ==================  ====================  ====
grid                  rail    static drop         worst place           run
====================  ======  ==================  ====================  ====
24 bumps over the     VDD     18.9% (132 mV)      ``u_lane6``           T6
band, M8 1.6 um at    VSS     16.9% (118 mV)      ``u_lane0``           T6
21.6 um
72 bumps over the     VDD     1.69% (11.8 mV)     lane 5 weight SRAM    T7
die, M8 2 um at       VSS     1.50% (10.5 mV)     lane 0 weight SRAM    T7
6.48 um
====================  ======  ==================  ====================  ====

Both rows come from the sign-off runs named. T6 counted each SRAM at its
Liberty power only. With the SRAM power raised to 5 mW a macro, the sign-off
command's drop script read 20.2% on VDD and 17.8% on VSS on T6's database
(Top power grid, ECO stage and second sign-off run (T7), Drop at the
lanes). T7 counts 5 mW a macro, and T18 read the same drop. The worst
points of the new grid are the weight SRAMs, which the M5 straps feed
through the SRAMs' M4 pins. Two figures come from unrecorded trials on T6's
database and are estimates: 2.13% on VDD with the M8 straps at 10.8 um, and
at most 3.8 mV of drop inside the lanes, at their pins.

IR-drop budget
--------------

The specification allows a static drop of 3% per rail in total, which is
21 mV at the typical corner's 0.7 V. The drops of the two levels add, so the
limit is shared between them.

====================  ===========  =========  ===========================================
level                 share        at 0.7 V   measured from
====================  ===========  =========  ===========================================
``bfe_lane``          0.5%         3.5 mV     the lane's M6 power pins
``tourmaline_bfe``    2.5%         17.5 mV    the bumps, to every cell, SRAM pin and
                                              lane pin
====================  ===========  =========  ===========================================

Most of the 3% goes to the top because its band carries the SRAMs. The 16
SRAMs at 5 mW each put 80 mW into 407.808 x 49.54 um = 0.0202 mm2, about
4.0 W/mm2. The top's analysis counts each lane with the power of the lane's
own run.

SRAM power
~~~~~~~~~~

The specification takes 5 mW per SRAM. The power analysis already counts
each SRAM's Liberty power (clock-pin energy and leakage) from the workload's
activity, and adding the full 5 mW on top would count 8.2 to 9.7 mW a macro.
The top's analysis therefore adds 5 mW less the SRAM's own Liberty power in
the workload, so that each SRAM totals 5 mW.

The kit's Liberty gives 1.345 pJ for each clock edge and 0.129 mW of leakage.
Clocked on every cycle, the SRAMs' Liberty power is about:

========================  ====================================  ===========  ==========
macro                     clocks                                Liberty      added
========================  ====================================  ===========  ==========
``fakeram_256x64``        ``core_clk``, 2 x 1.345 x 1.125       3.16 mW      1.84 mW
                          = 3.03 mW
``fakeregfile_128x64``    read ``core_clk`` 3.03 mW, write      4.67 mW      0.33 mW
                          ``axi_clk`` 2 x 1.345 x 0.5625
                          = 1.51 mW
========================  ====================================  ===========  ==========

The figures of the workload replace these estimates. The sign-off command adds
one figure to every instance of a macro, so the added power is 5 mW less the
lowest Liberty power among that macro's instances, and every SRAM then
totals at least 5 mW. Nothing is added where the Liberty power is already
above 5 mW.

In the workload of run T6 the lowest Liberty power was 3.156 mW among the
``fakeram_256x64`` instances and 4.680 mW among the ``fakeregfile_128x64``
instances, so the sign-off configuration adds 1.8444 mW and 0.3201 mW.

Cell estimate
-------------

Before the first synthesis the outline was sized from the estimate below,
with an average cell area of 0.126 um2 and about 3,000 flip-flops a lane.

=======================================================  ===============
unit                                                     cells, estimate
=======================================================  ===============
front end (block lock, descrambler, marker)              1,500
elastic buffer, 16 x 65 flip-flops and read multiplexer  4,500
MAC array, four units                                    17,000
sample, weight and output registers, control             3,000
scan, clock gates, synchronizers                         1,000
lane                                                     27,000
top                                                      13,000
all levels, 8 x 27,000 + 13,000                          229,000
=======================================================  ===============

A lane of 27,000 cells takes 3,402 um2, which at 58% needs 5,866 um2 of
core and fits the 45 x 140 um outline. The top's 13,000 cells take
1,638 um2, and with the 7,865 um2 of SRAM the band needs 17,930 um2 at 53%,
which is 44 um across the 407.808 um core. With the margins that first
outline was 410 x 186.2 um.

The first synthesis sets ``MAC_UNITS`` (3 or 4) to the value whose lane
comes nearest 27,000 cells. If four units still fall short, the estimate is
corrected to the lane as built, and no logic is added to reach it.

First placement (L4, T3)
------------------------

The outline was settled on runs L4 and T3, the first placements with scan
flip-flops. Their figures use estimated parasitics and ideal clocks, with
setup at SS and hold at FF. Cell counts exclude taps and end caps. The
figures of the later runs, routed and signed off, are in the run table
(Runs).

=======================================  ============  =========================  ======
figure                                   estimate or   measured                   run
                                         limit
=======================================  ============  =========================  ======
die                                      410 x 186.2   410 x 193.32               T3
``bfe_lane`` cells, synthesized                        20,630                     L4
``bfe_lane`` cells, placed               27,000        23,906                     L4
``tourmaline_bfe`` cells, synthesized                  16,556                     T3
``tourmaline_bfe`` cells, placed         13,000        18,907                     T3
all levels, placed                       229,000       210,155                    L4, T3
average cell area, lane                  0.126 um2     0.142 um2                  L4
average cell area, top                   0.126 um2     0.147 um2                  T3
flip-flops, lane                         3,000         3,140                      L4
cell area, lane                          3,402 um2     3,434.5 um2 with 1,276     L4
                                                       taps, 3,397 um2 without
partition utilization                    58%           58.2%                      L4
band utilization                         53%           53.0%                      T3
SLVT share, lane                         at most 28%   7.8%                       L4
SLVT share, top                          at most 28%   3.1%                       T3
setup WNS at SS, lane                    0 ps or more  +5.3 ps                    L4
hold WNS at FF, lane                     0 ps or more  +0.2 ps                    L4
setup WNS at SS, top, after repair       0 ps or more  +0.7 ps (-133.8 before)    T3
hold WNS at FF, top                      0 ps or more  -15.7 ps                   T3
=======================================  ============  =========================  ======

The lane is built with all four MAC units, the largest ``MAC_UNITS`` that the
64-bit weight port can feed, and still has fewer cells than the estimated
27,000 (Cell estimate). The estimate is therefore corrected to the lane as
built, not padded. Its cells are larger than the estimate assumed (0.142
against 0.126 um2), so its cell area and outline match the estimate all the
same.

The top has 18,907 placed cells against the estimated 13,000. Of its 16,556
synthesized cells, the occasion map and the AXI4-Lite slave take about 7,500
and the datapath (columns, adder tree, combiner, formatter) about 9,000. The
band is sized for the cells as built, which is why it is 49.54 um high
rather than the estimated 44 um. All levels together hold
8 x 23,906 + 18,907 = 210,155 placed cells against the estimated 229,000.

The top maps its adders as Kogge-Stone prefix adders. Before the placement
stage's repair its worst setup paths were in the occasion map and the
adders, at -133.8 ps, and after repair the occasion map's worst path meets
with 0.7 ps to spare. The top's hold misses (worst -15.7 ps) are at SRAM
pins and are left to the clock-tree stage. The lane's hold figure is
also taken with ideal clocks.
