Top power grid, ECO stage and second sign-off run (T7)
======================================================

T7 is the top built by the committed flow on the views of the lane L7
(rebuilt bit for bit from the same scripts: the lane's GDS stage found its
inputs unchanged). It is the first top with hold repaired on the global
routes, the bump array over the whole die and the timing ECO stage after
detailed routing. Its sign-off run used ``signoff run
signoff/tourmaline_bfe.toml -j 12 --record`` and took 21 minutes.

Drop at the lanes
-----------------

T6's run read::

    fail drop/VDD: 18.908 % (at most 2.5), 132 mV at u_lane6 (330.075, 72.177)
    fail drop/VSS: 16.877 % (at most 2.5), 118 mV at u_lane0 (29.403, 71.793)

Every bump stood over the band, so the lanes' 93 mW had to travel about
140 um south along 1.6 um M9 and M8 straps (0.401 ohm per square in the
sign-off rules) before the M7 straps took it onto the lanes' M6 pins. Even
the band read 84 to 99 mV, because the lanes' current passed through its
bumps. Four more bump rows now stand over the partition row (72 bumps), the
M8 straps are 2 um wide at 6.48 um a rail, and each bump column has three
M9 straps. Each 16 um pad is given to the analysis as eight feed points
along each strap under it. The SRAM adder (``macro_mw``) raises each SRAM
to 5 mW. The trial figures came from the sign-off command's own drop script,
run outside the flow on T6's routed database with the new supply wires in
place of the old ones. T7's sign-off run then read the same figures on the
rebuilt layout.

==============================  ==================  ==================
run                             VDD                 VSS
==============================  ==================  ==================
T6, 24 bumps, no SRAM adder     18.91%, 132 mV      16.88%, 118 mV
T6, 24 bumps, SRAM adder        20.16%, 141 mV      17.81%, 125 mV
T7, 72 bumps, SRAM adder        1.69%, 11.8 mV      1.50%, 10.5 mV
==============================  ==================  ==================

The worst points are now the weight SRAMs of columns 5 and 0, fed by the M5
straps. DRC of the new M8 and M9 via arrays passed in T7's run.

ECO stage
---------

The routed top left slew misses on long nets of the AXI slave and the clock
and reset unit, which nothing repaired after routing. The new stage
``5_eco_setup_SS`` repairs slew and setup at SS against the extracted SPEF
in a session of one corner, routes the touched nets again and extracts a new
SPEF::

    eco: func before repair at SS, setup -18.3 ps (total -35.2), hold 32.0 ps (total 0.0), 146 slew violations
    eco: after setup at SS, setup 6.3 ps (total 0.0), hold 32.0 ps (total 0.0), 42 slew violations
    eco: 148 nets to route again
    eco: 0 DRC violations left
    eco: func after repair at SS, setup -32.6 ps (total -42.2), hold 25.6 ps (total 0.0), 18 slew violations

The repair's estimate on the old wires (+6.3 ps) did not survive the new
routes. The same script can repair hold at FF, but on T6's database that
stage's router stopped at a pin without an access point (DRT-1231) next to
a new hold buffer and, after destroying that net's wires and routing again,
left 36 violations after 20 minutes. Hold is therefore repaired only before
detailed routing.

Before and after
----------------

==========================================  ==================  ==================
figure                                      T6                  T7
==========================================  ==================  ==================
setup at SS, func (sign-off)                -28.6 ps, 5 ends    -33.0 ps, 2 ends
hold at FF, func (sign-off)                 -27.0 ps, 20 ends   -7.7 ps, 2 ends
hold at FF, shift (sign-off)                -12.6 ps, 11 ends   -7.7 ps, 2 ends
slew pins over 320 ps at SS, each mode      104                 18
port skew at SS                             58.0 ps, 2 of 98    51.3 ps, 1 of 98
static drop VDD / VSS                       18.9% / 16.9%       1.69% / 1.50%
power at TT                                 169.2 mW            186.4 mW (SRAMs at 5 mW)
core_clk skew across the hierarchy, SS      111.1 ps (T5)       90.1 ps
axi_clk insertion and skew, SS              463.3 ps, 25.3 ps   454.7 ps, 87.7 ps
hold buffers                                4,755               4,219
cells                                       24,018              23,477
band utilization, routed                    55.1%               55.0%
checks passed / open                        22 / 7              24 / 3
==========================================  ==================  ==================

The checks that passed for the first time in T7 are ir, sdc, structure and
crossings; the last two pass because the configuration now lists the lanes'
rx resets, the constant AXI response and data bits, and the unread byte
offset of the AXI addresses, each with its reason.

Open after T7
-------------

* setup at SS: scan_in[31] to u_lane7/scan_in[3] in func, -33.0 ps, and one
  more endpoint. It is a feed-through from a west scan port to the east lane.
* hold at FF: two writes into the beam 2 accumulation SRAM, -7.7 ps.
* slew: 18 pins at SS.
* port skew: u_formatter.beam_tlast_reg, 51.3 ps from the mean.
* axi_clk insertion 454.7 ps and skew 87.7 ps at SS, from the own
  measurement, against 420 ps and 80 ps.
* The shift hold stage added 2,657 buffers on the scan hops at FF, most of
  the top's hold buffers.

A trial of a clock tree balanced on global routes, with early leaves
padded, brought the core_clk skew at global route from 111 ps to 82 ps but
made setup at SS worse (-62 to -118 ps at global route) and axi_clk later
(423 ps), so it is not in the flow.
