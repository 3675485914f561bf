Clean build C5 (L13, T20)
=========================

What changed before it
----------------------

Commit 3c94248 changed the top's ECO after clean run C4 (T18) failed
sign-off on setup (-40.8 ps at SS) and on one pin's slew (344.8 ps). The full
global route after a detour now runs only when over 5% of the changed nets
detour, and two touch-up stages at SS repair slew and setup again on the
extraction before the two hold stages. The trial of that ECO on T18's routes
(T19) passed the sign-off command's slack and electrical groups, as recorded
in "Top ECO with touch-up stages on T18's routes (T19)".

Start
-----

C5 started at 21:03:05 UTC on commit 3c94248 from an empty build folder in a
clean checkout::

    signoff: started 2026-12-25 21:03:05 UTC at 3c94248

At about 22:06, while the top was routed, the checkout was brought to commit
ef71a87. The commits in between change no flow script and no stage's
settings (documents, records, CI targets and the pending list). The pending
list then no longer held the top's rows for setup and slew, under which
nothing had failed in T19; with them the top's sign-off run would have
failed on rows with nothing under them.

Lane (L13)
----------

L13's final DEF is byte-identical to L12's, and its Liberty views are too.
The lane's checks passed:

    SIGNOFF PASS bfe_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

measure-lane (rx_clk 263.1 ps and 22.4 ps at SS, Gray buses at most
323.0 ps and 33.0 ps, utilization 57.1%, SLVT 9.9%), scan-shift-lane (4
chains, 3,140 flip-flops) and reset-x passed. The lane's final database was
written at 21:37, 34 minutes after the start.

``signoff run signoff/bfe_lane.toml --release -j 4`` ran afterwards in the
same checkout (its own output folder) and took 69 minutes::

    PASS  mutants      2 of 2 items passed, 4130 s
    SIGNOFF PASS bfe_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

At the release the lane's mutants count with the top's bench only: 29 of 30
(96.7%) and 15 of 20 control mutants (75%), survivors 7, 90, 93 and 102
(Tourmaline-BFE, Known weaknesses).

Top (T20)
---------

T20's placement, global routes and detailed routes are byte-identical to
T18's, and its ECO repeats T19's stage for stage:

=====================  ===================  ==================  ============
ECO stage              setup at SS (ps)     hold (ps)           time (s)
=====================  ===================  ==================  ============
before the ECO         -1.4, 11 slews       +28.0 at SS
setup at SS            -22.1, 11 slews      +27.8 at SS         894
touch-up 1 at SS       +34.1, 0 slews       +27.8 at SS         806
touch-up 2 at SS       nothing to repair                        23
hold, func FF          +194.3 at FF         +3.3 at FF          767
hold, shift FF         +851.6 at FF         +4.4 at FF          822
=====================  ===================  ==================  ============

The top's final database was written at 23:19, 2 hours 16 minutes after the
start. Its sign-off run::

    figures: ... power_mw=181.51 period_ns=0.8888 setup_slack_ns=0.033418 hold_slack_ns=0.004625 ...
    SIGNOFF PASS tourmaline_bfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup is +33.4 ps at SS (from axi_phase_q to the occasion map), hold
+4.6 ps at FF, the worst slew 310.4 ps (eco_slew_2/A), port skew 23.0 ps at
SS, IR drop 1.69% VDD and 1.50% VSS, power 181.5 mW at TT. Coverage (99.78%
of lines, 99.37% of branches), mutants (30 of 30, 19 of 20 control),
gate-level simulation, equivalence, DRC and LVS passed.

The own checks on T20:

==========================================  ======================================
check                                       T20
==========================================  ======================================
core_clk insertion and skew at SS           486.2 ps, 120.4 ps (skew over 100 ps)
core_clk at TT, FF                          371.5 ps, 105.1 ps (over); 308.0 ps,
                                            97.2 ps
axi_clk at SS                               387.5 ps, 21.7 ps
rx_clkN at SS                               264.1 ps, 22.4 ps
flat timing, func                           setup +14.7 ps at SS, hold +4.6 ps
                                            at FF
flat timing, shift                          setup +298.8 ps at SS, hold +3.8 ps
                                            at FF
utilization, SLVT share                     54.7%, 4.5% of 21,596 cells
scan shift                                  36 chains, 29,057 flip-flops, pass
hand-off read-back                          pass (both levels, both modes, SS, TT, FF)
==========================================  ======================================

The run ended at 00:19:38 UTC, 3 hours 16 minutes after its start::

    signoff: ended 2026-12-26 00:19:38 UTC
    signoff: failed: measure-top

measure-top failed on the core_clk skew alone, which stays in signoff/pending
with its cause and four attempts. Flat setup, which failed in C4, now passes.

``signoff run signoff/tourmaline_bfe.toml --release -j 8`` ran on T20 after
the top's sign-off run, in its own output folder, and took 36 minutes::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tourmaline_bfe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in this checkout, which has no locked
limits beside it to compare; the limits files in signoff/ are the locked
ones, as ``signoff lock`` confirmed in the working checkout.

Not run in C5
-------------

``make bench-seeds`` (the 100-seed skew run) was not repeated, since the RTL
and bench are those of its last run (commit e2ae61e). The layout pictures
come from ``make runs-image`` on C5's final database, run after make
signoff.
