Release 1.2 run C12 (T61)
=========================

Run C12 lays out release 1.2 with its last mend, for a lane that is enabled
again, and is the first run of the whole flow through the route stage's
clean-up. It ran ``make signoff`` in a clone under /var/cache whose build
folder was a copy of T60's (run C11), so that the lane (L16), whose inputs
are unchanged, was taken over and the top was built again from synthesis.

A lane enabled again
--------------------

A disabled lane that is up keeps writing, and nothing reads or flushes it.
In the failing case lane 6 is disabled for symbols 1 and 2, so its buffer
holds the first 16 words of symbol 1, SOS at the head, and overflows. When
it is enabled again after symbol 2, it joined at the idle join point with
those words, and the start of symbol 3 took its old SOS as the new one.
Tone 0 of symbol 3 left with lane 6's products of symbol 1, and lane 6's
next overflow report then flushed the symbol.

The release unit now marks a lane as returning while it is up and disabled,
if it holds a word or the unit is not idle. When such a lane is enabled
again, it gets a flush command of its own and its overflow reports are
ignored until two cycles after its flushing status shows. It joins no set
until that status has cleared, and a unit flush or the lane going down also
clears the mark. While the unit is idle, a start waits for such a lane's
flush and then one cycle more while a clean lane that shows SOS at its head
joins (Tourmaline-BFE specification, Release unit).

The ``lanes`` run now ends with four rounds of that sequence (three with
lane 6 five words behind the earliest lane, one with it ahead). On release
1.2's RTL before the mend (commit 7f8f56a) it fails at every seed from 1 to
7, one to three rounds in four, for example at the default seed::

    ERROR round 1: symbol 12 tone 0 beam 0: tdata 00c144d700ea5338, expected 00a2c7b10079d407 with every lane or 00d915ef008a75a7 without lane 6, the sums without lane 6 plus its products of tone 0 of symbol 10
    BENCH FAIL (8 errors)

The first version of the mend (commit 3eafa54) decided the start and the
late join in the same cycle, so a lane whose own flush ended in the cycle
that released the start missed the symbol, overflowed and flushed it: the
standalone run ``+test=reenable`` gave ``symbol 3: lanes bf, cut after 8
tones`` in 9 of 12 late rounds on seeds 1, 2, 3 and 5, which the bench
allows. With commit a138d0a every round of the ``lanes`` run at seeds 1 to 7
gives::

    REENABLE round 1 (symbol 9 to 14): lane 6 trails by 25.85 ns, symbol 3: lanes ff, 0 errors

