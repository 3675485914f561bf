Cluster drivers moved to their loads (T15 to T17, stopped at global routing)
============================================================================

Why
---

T13's core_clk skew across the hierarchy was 108.0 ps at SS against the
specification's 100 ps. Its latest sinks were two SRAM read clocks and the
register leaves beside them, all on one net of the register tree. A session
of OpenSTA on T13's final database (SS views, the flow's extracted SPEF)
read, for every load of that net::

    clkbuf_4_5_0_register_root_net/Y  BUFx16f  arrival 373.1 ps  at x = 78.7 um
    clkbuf_leaf_17 ... clkbuf_leaf_50 (10 leaves)  slew 152 to 178 ps  at x = 117 to 136 um
    sram_clock_3/A, sram_clock_11/A                slew 175, 179 ps    at x = 115, 136 um
    SRAM clk pins behind them                      504.8, 506.1 ps (latest of the top)

The tree builder leaves the buffers that drive the leaf buffers at the
H-tree's taps. On T13's tree stage, 13 of the 16 such buffers lay 17 to
63 um from the centroid of their loads (clkbuf_4_5_0: 52 um). The next
latest top sinks were at 491 ps, and the earliest, axi_clk registers on the
same tree, at 398 ps, so the two SRAM pins alone took the skew over 100 ps.

What was tried
--------------

The trials ran in a scratch build folder from T12's placement (the lane
views of C3), with a step in the tree stage, after the register trees are
built and before the SRAM read clocks are hung on them: every buffer that
drives three or more loads, all of them clock buffers or inverters, moves to
their centroid when it lies more than 15 um from it (the tree's dummy loads
beside it move along), and detailed placement legalizes it. Neither change
was committed; the patches are not kept in the repository.

T15 moved 15 buffers. The tree stage's estimate read the same skew as T13's
(70.9 ps at SS against 71.7 ps), but global routing went wrong::

    total wire             380,051 um   (T13 332,874 um), 9 minutes (T13 5)
    lane_trunk_0_net       69.4 fF of wire for two 50 um branches
    lane_trunk_0_0/A       slew 502.9 ps at SS
    u_lane0, u_lane1 core_clk pins   441.9, 434.8 ps at SS (lanes 2 to 7: 244 to 254 ps)
    setup before repair    -803.3 ps at SS (T13 -137.9 ps)

clkbuf_4_2_0 had moved next to lane_trunk_0_0 (4 um away), with its
12-load net around it. The setup stage then stopped with GRT-0228 (an edge
usage of 65535 at gcell (3, 272)).

T16 left in place every buffer whose new place would lie within 15 um of a
hand-built trunk buffer (lane trunk, axi_clk run, register roots); 8 moved,
clkbuf_4_5_0 among them, and 7 stayed. Global routing was normal again
(332,426 um, 4 minutes, lane pins 250.8 to 251.0 ps), but the tree was
worse than T13's at the same point:

=====================================  ==================  ==================
core_clk at SS, global routes          T13 (C3's T12)      T16
=====================================  ==================  ==================
top registers, before leaf edits       409.5 to 541.8 ps   411.5 to 548.7 ps
top registers, after leaf edits        409.8 to 477.8 ps   411.7 to 527.0 ps
hierarchy skew, after leaf edits       85.5 ps             132.1 ps
=====================================  ==================  ==================

The late leaves had moved to the buffers that stayed (clkbuf_leaf_14 to 43
under clkbuf_4_4_0 and clkbuf_4_6_0, 536 to 548 ps), and upsizing the five
leaves under clkbuf_4_0_0 made them later (484 to 517 ps), where the same
edit had made them earlier on T13's tree. T16 was stopped at global routing.

A third trial, T17, kept 8 um from the trunk buffers instead of 15 um and
moved 11 buffers (T16's eight and clkbuf_4_0_0, clkbuf_4_3_0 and
clkbuf_4_12_0; clkbuf_4_4_0 and clkbuf_4_6_0 still stayed). Its global
route again took 384,040 um of wire, as T15's did, and it was stopped there
before its timing was read. clkbuf_4_3_0 had moved to within 10 um of
lane_trunk_0, which suggests that a cluster driver that close to a trunk
buffer is enough to send the routes round it; that was not traced further.

What stands
-----------

The core_clk skew stays listed in signoff/pending with T13's figure and the
clean run's. Three approaches have now missed it: upsizing the late leaves
and their parents at global routing (T12, 132.2 to 68.1 ps on global routes,
108 ps extracted), a full global route after moving leaves (T12 trials, leaves
up to 745 ps), and moving the cluster drivers to their loads (T15 to T17). The
cause seen in T13, the SRAM read clocks and leaves on one slow net, points to
building the SRAM read clocks and the leaves of that region as a balanced
group in the tree stage, with the routes' slews in view, rather than moving
buffers after the tree is built.
