Release 1.2 top routing (T56 to T60) and run C11
================================================

Release 1.2's top (T55 in run C10) routed globally with no overflow once no
M6 and M7 tracks were held back, but its detailed routing stood at 66
violations after thirteen iterations. These trials looked for the cause and
for settings that route; run C11 went on from T60's build folder with the
committed flow.

Every trial ran the committed flow (or the commit named) in a clone under
/var/cache whose build folder was a copy of C10's: the lane (L16) and the
top's synthesis, floorplan and grid were taken over unchanged, since their
inputs were the same, and each later stage ran again where its inputs or
settings changed. Settings given on make's command line are named.

Placement by the global router's estimate (T56)
-----------------------------------------------

T55's placement log shows that the placer's routability mode, on its default
estimate (RUDY), read a weighted congestion of 1.01 and inflated 2.9 um2 of
cells. RUDY does not see that the SRAMs block M1 to M4, and the occasion map's
cells straddled the combiner SRAM of beam 1 and the weight SRAM of column 2,
which stand side by side between columns 1 and 2 (the layout picture of
``make top-image``: the occasion map fills the logic channels of columns 1
and 2 and the rows below the SRAMs between them).

T56 gave both placements ``-routability_use_grt`` (commit 89d2d50). In each of
three trials (the second placement with and without
``-keep_resize_below_overflow 0``, or with the default estimate after a first
placement by the router) the placer's timing-driven buffering stopped::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

A second placement by the router in a session of its own did not stop, nor
did one after a first placement on the default estimate in the same session,
which the flow now does (commit 18f72bb).

Overflow with 0.1 held back on M6 and M7 (T57, T58)
---------------------------------------------------

T57 (commit 18f72bb, 0.25 on M2 to M5, 0.1 on M6 and M7): band 55.2% placed,
setup -5.9 ps after the placement's repair. Global routing was still removing
overflow after 67 rounds and was stopped. A global route of its clock tree
database with three rounds left 368 overflowed gcells (M6 206, M4 81, M2 70),
most between x = 90 and 100 um and y = 140 and 160 um. T58 (the same at a
placement density of 0.60) placed the band at 55.0% with setup +3.0 ps, and
its global routing was still removing overflow after 53 rounds when stopped.

The nets that cross x = 95 um above the lanes, counted on T57's clock tree
database by their placed pins, number 809 (684 at x = 45 um, 721 at 145 um,
501 at 195 um): 225 of the occasion map (whose cells lie on both sides), 200
from gates of the AXI slave, 132 of the combiner, 72 of the lanes, the rest
clock, reset and port nets. At x = 95 um only M6 runs east to west over the
SRAMs, and M2 and M4 only in the 7.5 um of rows below the combiner SRAM.

Two trials on the placement, judged by global routes of five rounds, did
not help: keeping cells out of the rows below those two SRAMs (408
overflowed gcells) or below every combiner SRAM (353), against 292 without.
Removing the lane abstract's M6 obstruction in the session changed neither
the global router's M6 resources nor its overflow (288 either way).

Detailed routing with nothing held back on M6 and M7 (T59)
----------------------------------------------------------

T59 is T57 with ``TOP_GROUTE_ADJUSTMENTS='M2-M5 0.25 M6-M7 0.0'``. The
router's estimate in placement then found nothing to inflate: placement,
clock tree and global routes gave T55's figures, and detailed routing T55's
counts (12,276 after iteration 0, 81 after iteration 10). With the route
stage now stopping after iteration 11 (T59 ran commit d0b6615's route stage
from the working tree), it left 80 violations, all between x = 87.1 and
104.8 um and y = 154.1 and 162.1 um, over the combiner SRAM of beam 1 and at
its two edges: 29 shorts and 12 end-of-line keep-outs on M6 between signal
nets, and spacing on M4 and M5 against the SRAM's obstruction (13) and
against the M5 supply straps in the 1.1 um between that SRAM and the weight
SRAM of column 2 (9). Routing the 52 signal nets named there again on new
incremental global routes gave 347, 168, 137 and 133 violations after four
iterations, and T59 was stopped.

Detailed routing with 0.15 held back on M2 to M5 (T60)
------------------------------------------------------

