Lane placement (L1 to L4)
=========================

L1 placed the first complete lane with the multiplier's first stage as a full
16 x 8 product per real part. It met setup with 1.1 ps to spare, but only
after the placer's repair had moved most of the multiplier cones to LVT and
SLVT (15.7% SLVT). Timing the synthesized lane without wires showed why: the
products stage arrived at 974 ps against 888.8 ps, the other two MAC stages
within 60 ps of it.

The fix was in the RTL, not the flow. The first stage now registers eight
partial products against the two nibbles of each weight, and the second stage
adds the four partial products of each complex output in one carry-save sum.
Before and after, one unit synthesized alone, without wires:

=========================  ===========  ==========
stage                      before (ps)  after (ps)
=========================  ===========  ==========
products                   -25.1        +34.5
complex sums               +35.3        +45.3
accumulate                 +33.3        +60.2
=========================  ===========  ==========

L2 and L3 placed the rebalanced lane. SLVT fell to 7.8% and the worst paths
are still the first stage::

    startpoint                               endpoint                                      slack_ps depth
    g_unit[2].u_unit.weight_q_q[7]_reg/QN    g_unit[2].u_unit.product_qq_high_q[19]_reg/D       2.7    20
    g_unit[1].u_unit.sample_i_q[0]_reg/QN    g_unit[1].u_unit.product_ii_low_q[18]_reg/D        6.3    25

L3 also added the placement gates. The gate found 6,866 of 48,586 supply pins
open in L2's database, on buffers that repair had added after the last
global_connect. L3 connects them and checks every supply pin.

The lane has 20,630 cells after synthesis and 23,328 after placement, fewer
than the estimated 27,000 (Tourmaline-BFE floorplan, Cell estimate), with
all four MAC units (the largest value that the 64-bit weight port can
feed). The outline is therefore 45 x 136 um, sized for 58% once the
flip-flops become scan flip-flops; it is at 54.5% before that swap. The hold misses (-5 ps) are input ports straight into
registers with ideal clocks, left to the clock-tree stage.
