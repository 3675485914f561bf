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
T25         T24 with clocks on M6 and M7 only           global routing failed, 21 gcells over capacity (1,658 s)
T26         T24 with a BUFx4 ahead of the axi_clk tree  global routing failed, 3 gcells over capacity on M6
                                                        over beam 1's SRAM
T27         T26 with the trunk's levels 4 um apart      408.1 to 433.3 ps    241.1 to 263.0 ps    417.7 to 431.0 ps    -25.5 ps
T28         T27 with two INVx4 for the BUFx4            405.6 to 433.6 ps    241.6 to 265.4 ps    n/m                  -26.8 ps
T29         T28 without the cells ahead of the          405.8 to 431.9 ps    243.9 to 249.4 ps    414.6 to 429.5 ps    see below
            axi_clk tree, lane trunk 11.5 um above
            the pins
==========  ==========================================  ===================  ===================  ===================  ==============

=========================  ==================  =========  =========  =========  =========
``make measure-top-clock``  C5 (T20)            T22        T27        T28        T29
on the global routes, SS
=========================  ==================  =========  =========  =========  =========
core_clk skew               112.7 ps            87.5 ps    65.2 ps    76.0 ps    80.2 ps
axi_clk registers           402.8 to 423.4 ps   404.5 to   434.4 to   433.1 to   407.2 to
                                                425.3 ps   454.7 ps   453.6 ps   426.3 ps
latest top sink             515.5 ps            492.0 ps   460.5 ps   460.8 ps   459.0 ps
latest lane register        489.6 ps (lane 0)   479.3 ps   498.9 ps   507.1 ps   487.4 ps
                                                           (lane 0)   (lane 0)
=========================  ==================  =========  =========  =========  =========