T60 is T59 with ``TOP_GROUTE_ADJUSTMENTS='M2-M5 0.15 M6-M7 0.0'``, the
setting that commit d0b6615 makes the default. The global routes take more of
M2 and M4 (demand 117,419 and 88,925 against T55's 109,460 and 86,528) and
less of M6 (187,427 against 197,751):

=========================  ==========================================
stage                      figures
=========================  ==========================================
placement                  band 55.2%, setup -6.0 ps after repair
clock tree                 setup +4.3 ps, hold -108.8 ps
global routes              no overflow after 11 rounds; setup -73.6 ps
                           before repair
setup repair, SS           +10.4 ps
shift hold, SS and FF      +7.1 ps and +5.3 ps
functional hold, FF        +10.0 ps, 26,929 cells
detailed routing           13,359 violations after iteration 0, 61
                           after iteration 4, 17 after 7, 8 after 9, 2
                           after 11 (00:55), two shorts on M6 over the
                           same SRAM
clean-ups 1 and 2          4 nets routed again in each: 50, 10, 6, 5,
                           5 and 2 violations, then 50, 9, 5, 3, 3 and 2;
                           the same two shorts between the same nets
extracted, SS and FF       setup -42.5 ps (TNS -301.8 ps), hold -65.3 ps
                           at FF, before the ECO stages; axi_clk
                           insertion 395.1 ps at SS, core_clk 398.4 ps
                           among the top's sinks (skew 38.1 ps)
=========================  ==========================================

The two shorts (``5_route_drc.rpt``, 01:51)::

    violation type: Short
    	srcs: net:net3178 net:net3171
    	bbox = (95.6050, 156.9280) - (95.8910, 156.9600) on Layer M6
    violation type: Short
    	srcs: net:net2790 net:net6130
    	bbox = (87.3970, 153.4720) - (87.6590, 153.5040) on Layer M6

The route stage then stopped on its own check, as it should, and the run did
not go on to the ECO stages. The incremental global routes gave the four
nets the same guides in both rounds, since nothing told the global router
that the gcells where they met were full. The flow's route now runs in two
stages (commit 89b8671): the first pass of eleven iterations writes its
database, and the clean-up stage holds back 0.9 of the violation's layer
within 2 um of each violation while it finds the nets new global routes.

The clean-up stage on T60's routes
----------------------------------

The clean-up stage of commit 89b8671 (route_clean.tcl) was run once, through
the flow's own stage command, on T60's routed database and its DRC report in a
scratch build folder (01:52 to 02:20 UTC). It held back 0.9 of M6 in the two
regions around the shorts, routed the four nets again, and the detailed
router left 51, 9, 5, 2, 2 and then no violations::

    route: clean-up 1 holds back 0.9 of M6 in 93.605 154.928 97.891 158.96
    route: clean-up 1 holds back 0.9 of M6 in 85.397 151.472 89.659 155.504
    route: clean-up 1: 4 nets routed again, 0 supply nets kept ()

On the extracted wires setup reads -42.5 ps at SS and hold -65.3 ps at FF,
as before the clean-up; core_clk and axi_clk stay within their limits at SS
and FF (axi_clk insertion 395.1 ps at SS). That database was made from T60's
routes after two rounds of the older clean-up, not by the flow's first pass,
so it was only a test of the stage. The first ECO stage (setup at SS) was
started on it in the same scratch folder (02:25) and stopped in its detailed
routing (02:40) to free the cores for run C11. Its own lines before routing::

    eco: func before repair at SS, setup -28.9 ps (total -185.1), hold 23.7 ps (total 0.0), 3 slew violations
    eco: after setup at SS, setup -12.8 ps (total -12.8), hold 23.7 ps (total 0.0), 0 slew violations
    eco: 532 new or resized cells legalized with a site free on each side
    eco: 1313 nets to route again

Release 1.1's first ECO stage started from -29.3 ps as well (record "Release
1.1 clean run C9 (L15, T49)").

Run C11
-------

C11 is ``make top-route-pass`` in a new clone of commit 89b8671 (folder
build_c12 under /var/cache/rel12, its build folder a copy of T60's, so every
stage up to the functional hold stage was skipped), started at 01:27 UTC.
Its first pass repeats T60's counts (13,359, 2,246, 1,436, 152 and 61 after
iterations 0 to 4).

CI (``.ci/run`` with an empty HOME on a clean clone) passed on commit d0b6615
in 16 min 29 s and on 98dc1e5 in about 18 minutes, with these runs beside it;
the later commits change comments, the help text and this record only.
