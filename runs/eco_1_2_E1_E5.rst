Release 1.2 ECO trials (E1 to E5)
=================================

The functional ECO of release 1.2 was tried five times on release 1.1's final
top database, the one that clean run C9 built (T49). Each trial starts from
the same patch and changes how it is routed and repaired.

The patch
---------

``make eco-plan`` compares release 1.1's synthesized netlist with the patched
copy's, register by register. The cones of 961 registers differ in structure,
because ABC maps a changed module anew, and z3 finds 18 of them different in
function. With the new and removed registers that gives::

    eco_cones: 961 cones differ in structure, 18 in function
    eco_cones: 29 registers added, 3 removed, 18 changed
    eco_cones: 8180 nets of the patched netlist match a gate output that the database keeps
    eco_cones: 472 gates in the cones, 386 cone inputs

The 18 changed registers are the three tag first-repetition flags (tone 0 under
both maps, and the other tones), the AXI read data bits 12 to 0 and the read
and write responses. The removed ones are the symbol's first-repetition flag
and the two plan flags behind it. Of the 472 gates, 320 are the AXI read
multiplexer, which the patched synthesis maps anew.

``make eco-patch`` copies them into the database::

    eco_patch: 262151 fillers removed
    eco_patch: 501 cells created, 858 nets joined or created
    eco_patch: 249 cells removed (3 registers)
    eco_patch: 501 of 501 new cells keep a site free on each side
    eco_patch: 1 more cells removed after stitching
    eco_patch: chain 33 (core_clk) now holds 1172 flip-flops
    eco_patch: chain 34 (core_clk) now holds 1160 flip-flops
    eco_patch: chain 35 (core_clk) now holds 1154 flip-flops
    eco_patch: 501 cells added, 250 removed, 0 start cells moved

Every new register went after a flip-flop of a ``core_clk`` chain 0.3 to
2.6 um away, and onto a register-tree leaf that then drives 18 to 23 sinks.

E1: routing without global routes
---------------------------------

The first trial destroyed the changed nets' wires and ran the incremental
global route in the routing session. That route learns only of the edits of
its own session, and it routed nothing: a check with ``-verbose`` printed
``Routed nets: 0`` and ``Total wirelength: 0 um``. Detailed routing then took
the 903 changed nets without guides and stalled::

    Number of violations = 10407   (iteration 0)
    Number of violations = 1065    (iteration 7)

E1 was stopped. The fix was to route the patch globally in the session that
makes it (E2), and later to move the patch's cells one row away before the
incremental route starts and back after, so that a later session can route
them (E3).

E2: routed clean, setup missed on the new read multiplexer
----------------------------------------------------------

With the global route in the patch session (1,274 nets, no overflow), the
router went from 6,036 violations to 26 in seven iterations and stayed there.
One clean-up round, which destroys the wires of the nets that the violations
name and routes them again on their guides in a new session, left none::

    drc_violations 0
    antenna_nets 0
    setup_wns_ps -327.7
    hold_wns_ps -40.0
    eco_route: hierarchy core_clk SS insertion_min_ps 367.6 insertion_max_ps 433.0 skew_ps 65.4

These are the routing stage's own figures, with both corners in one session.
The setup miss is on the new read multiplexer, from ``s_axil_araddr[2]`` to
``s_axil_rdata[7]``: the copied gates keep the synthesized sizes, an INVx1
drives five loads at 158 ps of slew, and two one-load nets of the
multiplexer carry 25.9 and 14.5 fF, because their gates stand 38 um and 40 um
apart between the map registers and the AXI slave. Placement estimates of the
same database read +1.8 ps, the release's own worst path, so the patch needs
a repair with margin before routing.

E3: repair before routing
-------------------------

