Release 1.1 runs C6 to C8 (L14, T46 to T48)
===========================================

C6: clean run of commit 2e7f57a
-------------------------------

C6 was ``make signoff`` in a new clone of commit 2e7f57a with an empty build
folder, the first clean run with the band's register tree as the flow's
default::

    signoff: started 2026-12-26 17:05:43 UTC at 2e7f57a

The checkout stayed on 2e7f57a while it ran.

Lane (L14)
~~~~~~~~~~

L14's final DEF and its SS view are byte-identical to L13's (C5). The lane's
final database was written at 17:44, 38 minutes after the start, and the
lane's checks passed::

    SIGNOFF PASS bfe_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

measure-lane (rx_clk 263.1 ps and 22.4 ps at SS), scan-shift-lane and
reset-x passed.

Top (T46)
~~~~~~~~~

T46's placement is byte-identical to T20's (C5), and its tree stage's
database to T39's, from which T42 had started. Its global routes are not
T42's: T42 took T39's global routes, which an intermediate version of the
global-route stage had made. The stages:

=========================  ===============================================  ========
stage                      figures (flow's own, SS setup, FF hold)          time (s)
=========================  ===============================================  ========
global route, setup        -145.9 ps, then -78.0 and +5.1 ps in two rounds  159
hold, func FF              +10.3 ps, 8 hold buffers                         32
detailed route             0 violations                                     2,152
ECO setup at SS            -29.3 ps and 62 slews before; -12.6 ps on        1,355
                           estimates; -4.5 ps extracted, 0 slews
ECO touch-up 1 at SS       -4.3 ps before; -1.5 ps on estimates (9 cells    1,114
                           resized); -4.7 ps extracted
ECO touch-up 2 at SS       -4.7 ps; no move found, nothing routed           1,541
ECO hold, func FF          -1.8 ps before; +3.7 ps after                    1,240
=========================  ===============================================  ========

``make measure-top-clock`` on T46's global routes (``5_hold_func_FF``, run
beside C6 in its own measure folder) read:

=========  ==================  ==================  ==================
corner     core_clk skew (ps)  core_clk (ps)       axi_clk (ps)
=========  ==================  ==================  ==================
SS         80.5                407.0 to 487.6      407.0 to 426.3
TT         72.0                297.3 to 369.3      297.3 to 312.1
FF         67.6                235.1 to 302.7      235.1 to 249.3
=========  ==================  ==================  ==================

(T42 on its global routes: 83.3, 75.2 and 71.1 ps; axi_clk up to 430.6 ps
at SS, which its extraction brought to 397.6 ps.)

Every ECO stage routed clean in one round, without a DRT-1231 stop. The
worst setup path after the ECO runs from lane 7's ``scan_out[1]`` across the
die to the west port ``scan_out[29]`` (-4.7 ps at SS), with its last repeater
driving 157 um of wire to the port buffer (108.6 ps for that stage). In T42
the same path was the worst at +2.8 ps. Neither touch-up stage mended it:
``repair_timing`` found only resizes.

C6 was stopped at 20:17, in its shift hold stage, before the top's final
database, sign-off run and own checks, to give the machine to C7. Its top
would have failed setup at SS by about 4.7 ps. The lane's ``--release`` run
began on L14 in a checkout of 2e7f57a (see below).

T47: the ECO with long wires split, on C6's routes
--------------------------------------------------

Commit 26fef18 ends each setup repair that leaves a path below zero by
buffering halfway every net on the 20 worst such paths whose load lies
over 120 um from its driver (``eco_split_setup_wires``). T47 ran the ECO
stages of that commit on C6's detailed routes, in a build folder that held
copies of C6's lane and of its top up to detailed routing. The stages whose
inputs had not changed were skipped by their content hashes, so T47's ECO
began from T46's ``5_route``:

