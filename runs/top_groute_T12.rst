Top repairs before detailed routing (T12)
=========================================

T11 reached detailed routing at -198.0 ps of setup with 173 pins over the
slew limit once extracted, and its first ECO stage then placed 209 cells in
the rows above the lanes, whose changed nets the global route detoured. T12
moves that repair ahead of routing. It was built in a trial build folder
(copies of T11's synthesis, floorplan and power grid, then the lane's views
rebuilt) on the commits named below; the top of the clean run C3 follows its
last try.

Causes and changes
------------------

========================================  ===================================================
cause in T11                              change (commit)
========================================  ===================================================
lane inputs held to 100 ps only by the    the lane views give every data input a
ECO (45 pins over it after routing)       ``max_transition`` of 100 ps (c41a154)
nets of 200 to 370 um with one driver:    placement repair buffers wires over 100 um, with
axi_phase to the west end read 350 ps     slew and capacitance margins of 15% (c41a154)
of wire, the worst path at -198 ps
setup repaired to +5.2 ps, then -257.3    a repair stage on the global routes after the
ps after the clock leaf edits             stage's edits, in a session of its own (c41a154)
========================================  ===================================================

Placement repair then found 354 wires over 100 um and added 639 buffers;
placed setup read +0.4 ps after repair (-182.3 ps before).

Tries at the global-route stage
-------------------------------

Each try stopped at the global-route stage or the repair stage after it, so
none reached detailed routing.

1. (c41a154) The first global route read core_clk skew 143.7 ps at SS, where
   T11 read 79.1 ps. One level-4 net of the register tree,
   clknet_4_5_0_register_root_net, drives 16 leaves 35 to 55 um east of its
   buffer across the SRAM band, and its route runs up to the band's north edge
   and back (guides 224 um for 101 um of pin box)::

       clkbuf_4_5_0_register_root_net/Y  cap 58.6 fF  slew 11.0 ps
       clkbuf_leaf_42_register_root_net/A  slew 350.3 ps  wire 116.4 ps (FF)

   The stage's repair then moved cells by 2,568 um in all (15.8 um at most),
   their clock nets were routed again incrementally, and register leaves read
   up to 1,082 ps; the stage ended at -1,426.4 ps. The run was stopped.
2. (724e642, 7dcd931) Cells on clock nets were locked through every
   legalization after the tree, and the repair moved to the setup stage. The
   14 late leaves under clknet_4_5_0 came to 408 to 417 ps (median 452 ps),
   but the stage ended at -1,150.0 ps: its incremental routes had detoured 90
   nets by more than 40 um (5 after the first full route), all with pins in
   the 5 um between the lanes' north edge and the SRAMs over lanes 0 to 3,
   and guides down the channel at x = 55 um or the strip west of lane 0 and
   along the strip below the lanes::

       net3802   pins 32.6,145.7 to 111.3,148.4 um   guides 6.3,1.1 to 111.7,148.8 um
       net3226   pins 29.0,149.2 to 56.6,151.3 um    guides 6.3,1.7 to 57.0,151.6 um

   A full global route of T11's routed top, with or without its wires, gave
   5 and 6 such detours over all 22,073 nets, so the detours come from the
   incremental route and not from the wires or the placement.
3. (c00d205, 0cf3f80) A full route after every round of edits. The second
   full route took 11 min 25 s (the first 5 min 30 s), and the stage stopped
   on a report that only a verbose route prints. This try went no further.
4. (054def6, 2c57d61) Edits routed incrementally and one full route at the
   stage's end. That route left six gcells over capacity (M4 and M6) and the
   register leaves that the stage had moved onto the nets above them read up
   to 745 ps at SS (skew 367.1 ps, setup -1,485.4 ps); the setup stage then
   stopped on RSZ-3006 at a register's D pin that the freeze had made
   dont_touch.

The flow after these tries (017b3ed) resizes late leaf buffers only, routes
every edit incrementally, and ends without a full route; only clock buffers
are dont_touch. The ECO stages route globally again in full only when their
incremental route detours a changed net.
