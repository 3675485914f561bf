Clean build C4 with the lanes' earliest clock-to-output views (L12, T14, T18)
============================================================================

What changed before it
----------------------

Flat timing of T13 read hold -5.0 ps at FF from the lanes' ``psum_data``
registers into the columns' ``col_psum`` registers, where the top's timing
through the lane views read +5.0 ps on the same path. A session of OpenSTA on
T13's databases showed why: the FF view's arc from ``core_clk`` to
``psum_data[45]`` was 180.3 ps at 5.76 fF, the lane's longest path to that
pin alone 174.8 ps and its shortest 169.0 ps. The timing-model writer takes
the longest path, and its tables lay about 5 ps above even that. Commit
6d5326c moves each clock-to-output table of the lane's TT and FF views down
to the shortest path's arrival (see Tourmaline-BFE integration, Hand-off
views); the top's view timing on T13's databases then read -5.5 ps on that
path, against -5.0 ps flat.

Starts
------

A first start at 15:17 UTC on commit 2d0e1f2 had its clone moved to 6d5326c
at 15:23, but make had read the Makefile at its start, so the lane's view
sessions ran the new script without the new setting and wrote the views as
before. It was stopped at 16:06, during the top's placement.

C4 started at 16:07:14 UTC on commit 7430559 from an empty build folder in a
fresh clone.

Lane (L12)
----------

L12's final database is byte-identical to L11's (and L10's); its SS view
too, while its TT and FF views carry the new tables (136 tables moved, by up
to 20.7 ps at TT and 15.0 ps at FF). The lane's sign-off run gave SIGNOFF
PASS with 26 checks and the same figures as L11 in runs/signoff.csv, and
measure-lane passed.

Top, first build (T14, stopped in detailed routing)
---------------------------------------------------

T14's placement is byte-identical to T12's. The tree stage's hold repair,
which reads the FF views, found 515 endpoints below its margin instead of
407 and added 787 buffers instead of 679; from there the layouts differ. The
first global route then sent one net of the scan clock down the channel
between two lanes to the die's south edge and back:

=====================================  ==================  ==================
                                       T12 (C3)            T14 (C4)
=====================================  ==================  ==================
net5625 (wire5627 to wire5626 and the  y = 142.5 to        y = 0.6 to
scan_clk pins of lanes 1 and 2),       146.5 um            144.8 um
extent of its global-route guides
wire5626 (its load), delay at SS in    95.9 ps             872.1 ps
shift
shift hold at SS before repair         -144.4 ps           -930.9 ps
shift hold buffers at SS, at FF        19, 406             465, 1,201
=====================================  ==================  ==================

The net runs along the 5 um of rows between the lanes' north edge and the
SRAMs over lanes 0 to 3, which the first global route fills (see the README's
known weaknesses). With its slew at wire5626 the shift mode's clock slew
limit would not have held, and no ECO stage repairs slews in shift, so T14
was stopped in detailed routing at 17:57.

Commit e5dee1c marks every net from the scan_clk port through its buffers as
a clock with the trunks' routing rule in the tree stage. On T14's placement,
in a scratch build (global routing and the hold stages only), net5625 then
stayed within y = 142.5 to 172.7 um, shift hold at SS started from -132.1 ps
(18 buffers) and at FF from -64.6 ps (352 buffers), and the setup stage
ended at +10.1 ps. Marked as clocks without the rule, the net still went
south (-599.5 ps at SS in shift).

Top, second build (T18)
-----------------------

At 17:57:56 the clone was moved to e5dee1c and ``make signoff`` started
again in the same build folder. Every stage whose inputs were unchanged was
skipped by the content of its inputs (the lane to its views and hand-off,
the top to its placement), and the top was built again from its tree stage.
The lane's checks ran again.

The build was running when this part of the record was written.
