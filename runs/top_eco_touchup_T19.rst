Top ECO with touch-up stages on T18's routes (T19)
==================================================

Why
---

T18, the top of clean run C4, failed sign-off on setup (-40.8 ps at SS,
5 endpoints) and on one pin's slew (wire6606/A, 344.8 ps against 320 ps).
Both came from the ECO, not from the routes it started on: T18's detailed
routes read -1.4 ps of setup and 11 slew violations at SS before the first
ECO stage.

The ECO's stage log (T18, C4) showed three causes:

- The first stage met its own estimate (+7.5 ps) and routed 743 changed nets
  globally, one of them with a detour over 40 um. The stage then routed every
  net again globally, and the extraction read -111.4 ps. The same stage
  without that full route read -22.1 ps in a scratch trial.
- The nets that the ECO changes are timed on placement estimates. The worst
  path after the first stage without the full route ran from
  s_axil_araddr[4] to s_axil_rdata[11], through an AO21x1 driving 22.2 fF
  with a 257 ps slew, which the estimate had read faster.
- net7119, between the long-wire buffers wire7121 and wire6606 that the first
  stage's repair_design made, runs 36 um on M3 (5.56 kohm). The flow's
  extraction read 21.1 fF on it and 232 ps at wire6606/A until the last
  stage routed a net beside it, after which it read 30.4 fF and 344.8 ps.
  No stage after that one repaired slew.

An OpenSTA session on T18's last ECO input showed that repair_design and
repair_timing leave the extracted parasitics of unchanged nets in place
(wire6606/A stayed at 232.2 ps through both), so the error is confined to
the nets each stage changes and to their neighbours' coupling.

Change
------

Commit 3c94248:

- The full global route after the incremental one runs only when over 5% of
  the changed nets detour. T8 (102 of 520) and T11 (60 of 367), the runs
  that called for it, were far above that. T18 had 1 of 743.
- Two touch-up stages at SS follow the first stage and come before the two
  hold stages. Each repairs slew and setup on the extraction of the stage
  before, only where that extraction shows a miss, and aims 40 ps high
  instead of the first stage's 90 ps, so that it changes few nets. The
  second does nothing when the first leaves no miss.
- The hold stages come last. In T18 they moved setup at SS by 0.6 ps and
  left the slews as they were.

Result
------

T19 is the ECO of commit 3c94248 run in a scratch build folder from T18's
detailed routes (stage 5_route of C4, identical inputs up to that stage).

======================  ===========================  ==========================
stage                   T18 (commit e5dee1c)         T19 (commit 3c94248)
======================  ===========================  ==========================
route, before the ECO   -1.4 ps, 11 slews            -1.4 ps, 11 slews
first stage, SS         -111.4 ps, 21 slews          -22.1 ps, 11 slews
                        (full global route)          (1 detour, no full route)
touch-up 1, SS          n/a                          +34.1 ps, 0 slews
                                                     (3 cells added, 18 nets)
touch-up 2, SS          n/a                          nothing to repair
hold, func FF           +2.6 ps                      +3.3 ps (30 cells)
hold, shift FF          +3.7 ps                      +4.4 ps (103 cells)
last stage, SS          -40.8 ps, 1 slew             n/a
                        (slew repair only)
stage times             1256, 772, 825, 894 s        1035, 914, 23, 777, 849 s
======================  ===========================  ==========================

The first touch-up stage found one pin over the slew limit (eco_slew_1/A,
320.2 ps). Its design repair (2 buffers, 1 resize) and a halfway buffer on
net5621 brought setup to +28.3 ps on its estimates. Its setup repair then
found 9 endpoints below its 40 ps margin and made one VT swap, and the
extraction read +34.1 ps with no slew violation.

On T19's final database (make top-final), the sign-off command's slack and
electrical groups::

    figures: period_ns=0.8888 setup_slack_ns=0.033418 hold_slack_ns=0.004625
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row tourmaline_bfe:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row tourmaline_bfe:slack: remove the row

Both groups fail only on their pending rows, which were then taken out
(commit ef71a87). Setup is +33.4 ps at SS and hold +4.6 ps at FF.

Not run on T19
--------------

Only the slack and electrical groups of the sign-off command ran on T19.
The full sign-off, the own checks (clock trees, flat timing, utilization,
scan shift) and the hand-off views are left to the clean run on commit
3c94248 (C5), whose top repeats these stages from its own routes.
