Global routes by wire resistance (T36 to T43)
=============================================

Why
---

In every trial of the band's register tree (record "Register tree for the
band (T22 to T29, judged at global routing)") the global-route stage's setup
repair met its +10 ps margin at SS and the stage still ended 25 to 67 ps
short, against +10.1 ps in C5. T29 then reached detailed routing at
-88.7 ps, and its first ECO stage added 338 cells whose routing did not
converge.

What was found
--------------

A session on T27's global routes (flow/tourmaline_bfe/hold.tcl with the
figures printed after each step; run in a scratch folder, not kept) read,
for the functional mode at SS:

===========================================  ==============  ==================
step                                         default         ``-resistance_aware``
                                                             on every route
===========================================  ==============  ==================
before the repair                            -107.8 ps       -107.8 ps
after repair_timing                          +10.4 ps        +10.4 ps
after the incremental route of the changes   -25.5 ps        +6.0 ps
after a full global route                    -135.9 ps       -5.4 ps
===========================================  ==============  ==================

The worst path after the incremental route ran from
``g_column[6].u_column.col_status_up_reg`` to
``u_occasion_map.prach_repetitions[1]_reg``. Its cells had not changed, but
the 94 um net from ``wire5339`` to ``g_column[6].u_column.g158`` had been
routed on M6 before the repair and on M2 after it, and the INVx1 at its end
went from 62.9 to 107.9 ps. The router's layer assignment does not look at
a wire's resistance, so any route that moves a long net can put it on the
lowest free layer.

The flow now passes its own arguments to every global route of the top:
``TOP_GROUTE_ARGS`` to the incremental routes (the global-route stage's
leaf and port edits, the four repair stages, the ECO stages) and to the
full routes after a router fault or after detours, ``TOP_GROUTE_FULL_ARGS``
to the global-route stage's first full route (flow/tourmaline_bfe/route.mk,
"Arguments of the global routes"). The trials below decided to leave both
empty, and to let the global-route stage's setup repair run in up to three
rounds instead (``TOP_GROUTE_SETUP_ROUNDS``, flow/tourmaline_bfe/hold.tcl).

Trials
------

Each trial ran in a scratch build folder from C5's placement (the
placement stages were run again there and repeat C5's).

- T36 and T37 pass ``-resistance_aware`` to every global route, T36 with the
  band's register tree (``TOP_CTS_REGISTER_TREE=band``), T37 with the tree
  builder's tree.
- T38 is T36 with the first full route left at the router's default
  (resistance-aware incremental routes only).
