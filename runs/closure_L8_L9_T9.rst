Scan order, lane utilization, clock trees in the tree stage and lane views with derates (L8, L9, T9)
====================================================================================================

L8 is L7's placement taken again from the clock tree stage with the scan
chains ordered by clock leaf after the tree. L9 is the lane rebuilt from
placement with the fixed reorder and the utilization changes below. T9 is
the top rebuilt from
synthesis: the release unit's fix (the flush run), L8's views written with
the derates' share in their checks, the new clock tree stage, scan order by
leaf, a 5 ps shift hold margin before routing and a fourth ECO stage (shift
hold at FF).

Hold buffers on the scan hops
-----------------------------

Stitching orders the chains on the first placement, before the trees exist.
On L7's tree, 2,025 of the lane's 3,140 hops joined flops of two different
leaf buffers, and every one of the 1,169 hops that took hold buffers at the
tree stage was such a hop: same-leaf hops had at least 14.6 ps of hold slack
at FF with the buffers removed (median 20.7 ps), hops between leaves a median
of 8.1 ps, under the stage's 10 ps margin. Their clock paths part three to
six levels up the tree, and the leaf skew plus 5% on the uncommon part
(7 to 12 ps) takes the slack. flow/scan_reorder.tcl now orders each chain
depth first by leaf buffer after the tree; ports, flops, lengths and domains
stay, and no chain ends on a synchronizer's first stage.

At the top the shift hold stage before routing worked to a 20 ps margin, and
T8's stage at FF added 2,657 buffers, most of them on hops that met hold
without one. The margin is now 5 ps; the fourth ECO stage repairs shift hold
again on the extracted wires.

=========================================  ==========  ==========
lane (make lane-final)                     L7          L8
=========================================  ==========  ==========
hops between two leaves                    2,025       265
hold buffers after the tree stage          1,294       137
hold buffers after the shift hold stage    1,858       692
hold buffers after both ECO stages         1,867       702
setup after routing, SS                    +20.9 ps    +21.3 ps
hold after the ECO, FF (func, shift)       5.4, 3.9    5.8, 5.1
utilization after routing                  62.5%       61.1%
=========================================  ==========  ==========

Of L8's 702 hold buffers, 555 sit on the rx_data inputs in shift: the shift
constraints give those inputs no minimum delay against the scan clock's mean
arrival, while the receive tree is clocked from the lane's scan_clk pin about
60 ps after the core tree.

L8 failed the sign-off's equivalence check: 1,052 registers' next states
differed from the synthesized netlist, all in the receive side's write logic
and the buffer storage behind it. The reorder had moved the buffer in front
of scan_out[0] to the new last flop, and that buffer also fed the inverter
after u_read_gray_sync.q[1]. scan_out now gets a buffer of its own, the old
path stays for its functional loads, and the script stops if any pin other
than a scan input changes its net (a copy of the script that repeats L8's
fault stops with "u_read_gray_sync.g3/A moved"). The top's chains were not
affected: a comparison of every input pin's source before and after T9's
tree stage found only pin swaps of the resizer.

Lane utilization
----------------

L8's area, counted as the own check counts it (taps included), broke down
into buffers that the timing-driven placer kept from its first iteration
(3,890 cells, 5.3 points), the scan_en tree that repair built from BUFx12f
and BUFx6f on a net that is constant in both modes (268 cells, 1.0 point),
the clock trees (1.25 points), hold buffers (0.9 point) and taps (0.6
point). L9 places with -keep_resize_below_overflow 0, repairs the scan_en
tree with buffers up to BUFx5, lets hold repair use the HB delay cells, and
builds the lane's trees in clusters of 30 within 30 um (with 20 the tree on
the new placement read 64.6 ps of core_clk skew at the tree stage). A trial
of area recovery by power as well (repair_timing -recover_power) saved 0.03
points and cost 5.7 ps of setup, and was left out.

=========================================  ==========  ==========
lane (make lane-final, make measure-lane)  L8          L9
=========================================  ==========  ==========
utilization after placement                58.8%       54.9%
hold buffers after both ECO stages         702         292
cells after routing                        25,434      22,008
setup after routing, SS                    +21.3 ps    +14.4 ps
hold after the ECO, FF (shift)             5.1 ps      9.2 ps
utilization after routing (own check)      61.1%       57.1%
SLVT share                                 8.0%        9.9%
=========================================  ==========  ==========

