Top clock trees, routing and first sign-off run (T5, T6)
========================================================

T4 placed the top again on the routed lane's views (L7) with its own four
chains stitched: 18,946 cells, band utilization 53.2%, setup +0.2 ps at SS
after repair. T5 took it through the new top stages to GDS: a clock trunk to
the eight lane pins, register trees delayed to the lanes' internal latency,
the SRAM clock pins moved onto the register trees, hold repair in sessions of
one corner (shift at SS and FF, then function at FF), global and detailed
routing on M2 to M7, fill, and a stream that merges the lane's GDS. Detailed
routing took 17 minutes at eight threads and left no violation.

The first complete ``signoff run signoff/tourmaline_bfe.toml --record``
(28 minutes at ``-j 8``) passed lock, size, design, bench, coverage, mutants
and goals, and every check whose pending row said "not run yet": equivalence,
RTL, gate simulation, placement, macros, grid, routing, antenna, power
(169.1 mW), DRC, LVS, corners, parasitics, constraints, exceptions and levels
(with the lane's passing run). These stay open, each listed in signoff/pending::

    fail setup/func/SS: -0.032044 ns, s_axil_araddr[3] to u_axil_slave.s_axil_rdata[9]_reg/D; 8 of 10703 endpoints miss
    fail hold/shift/FF: -0.016746 ns, s_axil_awaddr[10] to u_axil_slave.aw_addr_q[10]_reg/D; 101 of 10692 endpoints miss
    fail slew/func/SS: 120 pins over; worst u_axil_slave.g797/A1 0.6438 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.06688 ns (at most 0.04444), u_formatter.beam_tlast_reg/CLK
    fail drop/VDD: 18.907 % (at most 2.5), 132 mV at u_lane6 (330.075, 72.177)
    fail unlisted/func: 8 crossings with no [[crossing]] entry: rx_rst_n0 (asynchronous) to u_lane0.rx_rst_n
    fail no_help/shift: axi_clk: a source latency on a generated clock replaces the measured one

The project's own checks on T5: all 36 chains flush in the scan shift
simulation (29,043 flip-flops); core_clk reaches every register of the
hierarchy within 514 ps but with 111 ps of skew, axi_clk's insertion is
463 ps against 420 ps, and every rx_clkN meets its limits at 266 ps and
23 ps. The flat timing run did not complete, because the top was rebuilt
(T6) while it ran. T6 is the committed flow after further clock tree changes;
its stage summary gives setup -28.6 ps at SS and a core_clk spread of 128 ps
at the top's own registers. A full sign-off run on T6 (34 minutes, without
--record) left the same seven checks open with these figures: setup -28.6 ps
(5 endpoints), hold -27.0 ps at FF in function (20 endpoints, the shadow map
into the occasion map) and -12.6 ps in shift (11), slew at 104 pins at SS,
port skew 58.0 ps at 2 of 98 registers, and the same drop.

The causes, as far as read: the AXI slave's inputs and long nets were never
repaired after routing (setup, slew and the shift hold of the s_axil inputs),
so the top needs the lane's ECO stages; the formatter's port registers sit on
a late branch of the register tree; the lanes are fed only at their M6 pins,
so the drop inside the lanes is counted at the top's bump feed; and the
shift SDC's source latency on axi_clk should become a traced clock.

The source latency on axi_clk in the shift SDC also failed the early run
that CI makes on the synthesized top (``fail no_help/shift``), so it was
taken out again after T5; the flow's shift timing of the AXI registers
reverts to a zero-latency axi_clk until the clock is traced through the gate.