- T39 routed every clock net of T38's first full route again incrementally
  with ``-resistance_aware`` (each net's driver pin taken off and put back).
  Its figures came out equal to T38's to 0.1 ps; the router routes a net
  again only when its pins move, so that step was dropped.
- T40 is T36 with the adjustment of M6 and M7 raised from 0.1 to 0.3. Its
  first full route had to drop the routing rule of ``core_trunk_0_net``
  (GRT-0273) after 50 rounds against overflow, and it was stopped there.
- T42 takes T39's global-route stage (no resistance-aware route: its first
  full route is the router's default and its edits changed no net) and runs
  the repair stages without ``-resistance_aware``, with the setup repair in
  up to three rounds.
- T43 routed the 14 trunk nets (``lane_trunk*``, ``core_trunk*``) of T42's
  global-route stage again alone with ``-resistance_aware`` in a stage of
  their own, which put them on M6 and M7 (the lane trunk's 200 um run had
  been on M4) and, on the global routes read again in a new session, brought
  the lane pins from 242.4 to 223.3 ps at SS and the register taps 12 to
  17 ps earlier. The setup stage's incremental route then stopped on
  GRT-0228 and GRT-0229 (edge usage underflow), its fallback full route put
  the trunks back on the lower layers, and setup read -122.1 ps after three
  rounds. The trunks, routed alone, had left some edges over capacity
  once the other nets' guides were read with them. It was stopped there and
  the stage removed.

Flow figures from the stages' summaries, clock figures from ``make
measure-top-clock MEASURE_TOP_STAGE=5_hold_func_FF`` (global routes of the
last stage before detailed routing).

==================================  ============  ============  ============  ============  ============  ============
figure                              T29 (band)    T36 (band)    T38 (band)    T42 (band)    C5 (generic)  T37 (generic)
==================================  ============  ============  ============  ============  ============  ============
setup at SS before the repair       -173.4 ps     -8.8 ps       -150.5 ps     -145.9 ps     -349.6 ps     -56.5 ps
setup at SS after the setup stage   -66.8 ps      +9.9 ps       +4.9 ps       -8.7 ps       +10.1 ps      +8.5 ps
                                                                              (3 rounds)
router fault GRT-0228               yes           no            no            yes, round 1  no            no
core_clk skew across the            80.2 ps       63.3 ps       84.7 ps       83.3 ps       112.7 ps      89.9 ps
hierarchy, SS
core_clk skew, TT / FF              71.6 / n/m    54.5 / 50.4   n/m           75.2 / 71.1   n/m           73.8 / 63.8
axi_clk registers, SS               407.2 to      382.6 to      407.9 to      408.5 to      402.8 to      386.0 to
                                    426.3 ps      406.6 ps      428.5 ps      430.6 ps      423.4 ps      409.0 ps
top's core_clk sinks, SS            n/m           388.2 to      407.9 to      411.1 to      up to         390.5 to
                                                  434.3 ps      459.6 ps      461.8 ps      515.5 ps      480.4 ps
lane registers, SS                  up to         425.8 to      459.6 to      454.7 to      up to         427.8 to
                                    487.4 ps      451.6 ps      492.5 ps      494.4 ps      489.6 ps      457.9 ps
lane pins (flow's figure, SS)       243.9 to      216.6 to      240.4 to      240.4 to      n/m           n/m
                                    249.4 ps      218.3 ps      251.9 ps      251.9 ps
functional hold at FF after the     n/m           +10.2 ps      +10.0 ps      +10.5 ps      n/m           +9.0 ps
last hold stage
detailed routing                    0 after 8     77 after 12   71 after 10   0 after 6     0             stopped
                                    rounds        rounds        rounds        rounds                      early
                                    (27 min)      (80 min)      (45 min)      (28 min)
==================================  ============  ============  ============  ============  ============  ============

T36's and T38's detailed routing ran into rounds of one thread (about 18
minutes each) with the violations left on M5 to M7, most of them shorts on
M6 (41 of 77 in T36, 33 of 71 in T38); both were stopped. T37's detailed
routing was stopped early to free the cores, so nothing is known of it.

With ``-resistance_aware`` on the first full route (T36) the eight lanes'
registers lay within 1.8 ps of each other on the global routes and the lane
pins about 30 ps earlier than without it (T38, T42), since the trunks ran on
M6 and M7 instead of M4.

T42 to GDS
----------

T42 went on through detailed routing, the five ECO stages, fill and GDS in
its scratch folder with the band's register tree (``make top-final``'s
stages, run from T42's global-route stage). Detailed routing left no
violation after six rounds (setup -37.9 ps in the stage's own report, C5:
-41.9 ps). The ECO stages:

==================  ======================  ======================  ==========  ==============
stage               before                  after (extracted)       cells       routing
==================  ======================  ======================  ==========  ==============
setup at SS         setup -16.8 ps,         setup +2.1 ps           31 added,   637 nets, clean
                    56 slew pins            0 slew pins             239 placed  after 7 rounds
touch-ups at SS     +2.1, +2.8 ps           nothing to repair       0           none
hold at FF          hold -1.4 ps            hold +3.7 ps            9           18 nets, clean
shift hold at FF    hold +2.6 ps            hold +3.7 ps            1           2 nets, clean
==================  ======================  ======================  ==========  ==============

T29's first ECO stage had placed 338 cells after a setup stage that ended at
-66.8 ps, and its routing did not converge; T42's placed 239 and routed
clean.

The sign-off command on T42's final database, with the layout and timing
groups only (``--only placement,macros,grid,routing,antenna,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``; the DRC
deck, LVS, power, IR drop and the function and logic groups were not run):
SIGNOFF PARTIAL, 12 groups passed, antenna not applicable. Setup +2.8 ps
(func, SS), hold +0.2 ps (shift, FF; func at FF +3.7 ps), port skew 9.7 ps,
20,971 cells, 3,088 um2 of cell area.

``make measure-top-clock`` on T42's final database and its last SPEF
(MEASURE_TOP_STAGE=6_final), against the specification's 100 ps:

==========================  ===================  ===================  ===================
figure                      SS                   TT                   FF
==========================  ===================  ===================  ===================
core_clk skew across the    92.7 ps              81.6 ps              75.4 ps
hierarchy
before the ECO (5_route)    91.4 ps              80.6 ps              74.6 ps
C5 (release 1.0)            120.4 ps             105.1 ps             97.2 ps
==========================  ===================  ===================  ===================

``make measure-top`` on the same database went on to flat timing: func
setup +14.7 ps at SS and hold +3.7 ps at FF, shift setup +298.8 ps at SS
and hold +3.7 ps at FF, all passing. Its utilization step then failed
because the scratch folder holds no placed database (T42 took its
global-route stage from T39's folder), so utilization and power were not
measured on T42.

T42 passes the specification's skew at every corner with 7.3 ps to spare
at SS. Its setup (+2.8 ps) and hold (+0.2 ps) margins are smaller than
C5's (+33.4 and +4.6 ps). The band's register tree became the flow's
default on this result.

T44 is T42 with the lane trunk 3 um above the lane pins instead of 11.5 um.
On the global routes its setup stage met +10.6 ps in two rounds and ``make
measure-top-clock`` read a skew of 72.7 ps at SS (T42: 83.3 ps), lanes 0
and 1 about 9 ps after the others. Detailed routing left no violation after
eight rounds (setup -34.3 ps in the stage's report), and on the extracted
routes before the ECO the skew read 85.7 ps at SS and 74.0 ps at TT (T42:
91.4 and 80.6 ps). Its first ECO stage repaired setup from -30.8 to +17.4 ps
on its estimates with 304 new or resized cells, and its detailed routing
then went the way of T29's: the first two rounds stopped part-way through
their first pass on DRT-1231 (no access point on
``u_occasion_map.commit_pending_reg/SE``, the pin named in T29's first round
too, then on ``u_occasion_map.active_last_q[64]_reg/SE``), and the third
round stood at 1,972 violations from its fourth pass to its 64th. It was
stopped there.

Of the four first ECO stages on the band's tree, the two that stopped on
DRT-1231 in their first rounds (T29, T44) stalled at about 2,000 violations,
and the two without it (T42, and C5 with the default tree of the time)
routed clean. The stage's retry keeps the session and the wires that the
stopped round had written, and routes again only the net of the pin that
had no access point; that a stopped round leaves wires the later rounds
cannot mend is the likely cause, not yet shown.

T45: each routing round in a new session
----------------------------------------

T44's second round, in the same session, began its first pass at the 1,814
violations where the first round had stopped, and its third at 1,972. The
router evidently keeps its own copy of the design between runs in one
session and does not see the wires destroyed in between (OpenROAD's source
was not read). The ECO stage now writes its database and the state that
its summary needs, and each further routing round runs in a new OpenROAD
session from there (flow/tourmaline_bfe/eco_run.sh, which runs eco.tcl
again while it exits with status 3).

T45 ran T44's first ECO stage (``5_eco_setup_SS``, 8 threads) that way from
T44's detailed routes, in a scratch build folder. The repair was T44's
(setup -30.8 to +17.4 ps on estimates; 304 new or resized cells in the
legalizer's count, 49 cells more than before the stage, 798 nets to route
again). Its rounds::

    round 1 (session 1)  stopped on DRT-1231, u_occasion_map.commit_pending_reg/SE
    round 2 (session 2)  began at 0 violations; stopped on DRT-1231 in its second pass,
                         u_occasion_map.active_last_q[64]_reg/SE
    round 3 (session 3)  began at 0 violations; 0 violations left

The stage took 3,045 s, and read -7.4 ps of setup at SS on its extraction
(T42's first stage: +2.1 ps), one slew violation and no antenna violation.
The touch-up stages, which repair such leftovers, were not run on it. Each
DRT-1231 stop costs one detailed routing of the level, 10 to 20 minutes
here.