=====================  ===============================================  ========
ECO stage              figures (flow's own)                             time (s)
=====================  ===============================================  ========
setup at SS            -29.3 ps and 62 slews before; one net split      1,743
                       (net6365, 159 um from wire6367 to output4952 on
                       the path to scan_out[29]); +0.4 ps on
                       estimates, +1.9 ps extracted
touch-up 1 and 2       +2.4 ps at SS, nothing to repair                 25 each
hold, func FF          -3.0 ps before; +3.7 ps after                    1,162
hold, shift FF         +3.7 ps before and after (to the 5 ps margin)    547
=====================  ===============================================  ========

``make measure-top-clock`` on T47's final database (own measure folder):

=========  ==================  ==================  ==================
corner     core_clk skew (ps)  core_clk (ps)       axi_clk (ps)
=========  ==================  ==================  ==================
SS         91.3                371.1 to 462.4      367.5 to 392.4
TT         80.2                271.2 to 351.4      271.2 to 287.9
FF         74.0                215.3 to 289.3      215.3 to 229.4
=========  ==================  ==================  ==================

C7: make signoff of commit f188718 on T47's build
-------------------------------------------------

C7 was ``make signoff`` in a new checkout of commit f188718 (26fef18 and a
change to the integration notes) with T47's build folder::

    signoff: started 2026-12-26 20:05:51 UTC at f188718

It is not a clean run: the lane, the top up to detailed routing and the
first ECO stage were C6's and T47's, skipped by their content hashes. The
top's sign-off run failed on one item::

    FAIL  slack        35 of 36 items passed, 83 s
            fail hold/shift/FF: -0.000394 ns (at least 0), scan_in[32] to u_axil_slave.map_shadow[18]_reg/SI; 2 of 10720 endpoints miss, by 0.000569 ns in all

Setup at SS, the electrical, placement, crossings, grid and LVS groups
passed. The flow's shift stage had read +3.7 ps there. The flow's shift
sessions give axi_clk one source latency, the midpoint of the clock gate's
early and late input arrivals plus the gate's late delay: 161.5 ps at FF,
where sign-off's late arrival at the gate's output was 172.8 ps. Hold into
the axi_clk registers therefore reads up to 11.3 ps better in the flow, and
sign-off read 10 shift endpoints below 5 ps, 94 below 10 ps and 500 below
15 ps at FF. C7 was stopped at 20:55, in its top's sign-off run and the
lane's own checks (the lane's sign-off run had passed, 27 checks).

C8: make signoff of commit f350359 (T48)
----------------------------------------

Commit f350359 repairs the shift hold stage to 15 ps instead of 5
(``TOP_ECO_SHIFT_HOLD_MARGIN_PS``), which changes that stage's settings
alone. C8 was ``make signoff`` in a new checkout of f350359 with a build
folder that held copies of T47's lane, top and hand-off views (not its
sign-off or measure folders)::

    signoff: started 2026-12-26 20:55:35 UTC at f350359

Every stage up to the first three ECO stages and the functional hold stage
was skipped by its content hash, so C8 built the shift hold stage, the
final database, the GDS and the hand-off views, and ran every check. Like
C7 it is not a clean run. The shift stage (1,285 s) met +15.0 ps on its
estimates with 469 new cells and read +10.4 ps once its 926 changed nets
were routed (no violation, one round).

The lane's checks passed::

    SIGNOFF PASS bfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

as did measure-lane, scan-shift-lane and reset-x. The top's sign-off run
passed every group but one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bfe_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL tourmaline_bfe (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top had been built within 33 minutes, and its sign-off run started at
21:28, while the lane's own run was still going (it wrote its report at
21:42). The check looks for that report when the run starts. The run's
power, 93.4 mW, left out the lanes' power, which comes from the same
report (C5: 181.5 mW). In a clean run the top is built for about two hours
after the lane's run ends. Commit 91014eb makes ``make signoff`` start the
top's sign-off run only after the lane's.

