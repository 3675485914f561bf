Tourmaline-BFE integration
==========================

Tourmaline-BFE is delivered as one hard macro, ``tourmaline_bfe``, of
410 x 193.32 um, which contains eight copies of the hardened lane partition
``bfe_lane`` (45 x 140 um) and sixteen SRAMs. It takes eight lanes from the
front-end die at its south edge, streams beams to the fronthaul framer at its
north edge, and has its control, strobe, reset and scan pins on its west edge
(Tourmaline-BFE floorplan, Pins). One block serves one 100 MHz carrier.

Hand-off views
--------------

The views are written by the last stages of the flow, and ``make
lane-handoff`` and ``make top-handoff`` gather them in build/handoff with a
SHA-256 manifest.

===============================  ==============================  ==============================
view                             ``bfe_lane``                    ``tourmaline_bfe``
===============================  ==============================  ==============================
GDS                              ``bfe_lane.gds``                ``tourmaline_bfe.gds``
LEF abstract                     ``bfe_lane.lef``                ``tourmaline_bfe.lef``
Liberty, SS, TT and FF           ``bfe_lane_SS.lib`` and so on   ``tourmaline_bfe_SS.lib`` and
                                                                 so on
final netlist                    ``bfe_lane.v``                  ``tourmaline_bfe.v``
SPEF, SS and FF                  ``bfe_lane_SS.spef``,           ``tourmaline_bfe_SS.spef``,
                                 ``bfe_lane_FF.spef``            ``tourmaline_bfe_FF.spef``
SDC, ``func`` and ``shift``      ``bfe_lane.func.sdc``,          ``tourmaline_bfe.func.sdc``,
                                 ``bfe_lane.shift.sdc``          ``tourmaline_bfe.shift.sdc``
pin order                        ``bfe_lane.pins``               ``tourmaline_bfe.pins``
===============================  ==============================  ==============================

The kit's extraction rules hold one RC corner, so the SS and FF SPEF files
of a level come from the same extraction and are equal. The SDC files source
``/opt/signoff/sdc.tcl`` for their port budgets, which stays where the
sign-off command installs it.

