Lane with scan chains, first full sign-off run (L6)
===================================================

L6 is the first lane with stitched scan chains, built by ``make lane-final``
from placement to GDS, and the first lane judged by a complete
``signoff run signoff/bfe_lane.toml --record`` (sign-off 1.6d, 26 minutes at
``-j 8``). The chains are stitched after a first global placement without
timing, and the timing-driven placement starts from it. A first try that
stitched after the timing-driven placement stopped in ``repair_design``
(signal 11 in ``sta::dbNetwork::net``), because the placer's own repairs
leave the resizer holding pins that the stitching removes.

============================  ========  =========  =========  ==========
stage                         setup SS  hold FF    hold SS    cells
============================  ========  =========  =========  ==========
placement                     +3.8      +0.1       n/m        24,199
clock trees, repaired         +10.1     +8.9       +17.7      25,932
shift hold stage              n/m       +24.7      +48.1      27,305
global route, repaired        +4.6      +6.7       +11.5      27,333
detailed route, extracted     +20.8     -4.2       -0.6       27,333
timing ECO (5 hold buffers)   +20.8     +2.8       +11.5      27,338
============================  ========  =========  =========  ==========

Figures are in ps, from the flow's own stage summaries with the functional
SDC, except the shift hold row, which uses the shift SDC. The chains hold
1,411 (rx_clk) and 576, 576 and 577 (core_clk) flip-flops. The hold repair
took 1,294 buffers after the tree (mostly the chains' short QN to SI hops)
and 1,373 more in the shift stage, so utilization rose from 58.8% at
placement to 62.8%. Global routing had no overflow at 24.4% usage, and the
detailed router left no violation.

The ECO stage read the extracted SPEF and found five weight_data inputs
short of hold at FF::

    eco: setup 20.8 ps at SS, hold -4.2 ps at FF and -0.6 ps at SS, repairing
    [INFO RSZ-0046] Found 5 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco: 10 nets to route again

Sign-off result
---------------

Every check that reads the routed netlist passed this time: gate-level
simulation, equivalence with the synthesized netlist and with the RTL,
structure, power (11.67 mW), IR drop, parasitics, and the lane's own mutant
draw. Placement, grid, routing, DRC, LVS, clocks, corners, electrical, SDC
and coverage passed as in L5. Two items remained::

    FAIL  slack        27 of 30 items passed, 59 s
            fail hold/shift/SS: -0.068999 ns (at least 0), scan_in[0] to
            u_frontend.u_store.entry_word[303]_reg/SI; 1 of 6299 endpoints miss
    OPEN  crossings    1 of 2 items passed, 64 s
            fail unlisted/func: 1056 crossings with no [[crossing]] entry

The shift miss sits behind one of the buffer's clock gates. In shift the
flow held scan_en high, and OpenSTA passes no clock edge through a gate
whose SE is held, so the shift repair had never timed the gated registers.
The scan input's budget counts from the mean scan_clk arrival (124 ps at FF,
set by the core tree), while the rx tree reaches this register at 203 ps.
The shift hold stage now releases scan_en, and a second ECO stage repairs
shift hold on the routed lane with the shift SDC. The crossings are the
elastic buffer's synchronizers, its 1,040 word paths and the rx reset; their
entries are now in signoff/bfe_lane.toml. The record check wrote the first
figures to runs/signoff.csv.

Second run (L7)
---------------

L7 rebuilt the lane from the clock trees with scan_en released in the shift
repair (margin 10 ps) and the two ECO stages after routing. Every register
is now timed in the flow's shift stage (3,140 sinks, was 860), and the hold
buffers fell from 2,674 to 1,867, so utilization after the trees is 61.8%
(62.8% in L6)::

    shift: hold -74.0 ps at FF, -98.7 ps at SS before repair
    eco: setup 20.9 ps at SS, hold -3.7 ps at FF and -0.6 ps at SS, repairing
    eco: 12 nets to route again
    eco: setup 636.5 ps at SS, hold -2.2 ps at FF and 21.2 ps at SS, repairing
    eco: 5 nets to route again

===================================  ==========  ==========
figure (sign-off command)            L6          L7
===================================  ==========  ==========
setup slack, worst mode and corner   +20.8 ps    +20.9 ps
hold slack, worst mode and corner    -69.0 ps    +3.9 ps
power                                11.67 mW    11.59 mW
cell area                            3,705 um2   3,646 um2
wire length                          95,961 um   94,844 um
===================================  ==========  ==========

The second run (36 minutes at ``-j 8``) passed 24 checks. Only the
crossings stayed open, because the entries named the pointer buses by bus
name, which matched nothing; named by instance (``write_gray_q[*]_reg``)
they passed in a run of that check alone. Each ECO's detailed routing took
about ten minutes for a dozen nets, since the router makes its first passes
over the whole lane.