Lane views and flat timing
--------------------------

OpenSTA's write_timing_model leaves the derates out of every arc (a model
written with and without the 5% derates came out byte for byte equal), and
the top derates a view's delay arcs but not its setup and hold checks. Each
lane input's check therefore lacked 5% of the inner clock and data paths
behind it, 7 to 8 ps at FF on the weight inputs, and the clock port's ideal
edge read the inner registers another 3.7 ps early. The abstract stage now
gives the clock ports a slew like the top's trunk delivers and adds to each
input's checks the difference that the derates make to its worst path (up to
16.5 ps at FF and 28.7 ps at SS in L8's views). On T8's routed top, timed
through L7's views written this way, cmd_tagged of lane 4 read -0.99 ps
against -1.3 ps in flat timing (+9.99 ps through the old view).

scan_in[31] into lane 7 failed functional setup by 29.1 ps in T8's flat
timing. The scan inputs reach only SI pins, which scan_en held low
deselects, so the functional SDC sets their setup paths false; flat timing
proves on the routed netlists that every endpoint a scan input reaches is an
SI pin whose SE is at 0 (36 of 36 on T8), and fails when scan_en is left
free (self-test case scan_en_free).

Top clock trees (T9)
--------------------

T8's port-skew miss came from its ECO, which rehung u_formatter.beam_tlast_reg
and so routed the clock net above it again as an ordinary net; its axi_clk
miss from a run of repeaters 60 um apart whose last segment detoured, and
from a tree stage that balanced axi_clk against a latency that mixed the
corners (37 ps early at SS). The tree stage now times axi_clk from the
gate's input, drives the root from a BUFx16f beside the mux (the mux's own
slew was 77 ps), puts a repeater every 45 um and the double-spacing rule on
the hand-built trunks, and brings every core_clk port register within 20 ps
of the group's mean in the estimate with a leaf buffer of its own; the
global-route stage repeats that on its routes (25 ps, one register in T9).
The ECO no longer edits clocks. A first rewrite that gave the port registers
a tree of their own came out 115 ps early and needed seven delay stages at
its root; it was dropped.

===========================================  ===============  ===============
figure (SS unless named)                     T8, after ECO    T9, routed
===========================================  ===============  ===============
port registers, spread about the mean        +78.7 ps         +11.1 ps (TT
                                             (sign-off)       11.5, FF 11.8)
core_clk insertion, across the hierarchy     521.2 ps         472.4 ps
core_clk skew, across the hierarchy          121.1 ps         105.2 ps
axi_clk insertion, skew                      438.2, 69.8 ps   403.7, 36.5 ps
hold buffers before routing                  4,135            1,141
top band utilization (own check)             55.2%            54.0%
===========================================  ===============  ===============

The port-register figures of T9 come from a session on the routed database
with its SPEF and the lane views, one corner at a time; the other figures
from make measure-top. The core_clk skew still fails: the script counts the
axi_clk registers among the core_clk sinks, and they begin at 367.1 ps while
the latest top registers sit at 472.4 ps, so the axi_clk tree is about 5 ps
too early for the core_clk window while its own insertion limit (420 ps)
keeps it from moving much later.

T9's ECO
--------

The ECO's first stage repaired setup from -106.6 ps to +11.8 ps on its
estimates (201 new or resized cells, 355 nets), and its detailed routing
then stopped twice on pins without an access point (DRT-1231, on SI pins of
u_release registers next to new cells). Each retry destroyed the net and
routed again; the interrupted passes left 6,219 violations, and the rounds
that followed settled at 464 (136 metal spacing, 114 shorts, 90 end-of-line
keep-outs), most of them between the trunk nets with the double-spacing rule
(lane_trunk, write_trunk, axi_register_root) and the rails on M1 and M2.
Two cleanup rounds did not move the count, and the run was stopped there,
so T9 has no ECO database, no GDS and no sign-off run.
Detailed routing of the whole top had given 0 violations with the same
rule, so the failure lies in the ECO's rerouting after an interrupted pass.