The lane's views let you time the design flat. The Liberty views are written
one corner at a time, from constraints without a driving cell on the clock
ports, so their arcs leave out the delay of your clock driver. Their arcs are
taken at a clock-port slew of 30 ps at SS, 23 ps at TT and 17 ps at FF. The
timing-model writer leaves the 5% derates out of every arc, and a level above
derates a model's delay arcs but not its setup and hold checks, so each
input's check values carry the difference that the derates make to the
worst path behind that input (up to 16 ps at FF on the lane). With this, the
routed top timed through the lane views read within 0.4 ps of flat timing at
the lane inputs where they had differed by up to 10 ps (T8's database). The kit has no
layout for ``fakeregfile_128x64`` and ``fakeram_256x64``, so the GDS refers
to these two cells by name and you must merge their layout. Every figure that
rests on the SRAMs' typical-only Liberty is an estimate. The pin order lists
every pin with its edge, layer and position along the edge.

Power enters on the block's M9 straps. The IR analysis assumes an array of
72 bumps over the whole die, in six rows at y = 10.7, 45.7, 80.7, 115.7,
150.7 and 184.24 um and twelve columns at x = 12.5 + 35 i um (i = 0 to 11),
from the block's south-west corner, with 16 um pads. VDD takes the even
columns and VSS the odd ones (Tourmaline-BFE floorplan, Routing and power
layers). Place the bumps there, or the analysis must be run again. The 3%
static-drop budget counts from the bumps, so the package's drop comes on
top.

Clocks
------

You provide every clock except ``axi_clk``, which the block makes from
``core_clk`` (Tourmaline-BFE clocking, AXI clock and phase).

=============  ===========  ==========  ==============================================
pin            frequency    edge        notes
=============  ===========  ==========  ==============================================
``core_clk``   1.125 GHz    north       insertion up to 595 ps inside the block, to be
                                        balanced with the framer and the timing unit
``rx_clkN``    195.3125     south       from lane N's SerDes, any phase, asynchronous
               MHz                      to ``core_clk``
``scan_clk``   100 MHz      west        needed in shift only
=============  ===========  ==========  ==============================================

The port budgets assume that your registers on each interface see their clock
edge at the same time as the block's registers, which is what the insertion
limit allows you to arrange.

Resets and power-up
-------------------

Every reset pin is asynchronous and active low, and is synchronized inside
the block.

===============  ====================  =============================================
pin              minimum length        clock that must run during the reset
===============  ====================  =============================================
``core_rst_n``   8 core cycles         ``core_clk``
``axi_rst_n``    8 core cycles         ``core_clk``
``rx_rst_nN``    8 ``rx_clkN`` cycles  ``rx_clkN``
===============  ====================  =============================================

To power up the block:

1. Hold ``test_mode`` and ``scan_en`` low.
2. Start ``core_clk`` and assert ``core_rst_n`` and ``axi_rst_n`` together.
   Assert every ``rx_rst_nN`` as well.
3. Keep each reset asserted for at least its minimum length with its clock
   running.
4. Release the resets. The order is free, because no READY output goes high
   until both the core reset and the AXI reset have ended.
5. Load the weights and the occasion map, and then start the symbol strobes.

The lanes come up by themselves when they lock, and ``LANE_ENABLE`` resets to
8'hFF. Lanes that run before the first strobe overflow once and are flushed
to their next marker, which sets ``FLUSH_SEEN`` and the lanes' overflow bits.
Clear ``LANE_ERRORS`` and ``BLOCK_ERRORS`` after the first symbol. Later you
can reset one lane, the core or the AXI slave alone (Tourmaline-BFE clocking,
Resets). The weight SRAMs have no reset, so the weights survive every reset,
but the active map is empty after a core reset and must be committed again.
A lane that returns joins the others at the next join point: the end of a
symbol, the start or end of a flush, or a moment when the release unit is
idle and no lane holds a word (Tourmaline-BFE specification, Release unit). A lane that has lost lock rejoins at the end of the flush that its
loss caused, in time for the next symbol, so expect ``FLUSH_SEEN`` after a
loss of lock as well.

Interface budgets
-----------------

Your side of each port has these budgets, counted from the clock edge at
the block's registers (Tourmaline-BFE clocking, Port budgets of the top).

==================  ============  ================================================
port                clock         your side
==================  ============  ================================================
``rx_dataN``        ``rx_clkN``   word valid at the pin from 0.5 to 2.3 ns after
                                  the ``rx_clkN`` rising edge
``symbol_strobe``   ``core_clk``  at the pin within 355 ps of your launching edge
``beam_*``          ``core_clk``  400 ps from the pin to your register, setup
                                  included
``axi_phase``       ``core_clk``  489 ps from the pin to your register, setup
                                  included
``s_axil_*`` in     ``axi_clk``   at the pin within 980 ps of your launching edge
``s_axil_*`` out    ``axi_clk``   980 ps from the pin to your register, setup
                                  included
==================  ============  ================================================

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 4 fF load. The beam stream has no backpressure, so the framer must take
a word in every cycle in which ``beam_tvalid`` is high.

AXI port
~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk``, whose rising edges are every second
``core_clk`` edge. Your fabric must launch and sample AXI signals only on the
``core_clk`` edges that end a cycle in which ``axi_phase`` is high. The usual
way is to clock the fabric's AXI registers with ``core_clk`` and enable them
with ``axi_phase``. The phase follows the block's divider, which only the AXI
reset restarts, so it stays valid through a core reset, and a transaction
that was accepted before a core reset still receives its response. While the
AXI reset is asserted ``axi_clk`` runs at the core rate and ``axi_phase`` is
high in every cycle, but no READY or VALID output of the block is high.

Symbol strobe
~~~~~~~~~~~~~

Drive ``symbol_strobe`` high for one ``core_clk`` cycle for each symbol. The
strobe must fall inside its window, which opens when the previous symbol's
last tone has been released and closes when the read side of any lane counts
more than 10 words. That is about 75 ns after the earliest lane's first data
word of the new symbol reaches its pins, because the count trails the pins by
about four word times. At full rate the window is about 2.2 us long
(Tourmaline-BFE clocking, Strobe window). A strobe outside the window sets
``STROBE_ERROR`` and still arms the release unit. A strobe during a flush is
inside its window.

The symbol's latency does not depend on the strobe's place in the window.
When every lane already shows the symbol's first tone, that tone's cycle 0 is
the sixth core edge after the strobe is sampled, and the last beam of every
tone is in the north port register 23 cycles after its cycle 0
(Tourmaline-BFE specification, Latency).

Software sequence
-----------------

The register map is in Tourmaline-BFE interface, Registers. After reset, read
``ID`` (32'h4246_4531) and clear the bits of ``LANE_ENABLE`` for any lane that
you do not use.

Each lane has its own sixteen weight sets of eight words, one word for each
MAC cycle. For example, lane 2, set 5, MAC cycle 3 is word 5 x 8 + 3 = 43 of
lane 2, at byte address 0x2000 + 0x800 + 8 x 43 = 0x2958 for units 0 and 1
and 0x295C for units 2 and 3. Write only weight sets that no active map entry
uses.

To change the occasion map:

1. Clear ``COMMIT_ERROR`` by writing 1 to it in ``BLOCK_ERRORS``, so that
   the sticky bit reports this commit only.
2. Write the shadow entries (``MAP_ENTRY_e_0`` and ``MAP_ENTRY_e_1``).
3. Write 1 to ``CONTROL.COMMIT``.
4. Poll ``CONTROL`` until ``COMMIT`` reads 0.
5. Read ``BLOCK_ERRORS``. If ``COMMIT_ERROR`` is set, the commit was rejected
   and the active map is unchanged. Otherwise the new map has been in use
   since a symbol start.

Do not write the shadow map while a commit is pending, because such writes
are dropped with SLVERR and set ``SHADOW_WRITE_ERROR``. A commit applies to
the symbol of a strobe when its write handshake completes no later than the
core edge at which that strobe is sampled.

To replace the weights of an entry in service, load the new weights into an
idle set, commit a map whose entry names the new set, and wait until
``COMMIT`` reads 0. The old set is then idle and can be rewritten.

A PRACH occasion runs to its end once it has started, whatever is committed
meanwhile. To start a new occasion, commit a PRACH entry whose occasion number
differs from the one in ``PRACH_STATUS``, because an entry with the running or
last number is that same occasion (Tourmaline-BFE specification, Occasion
map).

Scan
----

The block has 36 scan chains on ``scan_in`` and ``scan_out``. Each lane has
four, and its chain 0 holds its ``rx_clk`` flip-flops and chains 1 to 3 its
``core_clk`` flip-flops. The top's chains are numbered as follows:

=============  ==============================  =====================  ============
chain          flip-flops                      budget in ``func``     length
=============  ==============================  =====================  ============
4L             lane L, ``rx_clkL``             2,048 ps, 40%          1,411
4L + 1 to      lane L, ``core_clk``            355 ps, 40%            576, 576,
4L + 3                                                                577
32             the top's ``axi_clk``           355 ps, 40%            476
               flip-flops
33 to 35       the top's ``core_clk``          355 ps, 40%            1,149 each
               flip-flops
=============  ==============================  =====================  ============

The lengths are those of the placement stage's chain report
(``4_scan_chains.txt`` of each level) in the build that the run table names.
The clock tree stage orders each chain again by clock leaf and writes the
order that the layout has to ``5_scan_chains.txt``, with the same ports,
flip-flops and lengths.
No chain mixes functional clock domains, and none ends on a synchronizer's
first stage. The scan flip-flop (SDFH) has an inverted output only, so the
data inverts at every stage: a chain of odd length gives the shifted pattern
back inverted. The chains hold still in function, but each scan port keeps
the budget of its chain's clock there, counted like the other port budgets.

To shift, hold ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at
up to 100 MHz. ``scan_clk`` then drives every tree, because the ``core_clk``
and ``rx_clk`` muxes select it and every clock gate, the ``axi_clk`` gate
included, is enabled by ``scan_en``. In shift your tester has 30% of the
``scan_clk`` period (3 ns) on each side of every port. The constraints cover
shift and function, and in function both pins must be low.