measure-top passed (core_clk 462.4 ps and 91.3 ps at SS, flat timing func
+14.7 ps and +9.2 ps, shift +298.8 ps and +9.2 ps), as did scan-shift-top
(36 chains, 29,057 flip-flops) and handoff-check. The run ended::

    signoff: ended 2026-12-26 22:21:37 UTC
    signoff: failed: top-signoff

``make top-signoff SIGNOFF_RECORD=--record`` then ran again in the same
checkout at 22:06, after the lane's run had written its report, and
``signoff run signoff/tourmaline_bfe.toml --release -j 6`` beside it in its
own output folder (a first ``--release`` run, started at 21:28 beside C8's
top run, was stopped for the same reason).

Clock figures, release 1.0 against T48
--------------------------------------

``make measure-top`` on the final databases of C5 (T20, release 1.0's tree)
and C8 (T48, the band's tree), in ps. The core_clk figures count every
core_clk sink across the hierarchy, the axi_clk registers included:

======  ==========================  ==========================  ==========================
corner  core_clk skew, C5 / T48     core_clk insertion,         axi_clk insertion and skew,
                                    C5 / T48                    C5 / T48
======  ==========================  ==========================  ==========================
SS      120.4 / 91.3                365.8 to 486.2 /            387.5, 21.7 /
                                    371.1 to 462.4              392.3, 24.8
TT      105.1 / 80.2                266.3 to 371.5 /            289.5, 23.1 /
                                    271.2 to 351.4              287.8, 16.6
FF      97.2 / 74.0                 210.8 to 308.0 /            234.2, 23.5 /
                                    215.3 to 289.4              229.5, 14.1
======  ==========================  ==========================  ==========================

The specification's limits are 100 ps of skew and 595 ps of insertion for
core_clk, and 80 ps and 420 ps for axi_clk. rx_clk in the lanes is
unchanged (263.1 or 264.1 ps and 22.4 ps at SS).

Release runs
------------

``signoff run signoff/bfe_lane.toml --release -j 4`` ran on L14 in a
checkout of 2e7f57a (C6's commit, whose lane flow and lane sources are
those of f350359), in its own output folder, from 19:11 to 20:42::

    PASS  mutants      2 of 2 items passed, 5458 s
    SIGNOFF PASS bfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The repeated top run (``make top-signoff SIGNOFF_RECORD=--record``, 22:06 to
22:45, every stage skipped by its content hash) passed::

    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3117.3 ... power_mw=181.26 period_ns=0.8888 setup_slack_ns=0.001966 hold_slack_ns=0.003608 ...
    SIGNOFF PASS tourmaline_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +2.0 ps at SS (lane 7 to ``scan_out[29]``), hold +3.6 ps at FF in
shift (``s_axil_bready`` to ``u_axil_slave.bvalid_q_reg``) and +10.4 ps in
the functional mode, port skew 9.3 ps, IR drop 1.68% (VDD), power 181.3 mW
at TT with the lanes, 21,370 placed cells with 3,117 um2, coverage 99.78%
of lines and 99.37% of branches, mutants 30 of 30 and 19 of 20 control
(survivor 99).

``signoff run signoff/tourmaline_bfe.toml --release -j 6`` on T48, in the
checkout of f350359 with its own output folder, from 22:06 to 22:54::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tourmaline_bfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run
-------

No clean ``make signoff`` of commit f350359 from an empty build folder has
been run: C8 rests on C6's clean build up to the top's detailed routes and
on T47's ECO stages, which the content hashes of every skipped stage tie to
f350359's inputs. C6 was stopped before its top's sign-off, and C7 before
its own checks. ``make bench-seeds`` was not repeated (RTL and bench
unchanged since commit e2ae61e).

Clean run C9 (record "Release 1.1 clean run C9 (L15, T49)") later ran
``make signoff`` on commit ecc91d3, whose flow is f350359's, from an empty
build folder: every check passed, and its final DEFs equal C8's.