The repair stages run before routing, one corner a session: slew and setup at
SS to 200 ps of margin with release 1.1's cells and nets held (only the
patch's cells are resized and its nets buffered), then hold at FF in function
and in shift. They read release 1.1's extraction without the 402 nets that
the patch changed::

    eco_repair: func at SS after repair, setup 1.8 ps (total 0.0), hold 32.3 ps (total 0.0), 0 slew violations
    eco_repair: 78 cells added                       (setup: 175 resized, 78 buffers, 17 pin swaps)
    eco_repair: func at FF after repair, setup 181.1 ps (total 0.0), hold 1.7 ps (total 0.0), 0 slew violations
    eco_repair: shift at FF after repair, setup 851.5 ps (total 0.0), hold 1.6 ps (total 0.0), 0 slew violations
    eco_repair: 44 cells added                       (shift hold)

The resizer stopped with RSZ-3006 or RSZ-3009 when it tried to buffer a net
one of whose loads was a held cell, so the setup repair runs with sizing,
pin swaps and buffering only, and the hold repairs hold nothing.

E3's routing session moved each of the patch's 623 cells one row off its place
before the incremental global route started, and back before it ended. The
router then routed 716 of the 1,050 changed nets, since a move inside one
routing cell changes no route, and detailed routing stalled::

    Number of violations = 9085   (iteration 0)
    Number of violations = 646    (iteration 8)

E3 was stopped there.

E4: every changed net routed globally
-------------------------------------

E4 moves the patch's cells to the core's corner instead, and the incremental
route took 1,043 nets (the other 7 only lost pins and keep their guides).
Detailed routing then went as in E3, not as in E2::

    Number of violations = 9861   (iteration 0)
    Number of violations = 2866   (iteration 1)

E2 routed the patch alone, with no repair, and reached 854 after its first
iteration. E3 and E4 route the repaired patch: 122 more cells (78 setup
buffers and 44 shift hold buffers, which may stand ahead of release 1.1's
registers, where the rows and the tracks above them are full) and 175
upsized ones. The shift hold stage, at release 1.1's margin of 15 ps,
did what the ECO must not do: it repaired release 1.1's own scan hops again.
Of the 122 cells, 33 drive pins of release 1.1's cells, most of them SI pins
of scan hops that the patch never touched (``hold8666`` ahead of
``u_combiner.wide_q_q[29]_reg/SI``, for example), in rows across the die.
That is the likely difference from E2. E4 was stopped after its second
iteration.

E5: hold repaired only into the patch
-------------------------------------

E5's hold stages leave hold as it is at the 7,607 register pins whose nets the
patch did not change (a false hold path to each in the repair session only),
so they repair only the patch's own endpoints::

    eco_repair: hold left as it is at 7607 register pins off the patch
    eco_repair: func at FF after repair, setup 181.1 ps (total 0.0), hold 2.9 ps (total 0.0), 0 slew violations
    eco_repair: 22 cells added
    eco_repair: shift at FF after repair, setup 851.5 ps (total 0.0), hold 10.7 ps (total 0.0), 0 slew violations

Before that repair, shift hold read -0.8 ps at FF into
``u_occasion_map.active_occasion_q[31]_reg``, whose path from
``u_axil_slave.map_shadow[235]_reg`` the patch left alone apart from a new
load on its first net. That net is timed on its placement estimate in these
sessions, without the wires that release 1.1 gave it, so the figure is the
estimate's; the sign-off command has to judge it once E5 is routed.

E5 routed no better than E4::

    Number of violations = 12112  (iteration 0: 917 of them M1 minimum area)
    Number of violations = 4750   (iteration 1)

E1, which routed without guides, showed the same M1 minimum-area errors (959
in its first iteration), and E2 almost none, so some of the patch's nets
probably still lack fresh guides when the cells are moved away and back
around the incremental route. The next trial should route the patch globally
in the session that edits it, as E2 did, with the repairs made in that
session or with a full global route in the routing session. E5 was still
routing when this session ended.

Not done
--------

No trial has reached a routed patch that meets setup. None has been
extracted and timed by the sign-off command, measured for the ``core_clk``
skew across the hierarchy, checked for equivalence against the patched
synthesis, or compared with its start by [frozen], and the ECO configuration's
goals on cells added, removed and moved and nets routed again have no figures
yet. The special-net hold of the untouched nets while routing is not written.

