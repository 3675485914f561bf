Release 1.1 clean run C9 (L15, T49)
====================================

C9 was ``make signoff`` in a new clone of commit ecc91d3, the release
commit of release 1.1, with an empty build folder (a new folder under
/var/cache behind the build link). The checkout stayed on ecc91d3 while it
ran, and nothing else used its build folder::

    signoff: started 2026-12-26 23:25:41 UTC at ecc91d3
    ...
    signoff: ended 2026-12-27 03:04:22 UTC
    signoff: every check passed

It took 3 h 39 min. The flow, the RTL, the constraints and the benches of
ecc91d3 are those of commit f350359 (run C8); ecc91d3 adds the wait in
``make signoff`` that starts the top's sign-off run only after the lane's
(commit 91014eb), and records and documents. The two ``--release`` runs
ran beside it in the same checkout, each in its own output folder, with
three and six cores.

Stages
------

Times are those of the databases that each stage wrote (UTC, 2026-12-26
and 27).

=============================  ========  ==============================================
stage                          written   figures
=============================  ========  ==============================================
lane final database (L15)      23:59     final DEF equal to L14's (C6) and L13's (C5)
top global routes              00:16     overflow 0
top detailed routes            00:47     0 violations; extracted parasitics equal to
                                         T46's (C6) apart from the file's header
lane sign-off run              00:54     SIGNOFF PASS, 27 checks
ECO setup at SS                01:08     -29.3 ps and 62 slews before, as in T46
                                         and T47; +1.9 ps extracted
ECO touch-ups 1 and 2 at SS    01:09     +2.4 ps at SS, nothing to repair
ECO hold, func FF              01:27     -3.0 ps before, +3.7 ps after
ECO hold, shift FF             01:48     +10.4 ps at FF after routing, as in T48
top final database and GDS     01:49     final DEF and netlist equal to T48's (C8)
top sign-off run               02:44     SIGNOFF PASS, 29 checks (started about 01:59)
=============================  ========  ==============================================

The extracted parasitics of each ECO stage equal T48's apart from their
headers, so T49 repeats T48 and the top of C8 was built from the same
inputs as a clean run builds it.

Sign-off command
----------------

Lane (``signoff run signoff/bfe_lane.toml -j 6 --out build/signoff/lane
--record``)::

    figures: ... cell_area_um2=3328 ... power_mw=10.976 period_ns=0.8888 setup_slack_ns=0.014739 hold_slack_ns=0.00916 ...
    SIGNOFF PASS bfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top (``signoff run signoff/tourmaline_bfe.toml -j 8 --out build/signoff/top
--record``), which started after the lane's run had written its report::

    PASS  slack        36 of 36 items passed, 78 s
    PASS  clocks       16 of 16 items passed, 760 s
    figures: ... cell_area_um2=3117.3 ... power_mw=181.26 period_ns=0.8888 setup_slack_ns=0.001966 hold_slack_ns=0.003608 ... latency_spread_cycles=0
    SIGNOFF PASS tourmaline_bfe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's report gives setup +2.0 ps at SS, hold +3.6 ps at FF, port skew
9.3 ps, IR drop 1.68% (VDD), power 181.3 mW at TT with the lanes, 21,370
placed cells with 3,117 um2, coverage 99.78% of lines and 99.37% of
branches, mutants 30 of 30 and 19 of 20 control. The lane's: setup +14.7
ps, hold +9.2 ps, IR drop 0.47%, 11.0 mW, coverage 100%, mutants 30 of 30
and 18 of 20 control. runs/signoff.csv, which these runs wrote with
``--record``, came out byte-identical to C8's.

Own checks
----------

``make signoff`` ran measure-lane, scan-shift-lane and reset-x after the
lane's sign-off run, and measure-top, scan-shift-top and handoff-check after
the top's. Each passed. From their output:

===================================  =========================================
check                                figure
===================================  =========================================
core_clk across the hierarchy, SS    insertion 462.4 ps, skew 91.3 ps
core_clk, TT                         insertion 351.4 ps, skew 80.2 ps
core_clk, FF                         insertion 289.4 ps, skew 74.0 ps
axi_clk, SS / TT / FF                392.3 and 24.8 / 287.8 and 16.6 /
                                     229.5 and 14.1 ps
rx_clk in each lane, SS              264.1 to 264.2 ps, skew 22.4 ps
flat timing, func                    setup +14.7 ps at SS, hold +9.2 ps at FF
flat timing, shift                   setup +298.8 ps at SS, hold +9.2 ps at FF
top band utilization, placed         53.79% (ceiling 54.16%)
lane utilization, placed             54.88% (ceiling 58.06%)
scan-shift-top                       36 chains passed, 29,057 flip-flops
scan-shift-lane                      4 chains passed
handoff-check                        every view read back and timed
===================================  =========================================

Release runs
------------

``signoff run signoff/bfe_lane.toml --release -j 3 --out ...``, from 00:07
to 01:37, on L15 once the lane's sign-off run had begun::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 5392 s
    figures: ... setup_slack_ns=0.014739 hold_slack_ns=0.00916 ...
    SIGNOFF PASS bfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

At the release the lane's own bench does not count, and the main bench
catches 29 of 30 and 15 of 20 control mutants (survivors 7, 90, 93, 102,
105 and 110).

``signoff run signoff/tourmaline_bfe.toml --release -j 6 --out ...``, from
01:59 to 02:54, on T49 once its hand-off views were written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3305 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=181.26 period_ns=0.8888 setup_slack_ns=0.001966 hold_slack_ns=0.003608 ...
    SIGNOFF PASS tourmaline_bfe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Clock figures, release 1.0 against release 1.1
----------------------------------------------

``make measure-top`` on the final databases of C5 (T20, release 1.0) and
C9 (T49, release 1.1), in ps, counting every core_clk sink across the
hierarchy, the axi_clk registers included:

======  ==========================  ==========================  ==========================
corner  core_clk skew, C5 / C9      core_clk insertion,         axi_clk insertion and skew,
                                    C5 / C9                     C5 / C9
======  ==========================  ==========================  ==========================
SS      120.4 / 91.3                365.8 to 486.2 /            387.5, 21.7 /
                                    371.1 to 462.4              392.3, 24.8
TT      105.1 / 80.2                266.3 to 371.5 /            289.5, 23.1 /
                                    271.2 to 351.4              287.8, 16.6
FF      97.2 / 74.0                 210.8 to 308.0 /            234.2, 23.5 /
                                    215.3 to 289.4              229.5, 14.1
======  ==========================  ==========================  ==========================

C9's ranges are from measure-top's clock logs
(build/measure/tourmaline_bfe/clock_tree_func_*.log). The specification's
limits are 100 ps of skew and 595 ps of insertion for core_clk, and 80 ps
and 420 ps for axi_clk.

Not run
-------

``make bench-seeds`` was not repeated (RTL and bench unchanged since commit
e2ae61e). The layout pictures in runs/ were not made again, since T49's
final DEF equals T48's and L15's equals L13's.
