Clean build C4 with the lanes' earliest clock-to-output views (L12, T14, T18)
=============================================================================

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

A first start at 15:17 UTC on commit 2d0e1f2 had its checkout updated to
6d5326c at 15:23, but make had read the Makefile at its start, so the lane's
view sessions ran the new script without the new setting and wrote the views
as before. It was stopped at 16:06, during the top's placement.

C4 started at 16:07:14 UTC on commit 7430559 from an empty build folder in a
clean checkout.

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
SRAMs over lanes 0 to 3, which the first global route fills (Tourmaline-BFE,
Known weaknesses). With its slew at wire5626 the shift mode's clock slew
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

The lane was built on commit 7430559, and the top was rebuilt from its tree
stage on commit e5dee1c in the same build folder. ``make signoff`` started
again on e5dee1c at 17:57:56, and every stage whose inputs were unchanged was
skipped by the content of its inputs (the lane to its views and hand-off,
the top to its placement). The lane's checks ran again.

=====================================  ===================  ==================
stage (T18)                            setup at SS (ps)     hold (ps)
=====================================  ===================  ==================
tree stage (estimate)                  +12.2                -68.0 at FF
global-route stage, after leaf edits   -349.6               -77.2 at FF
setup stage (global routes)            +10.1                -61.5 at SS
hold stages (shift SS, shift FF,       +172.1 at FF         +7.7 at FF (func)
func FF; 18, 352 and 108 buffers)
detailed routing (extracted)           -41.9                -39.6 at FF
ECO, setup at SS                       -111.4 (+7.5 est.)   +27.8 at SS
ECO, hold at FF                        +173.2 at FF         +2.6 at FF
ECO, shift hold at FF                  +851.6 at FF         +3.7 at FF
ECO, slews at SS                       -40.8                +27.6 at SS
=====================================  ===================  ==================

The first ECO stage's estimates met setup (+7.5 ps), but one of the 743 nets
it routed again detoured by more than 40 um, and the stage then ran a full
global route, as it does after any detour. Extracted, it read -111.4 ps, on a
path from ``s_axil_araddr[4]`` through the AXI slave's read multiplexer
(an AO21x1 driving 22.2 fF at a slew of 257 ps). The last ECO stage's design
repair brought the top to -40.8 ps. The same first stage with the full route
left out, in a scratch build from T18's detailed routes, read -22.1 ps on the
same path, so the full route cost about 90 ps there.

Sign-off of T18: SIGNOFF FAIL, 26 checks passed, two failed::

    FAIL  electrical   slew/func/SS: 1 pins over; worst wire6606/A 0.3448 ns (at most 0.32)
                       (the same pin in shift and at TT and FF)
    FAIL  slack        setup/func/SS: -0.040796 ns (at least 0),
                       u_tag_delay.beam_read[5]_reg/QN to u_combiner.old_q[41]_reg/D;
                       5 of 10695 endpoints miss, by 0.09135 ns in all

Hold (+4.6 ps at FF), clocks (port skew 21.5 ps at SS), IR drop (1.69% VDD,
1.50% VSS), power (181.5 mW), DRC, LVS, routing, crossings, equivalence,
the benches, coverage (99.78% of lines, 99.37% of branches), mutants (30 of
30, 19 of 20 control) and gate-level simulation passed. The own checks on
T18:

==========================================  ======================================
check                                       T18
==========================================  ======================================
core_clk insertion and skew at SS           485.6 ps, 120.7 ps (skew over 100 ps)
core_clk at TT, FF                          371.0 ps, 105.4 ps (over); 307.5 ps,
                                            97.3 ps
axi_clk at SS                               387.6 ps, 22.8 ps
rx_clkN at SS                               264.1 ps, 22.4 ps
flat timing, func                           setup -40.8 ps at SS (TNS -91.4 ps);
                                            hold +4.6 ps at FF
flat timing, shift                          hold +3.3 ps at FF
utilization, SLVT share                     54.7%, 4.5% of 21,605 cells
==========================================  ======================================

Flat hold, which T12 and T13 missed by 4.9 and 5.0 ps on the lanes'
psum_data outputs, passes in both modes: with the shortest clock-to-output
arcs in the FF view, the tree stage's hold repair found 515 endpoints under
its margin instead of 407, and the hold stages repaired the lanes' outputs
into the columns with the rest. The top's core_clk spread is 364.8 to
485.6 ps at SS against the lanes' 416.5 to 456.4 ps. The scan shift of all
36 chains (29,057 flip-flops) and the hand-off read-back passed. The run
ended at 20:36:12 UTC with top-signoff and measure-top failed.