``signoff run signoff/tourmaline_bfe.toml --only lock,design,bench`` on
commit 9f307e3 passed 24 of 24 items (the runs took 82 s in all), ``make
bench-seeds`` passed 100 of 100 seeds (2,000 draws, latency 23 cycles, no
overflow or underflow), and ``make mutants`` (the sign-off command's draw)
passed both items on commit 4d01994, which has the same RTL and bench (30 of
30 caught, one more proved equivalent, and 20 of 20 control).

Utilization in the floorplan check
----------------------------------

The floorplan check in CI judges the placed utilization against 58% and 53%
again. A band figure over 53% passes only as the miss that signoff/pending
lists with that placed figure, to the digits given there. Its self-test adds
buffers worth 5% of each outline (tests/cases/floorplan/overfill.tcl), and
on T60's placement both levels failed as expected::

    FAIL utilization 59.88% of 5897 um2 placed (target 58%)
    FAIL band utilization 60.23% of 20203 um2 placed (target 53%), signoff/pending lists 55.2% placed

C12's placement reads 55.57%, and CI's, which places the top on the placed
lane's views, 55.59% (CI trial on commit 9f307e3); signoff/pending lists
both.

ECO routing clean-up
--------------------

The ECO stages' clean-up rounds now do what the route stage's clean-up does:
the next session holds back 0.9 of each violation's layer within 2 um of it
and routes the named nets globally again before detailed routing. Before,
they destroyed the nets' wires and the next session routed them on their
old guides. The new procedure was tried once in a scratch session on T60's
first-pass routes (2 violations, 4 nets routed again on new global routes)
and had not run in an ECO stage before C12.

Run C12
-------

``make signoff`` was started at 03:54 UTC on 2026-12-28 on commit 3eafa54
and started again on db8b1a8 (to take up the ECO clean-up) and on a138d0a
(the second version of the mend), each time from the stage that had
changed, so the run proper began at 04:24:41 UTC on a138d0a. The lane's
stages were skipped, their inputs unchanged, and its checks ran beside the
top: the lane's sign-off run gave SIGNOFF PASS with 27 checks at 05:06, and
measure-lane (57.07% on the final database against 58%), scan-shift-lane (4
chains) and reset-x passed.

The top's clean-up stage stopped at once on the first pass's V5 violation
(GRT-0061, a region adjustment takes a routing layer only). With commit
5761174 the rest of the top's group (``make signoff-top-group``) went on
from there at 06:33.

=====================================  ========  =============================================
top stage (T61)                        ended     figures
=====================================  ========  =============================================
synthesis                              04:25     18,647 cells, 4,045 flip-flops
placement                              04:28     band 55.57% placed; setup -5.2 ps at SS
                                                 after the placement's repair
clock tree                             04:36     core_clk 397.5 to 426.2 ps at SS over the
                                                 top's 3,568 sinks, axi_clk 349.0 to 361.2 ps
global routes and their repairs        04:46     overflow 0; setup -3.3 ps at SS, hold +8.0
                                                 ps (func) and -0.8 ps (shift) at FF
detailed routing, first pass           06:32     13,835 violations after iteration 0, then
                                                 2,657, 1,756, 154, 74, 73, 73, 17, 16, 16,
                                                 and 7 after iteration 10
clean-up, first round                  07:35     10 nets routed again with 0.9 of M5 and M6
                                                 held back within 2 um of each violation:
                                                 87 after iteration 0, 12 at the end
clean-up, second round                 09:03     14 nets routed again: 112 after iteration
                                                 1, 19 at the end
=====================================  ========  =============================================

The route stage wrote its database, extracted it and timed it before it
stopped with an error on its violations (reports/5_route_summary.txt)::

    setup_wns_ps -19.5
    setup_tns_ps -61.1
    hold_wns_ps -46.8
    clock core_clk SS sinks 3568 insertion_min_ps 362.1 insertion_max_ps 384.9 skew_ps 22.8
    clock axi_clk SS sinks 477 insertion_min_ps 337.7 insertion_max_ps 348.3 skew_ps 10.6
    drc_violations 19

Setup is at SS and hold at FF, before the ECO stages, which did not run;
nor did the final database, the top's sign-off run or its own checks.

Where the routes crowd
----------------------

The first pass's 7 violations lie between x = 39.6 and 49.1 um and y = 165.9
and 171.7 um, over the combiner SRAM of beam 0 (x = 37.2 to 53.9 um), where
only M6 runs east to west across the SRAM: 3 shorts and 3 spacings on M6
(two to VDD, one to the axi_clk root net) and a cut spacing on V5. In T60 they lay
over the combiner SRAM of beam 1. Counted on C12's placed database by the
pins of each net with a pin in the band (north of y = 142 um), the nets
that cross x = 45.5 um number 741: 218 driven by gates of the AXI slave, 125
of the occasion map, 64 of the combiner and about 300 buffers of the
placement's repair. At x = 95.6 um they number 797 (occasion map 135,
combiner 63, AXI slave 46) and at 145.8 um 721. The AXI slave's nets across
beam 0's SRAM are therefore as many as the occasion map's across beam 1's in
T57 (225 of 809 at x = 95 um).

Continuous integration
----------------------

``env -u HOME CI=true bash .ci/run`` on a clean clone ended with "ci: every
check passed" on commits 4d01994 (25 min), 5761174 (20 min) and 2c458b6 (20
min), each beside run C12. The commits after 2c458b6 change documents, run
records and the text of a pending row only.
