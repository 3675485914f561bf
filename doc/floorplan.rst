Tourmaline-BFE floorplan
========================

The floorplan follows the data. Lane words enter at the south edge, each lane
partition carries its samples north through its front end, elastic buffer and
MAC array, and the shared logic in a band along the north edge sums the lanes
and sends the beams out at the north pins. The eight partitions (``u_lane0``
to ``u_lane7``, lane 0 at the west) stand in a row on the south core edge,
and the band above them holds all sixteen SRAMs and the top's logic.

Die and core
------------

==================  =================  ==============================================
item                size (um)          derivation
==================  =================  ==============================================
die                 410 x 186.2        410 / 186.2 = 2.2 : 1
core margin         1.08               four rows on every side, at both levels
core                407.8 x 184        410 - 2 x 1.08 = 407.8 wide, 140 + 44 high
partition           45 x 140           from the lane's cells at 58%, below
partition core      42.84 x 137.84     the partition less its margins
channel             5 wide, 7 of them  between neighbouring partitions
end strip           6.4 wide, 2        (407.8 - 8 x 45 - 7 x 5) / 2, west of lane 0
                                       and east of lane 7
band                407.8 x 44         from the top's cells and SRAMs at 53%, below
==================  =================  ==============================================

The floorplan scripts snap every edge to the placement grid (rows of 0.27 um,
sites of 0.054 um) and the lane pitch to the 0.432 um grid on which the lane
pins meet the top's tracks. The built sizes therefore differ from these by a
fraction of a micrometre, and the channels come out at about 5.1 um. The band
is the row count nearest 44 um that puts the north core edge on the M4 track
grid of the SRAM pins.

Cell area
~~~~~~~~~

The sizes rest on an average cell area of 0.126 um2, which is 0.47 um of row
at the 0.27 um cell height, or between 8 and 9 sites. The figure is the
average of a mix that suits a datapath with full scan, with each cell's size
taken from the kit's LEF of the RVT library:

=====================  ========  ===========  =====
cell                   width um  area um2     share
=====================  ========  ===========  =====
``SDFHx1`` scan flop   1.350     0.365        11%
``FAx1``               0.756     0.204        12%
``XOR2xp5``            0.486     0.131        15%
``AOI22xp5``           0.324     0.087        20%
``NAND2xp5``           0.216     0.058        21%
``BUFx2``              0.270     0.073        10%
``INVx1``              0.162     0.044        11%
weighted average                 0.126
=====================  ========  ===========  =====

The flop share is about 3,000 flip-flops a lane (the 16 x 65 elastic buffer
alone has 1,040), and the adder share suits four complex multipliers and
their accumulators. The top has more registers and fewer adders, and its
average can come out higher.

Utilization
~~~~~~~~~~~

A partition's utilization is its cell area over its core. The top's is
measured over the band north of the partition row only, with its cells and
the SRAMs, because the channels and end strips carry hard placement blockages
and hold no cells.

=============  ============================================  ===================
level          arithmetic                                    result
=============  ============================================  ===================
``bfe_lane``   27,000 x 0.126 = 3,402 um2 of cells. At 58%   45 x 140 um, 57.6%
               that needs 5,866 um2 of core, which at
               42.84 um wide is 136.9 um high, or 139.1 um
               with the margins.
band           13,000 x 0.126 = 1,638 um2 of cells, plus     407.8 x 44 um, 53.0%
               8 x 280.9 + 8 x 702.2 = 7,865 um2 of SRAM,
               is 9,503 um2. At 53% that needs 17,930 um2,
               which at 407.8 um wide is 44.0 um high.
=============  ============================================  ===================

The SRAM areas are 8.36 x 33.6 = 280.9 um2 for ``fakeregfile_128x64`` and
16.72 x 42.0 = 702.2 um2 for ``fakeram_256x64``. The design holds
8 x 27,000 + 13,000 = 229,000 cells.

The first synthesis counts both levels. If the cell counts or the average
area differ from these figures, the partition and band heights are recomputed
with the same arithmetic, and the planned size is corrected rather than
padded.

Partition row
-------------

Lane L is placed unmirrored with its south edge on the core's south edge and
its west edge 6.4 + 50 L um from the core's west edge, so the lane pitch is 50
um (50.1 um after snapping). The seven 5 um channels and the two end strips
carry hard placement blockages, so that the top's placer cannot spread band
logic into them. Each lane's south pins sit directly above the top's ``rx``
pins of that lane.

Inside a partition, the ``rx_clk`` logic (front end and buffer storage) sits
at the south next to its pins, with the buffer's read side and the
synchronizers beside the storage. The MAC array sits at the north, next to
the weight inputs and the partial-sum outputs.

Band
----

The band is a row of eight columns at the lane pitch of 50 um, each centred
over its lane and reaching to the middle of the channels beside it. Column L
holds lane L's weight SRAM and beam L's accumulation SRAM, both flush with the
north core edge, so the SRAMs of neighbouring columns stand back to back over
the channel between their lanes.

==================  ========================  ============  ===========  ======================
use                 macro                     size (um)     side         orientation
==================  ========================  ============  ===========  ======================
lane L weights      ``fakeregfile_128x64``    8.36 x 33.6   west         mirrored, pins east
beam L sums         ``fakeram_256x64``        16.72 x 42.0  east         unmirrored, pins west
==================  ========================  ============  ===========  ======================

The kit's SRAMs have all their signal pins on the west edge, on M4. Mirroring
the weight SRAM turns both pin edges towards the logic channel between the
two macros, which is 50 - 8.36 - 16.72 = 24.9 um wide less the halos. The
rows under the weight SRAM (44 - 33.6 = 10.4 um) also take logic, and the
2 um under the accumulation SRAM take little more than taps and buffers.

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
on M4, the kit's vertical and horizontal pin layers.

Routing and power layers
------------------------

====================  ============  ================================================
level                 signals       power
====================  ============  ================================================
``bfe_lane``          M1 to M5      M1 and M2 rails, M5 and M6 straps, power pins
                                    on M6
``tourmaline_bfe``    M1 to M7      the kit's M1, M2, M5 and M6 grid, M7 straps
                                    onto the lanes' M6 pins, M8 and M9 mesh from
                                    the bumps
====================  ============  ================================================

The SRAMs' supply pins are M4 stripes across each macro, which the top's M5
straps reach by vias. Bumps at about 35 um pitch over the band feed the M9
mesh, which gives about twelve sites in each of two rows across the band,
alternating between VDD and VSS. The analysis takes these sites as its
sources. The partitions draw their current through the M8 and M9 mesh
from the same bumps.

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
SRAMs at 5 mW each put 80 mW into 407.8 x 44 um = 0.0179 mm2, about 4.5 W/mm2.
The top's analysis counts each lane with the power of the lane's own run.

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

Measured figures
----------------

These figures come from the first synthesis and the first layout of each
level.

=======================================  ============  =================
figure                                   plan          measured
=======================================  ============  =================
``bfe_lane`` cells                       27,000        not yet measured
``tourmaline_bfe`` cells                 13,000        not yet measured
average cell area, lane                  0.126 um2     not yet measured
average cell area, top                   0.126 um2     not yet measured
partition utilization                    58%           not yet measured
band utilization                         53%           not yet measured
Liberty power, ``fakeram_256x64``        3.16 mW       not yet measured
Liberty power, ``fakeregfile_128x64``    4.67 mW       not yet measured
IR drop, ``bfe_lane``                    0.5%          not yet measured
IR drop, ``tourmaline_bfe``              2.5%          not yet measured
=======================================  ============  =================
