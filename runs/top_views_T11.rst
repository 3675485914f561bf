Top Liberty views with the axi_clk arcs (T11)
=============================================

The hand-off was built on run T11's routed top (its 5_route database and SPEF,
before the ECO stages) with L10, the final lane and lane views. The top's netlist
and GDS were written from that database without fill, so that ``make
top-handoff`` and ``make handoff-check`` could run on it. Every session used
two threads.

Cause
-----

write_timing_model makes arcs only against clocks defined on ports.
``axi_clk`` is generated on the output of the clock gate, so the top's views
had no arcs on any pin that only ``axi_clk`` registers reach. The read-back of
the chip wrapper stopped there at both corners::

    FAIL each of the top's 792 timed pins has its arcs in tourmaline_bfe_SS.lib (137 without)
         s_axil_araddr[2] (input, axi_clk: )
    FAIL setup path through s_axil_awvalid at SS

The 137 pins were the 100 ``s_axil_*`` pins timed on ``axi_clk``,
``scan_out[32]`` and the 36 ``scan_in`` pins. The ``scan_in`` pins had hold
checks but no setup checks, because the functional constraints declare their
setup paths false.

Fix
---

The view session reads the functional SDC with each ``create_generated_clock``
on an inner pin replaced by a stand-in (commit "Views: axi_clk stands in on
the core_clk pin", 1db5d74). ``axi_clk`` is defined on the ``core_clk`` pin with a
period of 1,777.6 ps and a waveform of 0 and 444.4 ps. It is stopped on the
two other branches of the root buffer's net (``clock_delay_1/A`` and
``lane_trunk/A``), and ``core_clk`` is stopped at the gate's output, so every
register keeps one clock and the AXI registers are timed from the pin through
the root mux, the gate and the ``axi_clk`` tree::

    abstract: axi_clk stands in on core_clk with period 1777.6, through 7 pins to u_clock_reset.u_axi_gate.u_cell/GCLK, stopped on 2 other branches
    abstract: derates move 640 inputs' checks by up to 54.13 ps
    abstract: clock tree paths of core_clk taken from a model with axi_clk generated as written

With two clocks on the ``core_clk`` pin, the writer left out its clock tree
paths. A second model, written after ``axi_clk`` is defined again as in the
constraints, gives them back. Every pin outside the AXI port and chain 32 is
the same as before in the SS, TT and FF views, and the lane's SS view written
with the change is the same file as without it.

=====================================  ====================  ==========================
``make handoff-check``                 before                after
=====================================  ====================  ==========================
timed pins without arcs, SS and FF     137                   36 (``scan_in`` only)
wrapper through ``s_axil_awvalid``     no path               setup 324.2 ps, hold
                                                             206.7 ps at SS
wrapper through ``s_axil_awready``     no path               setup 471.3 ps, hold
                                                             431.0 ps at SS
lane and top read-back, 8 runs         pass                  pass
=====================================  ====================  ==========================

``make handoff-selftest`` still catches its three bad inputs.

Comparison with flat timing
---------------------------

The arcs were compared with OpenSTA sessions on the same database and SPEF
with the full functional constraints, one corner a session. The sessions
replaced the constraints' driving cells by the slews that those cells give at
each pin, so that times count from the pins without the drivers' delays. The
view's value of a check is compared with the worst over the endpoints of the
data delay from the pin, less the capture clock's latency from the
``core_clk`` pin, plus the library's setup or hold time. Clock-to-output
values are taken at 4 fF and multiplied by the derate that the level above
applies (1.05 late, 0.95 early). Each row gives the data edge that binds in
flat timing.

======================  =========  ===========================  ===========================
pin                     value      SS view, flat, difference    FF view, flat, difference
======================  =========  ===========================  ===========================
``s_axil_awvalid``      setup      111.6, 110.0, +1.6           25.3, 25.9, -0.6
``s_axil_awvalid``      hold       290.0, 292.7, -2.7           189.2, 189.1, +0.1
``s_axil_wdata[0]``     setup      -134.0, -134.7, +0.7         -107.7, -107.0, -0.7
``s_axil_wdata[0]``     hold       267.1, 270.1, -2.9           181.9, 181.6, +0.2
``s_axil_araddr[5]``    setup      289.6, 288.9, +0.7           144.5, 145.0, -0.6
``s_axil_araddr[5]``    hold       216.7, 219.0, -2.2           148.1, 147.9, +0.2
``s_axil_arvalid``      setup      -22.7, -21.0, -1.7           -42.0, -40.1, -2.0
``s_axil_arvalid``      hold       301.8, 301.9, -0.1           196.6, 195.2, +1.4
``s_axil_rready``       setup      -128.0, -129.6, +1.6         -106.9, -106.3, -0.6
``s_axil_rready``       hold       265.5, 268.2, -2.7           178.7, 178.5, +0.1
``scan_in[32]``         hold       279.6, 282.5, -2.9           182.2, 181.9, +0.2
``symbol_strobe``       setup      -184.3, -185.2, +1.0         -131.4, -130.8, -0.6
``symbol_strobe``       hold       295.5, 298.6, -3.1           191.5, 191.3, +0.2
``s_axil_rdata[0]``     latest     546.0, 541.2, +4.8           313.9, 310.3, +3.6
``s_axil_rdata[0]``     earliest   485.1, 461.3, +23.8          283.6, 269.1, +14.6
``s_axil_awready``      latest     871.1, 868.0, +3.2           488.3, 484.5, +3.8
``s_axil_awready``      earliest   761.6, 476.2, +285.4         441.8, 276.2, +165.6
``scan_out[32]``        latest     540.1, 534.5, +5.6           311.7, 307.7, +4.0
``scan_out[32]``        earliest   485.2, 461.9, +23.3          281.7, 267.3, +14.4
======================  =========  ===========================  ===========================

All values are in ps. The setup checks of the AXI inputs read from 1.9 ps
optimistic (``s_axil_arvalid``) to 2.6 ps pessimistic at SS, and the hold
checks up to 4.8 ps optimistic at SS (``s_axil_rready``, falling data) and
within 1.4 ps at FF. ``symbol_strobe``, a ``core_clk`` pin, reads the same,
so the stand-in adds no error of its own. With the view's own edges at the
pins (no driver, the clock pin at 30 ps at SS and 17 ps at FF) the checks
agree within 2.2 ps at SS and 1.1 ps at FF. What remains at those edges comes
from the derate correction, one value for an input's rising and falling
checks, and the rest from the constraints' slower edges, 57 ps at the
``core_clk`` pin at SS.

An output's one clock-to-output arc comes from its latest path. Taken at 95%
for hold, it reads the registered outputs 21 to 33 ps late at SS, and the AXI
READY and VALID outputs about 300 ps late at SS and 160 ps at FF, since their
latest path starts at the AXI reset register (``u_clock_reset.axi_reset_reg``).

Open and unchecked
------------------

``make handoff-check`` still fails on the 36 ``scan_in`` pins, which carry a
hold check only. The views were not compared with flat timing at TT, and the
comparison covers 13 inputs and 10 outputs of the 824 pins. The hold
optimism of up to 4.8 ps at SS and the single clock-to-output arc are
properties of the view writer on every pin of both levels, and were left as
they are. No final top database was built, so none of this was run on one.
