Tourmaline-BFE integration
==========================

Tourmaline-BFE is delivered as one hard macro, ``tourmaline_bfe``, of 410 x
193.32 um, which contains eight copies of the hardened lane partition
``bfe_lane`` (45 x 140 um) and sixteen SRAMs. It takes eight lanes from the
front-end die at its south edge, streams beams to the fronthaul framer at its
north edge, and has its control, strobe, reset and scan pins on its west edge.
One block serves one 100 MHz carrier. Coordinates below are in micrometres
from the block's south-west corner, and every measured figure names the run
that produced it (Runs, run table).

Outline and pins
----------------

The outline is a rectangle with the lane row along the south edge and the SRAM
band along the north edge (Tourmaline-BFE floorplan, Die and core). The east
edge has no pins. Pins on the north and south edges are on M5, and pins on the
west edge on M4.

======  ====  ========================================================================
edge    pins  order
======  ====  ========================================================================
south   544   ``rx_clkN``, ``rx_rst_nN`` and ``rx_dataN`` (68 for each lane), each pin
              directly below the lane pin that it feeds, lane 0 at the west
north   91    ``beam_tdata[0]`` to ``[63]``, ``beam_tuser[0]`` to ``[23]``,
              ``beam_tvalid`` and ``beam_tlast`` from west to east at a 0.192 um
              pitch, centred on the edge, with ``core_clk`` in the middle of the row
west    189   from north to south: ``s_axil_*`` (110) in name order, ``axi_phase``,
              ``symbol_strobe``, ``core_rst_n``, ``axi_rst_n``, ``test_mode``,
              ``scan_en``, ``scan_clk``, ``scan_in[0]`` to ``[35]``, ``scan_out[0]``
              to ``[35]``, at a 0.192 um pitch centred on the band
======  ====  ========================================================================

The north row leaves out the tracks of the band's M5 straps, so its pitch
widens there. The lane has pins on its north (144) and south (68) edges only.

The pin list of each level (``NAME.pins``) has one line for every signal pin,
with its direction, edge, layer and the x and y of its centre. It runs
anticlockwise from the south-west corner: the south edge from west to east,
then the east, north and west edges. A further column names the clock that
each pin is timed against. Supply pins are in the LEF only.

Hand-off views
--------------

``make lane-handoff`` and ``make top-handoff`` gather the views of each level
in build/handoff, with a SHA-256 manifest.

===============================  ==============================  ==============================
view                             ``bfe_lane``                    ``tourmaline_bfe``
===============================  ==============================  ==============================
GDS                              ``bfe_lane.gds``                ``tourmaline_bfe.gds``
LEF abstract                     ``bfe_lane.lef``                ``tourmaline_bfe.lef``
Liberty, SS, TT and FF           ``bfe_lane_SS.lib`` and so on   ``tourmaline_bfe_SS.lib`` and
                                                                 so on
final netlist                    ``bfe_lane.v``                  ``tourmaline_bfe.v``
SPEF, SS, TT and FF              ``bfe_lane_SS.spef`` and so on  ``tourmaline_bfe_SS.spef`` and
                                                                 so on
SDC, ``func`` and ``shift``,     ``bfe_lane_SS.func.sdc``,       ``tourmaline_bfe_SS.func.sdc``,
SS, TT and FF                    ``bfe_lane_SS.shift.sdc`` and   ``tourmaline_bfe_SS.shift.sdc``
                                 so on                           and so on
pin list                         ``bfe_lane.pins``               ``tourmaline_bfe.pins``
===============================  ==============================  ==============================

How the views are made
~~~~~~~~~~~~~~~~~~~~~~

Every view comes from the level's final database and the extraction of its
last stage. The GDS is streamed from the final layout. The kit has no layout
for ``fakeregfile_128x64`` and ``fakeram_256x64``, so the GDS refers to these
two cells by name and you must merge their layout. The LEF abstract blocks the
level's routing layers over the whole outline (M1 to M6 of the lane, M1 to M7
of the top), and the top's M8 and M9 carry its power straps.

Each Liberty view is written by a session of its own that loads that corner's
cell views only. With several corners loaded, the timing-model writer gives
every view the slow clock-to-output, which hides hold misses at the level
above. The session reads the functional SDC without its ``set_driving_cell``,
derate and uncertainty lines, because the writer would count the clock port's
driving cell into every arc and the level above applies its own derates and
uncertainty. It reads the level's SPEF, propagates the clocks with no source
latency, and gives each clock port a slew of 30 ps at SS, 23 ps at TT and 17
ps at FF, close to the 29 ps and 17 ps that the top's BUFx16f trunk delivered
to the lanes' clock pins in run T8. The top's views are written the same way,
with the lane views and the SRAMs' Liberty of the same corner below them.

The lane views give each data input a ``max_transition`` of 100 ps, in place
of the kit's default of 320 ps. The lane was closed with a BUFx2 driving each
input from its pin, and its input checks assume an edge no slower than that.
Your repair and sign-off tools then hold the nets into the lanes to that slew
like any other limit. The clock inputs (``core_clk``, ``rx_clk``,
``scan_clk``) keep the default.

The writer takes each output's clock-to-output arc from its latest path, and
its tables came out about 5 ps above even that. The lane's TT and FF views
therefore move each such table down to the earliest path's arrival at the
table's load nearest 5.76 fF, measured in the same session without derates,
since the level above reads hold at those corners and takes 95% of the arc
for it. The SS view keeps the writer's tables, for setup. On T13's databases
the lanes' ``psum_data[45]`` at FF went from 180.3 ps to 169.0 ps (136
tables moved by up to 15.0 ps), and the top's hold from lane 1's
``psum_data[45]`` into column 1 read -5.5 ps through the views where flat
timing of both netlists read -5.0 ps (+5.0 ps through the views before).
The top's own views keep the latest path on every corner (see Limits of the
models).

The writer leaves the 5% derates out of every arc, and a level above derates a
model's delay arcs but not its setup and hold checks. Each input's check
values therefore carry the difference that the derates make to the worst path
behind that input. In the lane views of run C2 that moves the checks of 139
inputs by up to 29.1 ps at SS, 21.8 ps at TT and 17.9 ps at FF. With this, the
routed top of run T8 timed through the lane views read a slack of -0.99 ps at
``cmd_tagged`` of lane 4, where flat timing read -1.3 ps and the views written
without the correction +9.99 ps.

``axi_clk`` is generated inside the top, at the clock gate, and the
timing-model writer makes arcs only against clocks defined on ports. The top's
view sessions therefore define ``axi_clk`` on the ``core_clk`` pin, with its
period of 1,777.6 ps and its edges, keep it off every branch of the clock root
except the gate, and keep ``core_clk`` off the gate's output. The arcs of the
``s_axil_*`` pins and of ``scan_out[32]`` are then timed from the ``core_clk``
pin through the real gate and tree, like every other arc of the view. The
writer gives a pin with two clocks no clock tree paths, so those of the
``core_clk`` pin come from a second model with ``axi_clk`` generated as in the
constraints.

The kit's extraction rules hold one RC corner, so the SPEF files of a level
are one extraction under three names. The SDC files stand alone. They are
written from a session that reads the final database, its SPEF and the views
below it, with the clock tree built, so the port budgets, which the project's
constraints compute from the mean clock arrival at the registers, are resolved
to numbers, and no file is sourced. There is one SDC for each mode and
corner, because the register that the budgets count from differs between the
corners (a lane SDC written at SS read 1.3 ps more setup slack at FF than the
project's constraints). ``make handoff-check`` reads the views back in a fresh
session, as a chip would, and times them.

Exit criteria
-------------

The specification's three exit criteria, with the runs that measured them
(the run table in the repository's runs folder describes each run):

=========================================  ==================================
criterion                                  measured
=========================================  ==================================
1. Gray pointer buses: each bit at most    read pointer 323.0 ps and 33.0 ps
   700 ps, bit to bit at most 150 ps, on   at SS, 157.9 ps and 20.4 ps at
   the final routed lane                   FF; write pointer 112.1 ps and
                                           25.4 ps at SS, 56.5 ps and
                                           18.6 ps at FF (L13, C5, ``make
                                           measure-lane``)
2. random lane skews over the six-word     100 of 100 seeds of the 20-draw
   range and random ``rx_clk`` phases:     skew run, 2,000 draws, latency 23
   constant latency, no elastic-buffer     cycles in every draw, 0 overflows,
   overflow or underflow                   0 underflows (``make
                                           bench-seeds``, commit e2ae61e);
                                           the sign-off command's gate-level
                                           runs of the skew run (seed 1) on
                                           the synthesized and the final
                                           netlists pass from four initial
                                           states (T20, C5)
3. hand-off views built by make from the   ``make handoff``, read back and
   final databases, read back and timed    timed by ``make handoff-check``
                                           (both levels, C5)
=========================================  ==================================

The Gray buses are bounded inside the lane with ``set_max_delay`` that
ignores clock latency, so their figures do not depend on the lane's place in
the top; the skew with clock arrivals counts the lane's own trees from its
pins.

Clocks
------

You provide every clock except ``axi_clk``, which the block makes from
``core_clk`` (Tourmaline-BFE clocking, AXI clock and phase).

=============  ===========  ==========  ==============================================
pin            frequency    edge        notes
=============  ===========  ==========  ==============================================
``core_clk``   1.125 GHz    north       to be balanced with the framer and the timing
                                        unit, by the insertion below
``rx_clkN``    195.3125     south       from lane N's SerDes, any phase, asynchronous
               MHz                      to ``core_clk``
``scan_clk``   100 MHz      west        needed in shift only
=============  ===========  ==========  ==============================================

The table gives the clock insertion inside the block, from the pin to the
clock pins of the registers and SRAMs, on the routed and extracted database.
``axi_clk`` is counted from the ``core_clk`` pin. The specification allows 595
ps for ``core_clk``, 420 ps for ``axi_clk`` and 350 ps for each ``rx_clkN`` at
SS.

=================  ==============================  ==================  ==================  ==================
clock              sinks                           SS                  TT                  FF
=================  ==============================  ==================  ==================  ==================
``core_clk``       every register of the           365.8 to 486.2 ps,  266.3 to 371.5 ps,  210.8 to 308.0 ps,
                   hierarchy, lanes included       skew 120.4 ps       skew 105.1 ps       skew 97.2 ps
``axi_clk``        every ``axi_clk`` register      365.8 to 387.5 ps,  266.3 to 289.5 ps,  210.8 to 234.2 ps,
                   and SRAM write clock            skew 21.7 ps        skew 23.1 ps        skew 23.5 ps
``rx_clkN``        lane N's ``rx_clk`` registers,  240.6 to 263.1 ps,  171.9 to 188.1 ps,  134.0 to 146.7 ps,
                   from the lane's pin             skew 22.4 ps        skew 16.1 ps        skew 12.7 ps
=================  ==============================  ==================  ==================  ==================

The ``core_clk`` and ``axi_clk`` figures are those of run T20's final
database (clean run C5, ``make measure-top``), counted from the block's
``core_clk`` pin. The ``core_clk`` skew is 20.4 ps over the specification's
100 ps at SS and 5.1 ps over at TT (listed as open), with the ``axi_clk``
registers the earliest sinks. The ``rx_clkN`` figures are those of the
routed lane L13 of the same run, the same in every lane (``make
measure-lane``). Counted from the block's ``rx_clkN`` pin, the latest
``rx_clkN`` register was at 264.1 ps in T20 at SS (241.6 ps the earliest),
188.8 ps at TT and 147.3 ps at FF. The port buffer between the block's pin and that driver adds
its own delay, which no run has measured separately. ``axi_phase`` comes
straight from the register of the ``axi_clk`` divider, a ``core_clk``
register, and is timed against its budget below like the other outputs.

The port budgets assume that your registers on each interface are clocked at
the mean arrival of the block's own registers on that interface, which the
insertion figures let you arrange.

Port timing
-----------

Your side of each port has these budgets, counted from the mean clock arrival
at the block's registers on that interface, except ``rx_dataN``, which is
timed at the pin (Tourmaline-BFE clocking, Port budgets of the top).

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

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output with
a 4 fF load, and every minimum delay outside the block is zero except on
``rx_dataN``. The reset pins have no budget. Their paths into the reset
synchronizers are bounded to one core period and have no hold check. The beam
stream has no backpressure, so the framer must take a word in every cycle in
which ``beam_tvalid`` is high.

AXI port
~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk``, whose rising edges are every second
``core_clk`` edge. Your fabric must launch and sample AXI signals only on the
``core_clk`` edges that end a cycle in which ``axi_phase`` is high. The usual
way is to clock the fabric's AXI registers with ``core_clk`` and enable them
with ``axi_phase``. The phase follows the block's divider, which only the AXI
reset restarts, so it stays valid through a core reset, and a transaction that
was accepted before a core reset still receives its response. While the AXI
reset is asserted ``axi_clk`` runs at the core rate and ``axi_phase`` is high
in every cycle. The edge from which no READY or VALID output is high is given
in Tourmaline-BFE interface, Top-level ports.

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

The symbol's latency does not depend on the strobe's place in the window. When
every lane already shows the symbol's first tone, that tone's cycle 0 is the
sixth core edge after the strobe is sampled, and the last beam of every tone
is in the north port register 23 cycles after its cycle 0 (Tourmaline-BFE
specification, Latency).

Power
-----

The functional figures are those of the sign-off command at its power corner,
TT (0.7 V, 25 C), with the activity of the testbench's sustained workload: a
full-band SRS occasion and a PRACH occasion of two repetitions, the second
symbol's lane words back to back. The top's figure counts each lane with the
power of the lane's own run and each SRAM at 5 mW (Tourmaline-BFE floorplan,
SRAM power).

The shift figures come from ``make measure-power-shift``, which loads the
routed level with its SPEF and the shift constraints (``scan_clk`` at 10 ns,
``test_mode`` and ``scan_en`` high) and sets every scan flip-flop's output and
every scan input to 0.5 toggles a ``scan_clk`` cycle, with the other inputs
held. Random-fill test patterns give that activity, because each flip-flop
takes a bit that differs from its own in half of the shift cycles. The clock
trees toggle at ``scan_clk``, every clock gate is open, and the logic behind
the flip-flops follows their activity. The SRAMs count their Liberty power
only, and glitches are not counted.

=========  ==============  ============  ==============================================
mode       level           power         run
=========  ==============  ============  ==============================================
``func``   ``bfe_lane``    10.98 mW      L13 (C5), sign-off command, bench workload, TT
``func``   whole block     181.5 mW      T20 (C5), sign-off command, bench workload, TT
``shift``  ``bfe_lane``    3.35 mW       C2, ``make measure-power-shift``, TT
``shift``  whole block     32.3 mW       T10 after detailed routing, before its ECO,
                                         ``make measure-power-shift``, TT
=========  ==============  ============  ==============================================

In function the lane's flip-flops take 3.92 mW, its other logic 5.79 mW and
its clock tree 1.27 mW. In shift the logic behind the flip-flops takes
2.57 mW, the flip-flops 0.65 mW and the clock tree 0.13 mW. A pattern that
toggles every flip-flop in every cycle, the worst case, nearly doubles the
lane's shift power to 6.34 mW. The whole block's shift figure was taken with
the same script on the netlist and SPEF of T10's routed database before its
ECO stages, with the lane of run C2. Eight times the lane's figure is 26.8 mW
of it, and the sixteen SRAMs take 4.42 mW, of which 2.06 mW is leakage, an estimate from their
typical-only view. Leakage is a small part of the logic's figures at TT
(0.041 mW of the lane's functional power), but it rises about seven times at
SS (0.63 V, 100 C): 0.285 mW against 0.038 mW in the lane's shift runs at
the two corners (run C2).

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Power enters on the block's M9 straps. The block's static IR-drop budget is 3%
of the supply on each rail, counted from the bumps, and it is shared between
the levels because their drops add: 0.5% inside each lane, from the lane's M6
power pins, and 2.5% at the top, from the bumps to every cell, SRAM pin and
lane pin (Tourmaline-BFE floorplan, IR-drop budget). The package's drop and
any drop of yours above the bumps come on top.

The analysis assumes an array of 72 bumps over the whole die with 16 um pads,
in six rows at y = 10.7, 45.7, 80.7, 115.7, 150.7 and 184.24 um and twelve
columns at x = 12.5 + 35 i um (i = 0 to 11). VDD takes the even columns and
VSS the odd ones. Each pad covers the three M9 straps of its column, and the
analysis feeds each strap at eight points 2 um apart under every pad
(Tourmaline-BFE floorplan, Routing and power layers). Place the bumps there,
or the analysis must be run again.

====================  ======  ==============  ================================
level                 share   static drop     run
====================  ======  ==============  ================================
``bfe_lane``          0.5%    0.47% (VDD)     L13 (C5), sign-off command
``tourmaline_bfe``    2.5%    1.69% (VDD)     T20 (C5), sign-off command,
                                              SRAMs at 5 mW
====================  ======  ==============  ================================

Resets and power-up
-------------------

Every reset pin is asynchronous and active low. Each is synchronized by two
flip-flops in its own domain, so its clock must run while it is asserted, and
the lanes see the core reset two core cycles after the top's registers do.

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
   Assert every ``rx_rst_nN`` as well, with its ``rx_clkN`` running.
3. Keep each reset asserted for at least its minimum length with its clock
   running.
4. Release the resets. The order is free, because no READY output goes high
   until both the core reset and the AXI reset have ended.
5. Load the weights and the occasion map, and then start the symbol strobes.

The lanes come up by themselves when they lock, and ``LANE_ENABLE`` resets to
8'hFF. Lanes that run before the first strobe overflow once and are flushed to
their next marker, which sets ``FLUSH_SEEN`` and the lanes' overflow bits, and
can set their loss-of-lock bits. Clear ``LANE_ERRORS`` and ``BLOCK_ERRORS``
after the first symbol. Later you can reset one lane, the core or the AXI
slave alone (Tourmaline-BFE clocking, Resets). The weight SRAMs have no reset,
so the weights survive every reset, but the active map is empty after a core
reset and must be committed again. A lane that returns joins the others at
the next join point: the end of a symbol, the start or end of a flush, or a
moment when the release unit is idle and either no lane holds a word or the
returning lane shows SOS at its head. A lane that you enable again after it
held words while disabled first discards them up to its next SOS
(Tourmaline-BFE specification, Release unit). A loss of lock can also set
``FLUSH_SEEN``.

Software sequence
-----------------

The register map is in Tourmaline-BFE interface, Registers, and the outcome of
requests that meet in Tourmaline-BFE interface, Concurrent requests. After
reset, read ``ID`` (32'h4246_4531) and clear the bits of ``LANE_ENABLE`` for
any lane that you do not use.

Each lane has its own sixteen weight sets of eight words, one word for each
MAC cycle. For example, lane 2, set 5, MAC cycle 3 is word 5 x 8 + 3 = 43 of
lane 2, at byte address 0x2000 + 0x800 + 8 x 43 = 0x2958 for units 0 and 1 and
0x295C for units 2 and 3. Write only weight sets that no active map entry or
running PRACH occasion uses.

To change the occasion map:

1. Clear ``COMMIT_ERROR`` by writing 1 to it in ``BLOCK_ERRORS``, so that
   the sticky bit reports this commit only.
2. Write the shadow entries (``MAP_ENTRY_e_0`` and ``MAP_ENTRY_e_1``).
3. Write 1 to ``CONTROL.COMMIT``.
4. Poll ``CONTROL`` until ``COMMIT`` reads 0.
5. Read ``BLOCK_ERRORS``. If ``COMMIT_ERROR`` is set, the commit was rejected
   and the active map is unchanged. Otherwise the new map has been in use
   since a symbol start.

Do not write the shadow map while a commit is pending, because such writes are
dropped with SLVERR and set ``SHADOW_WRITE_ERROR``. A commit applies to the
symbol of a strobe when its write handshake completes no later than the core
edge at which that strobe is sampled.

To replace the weights of an entry in service, load the new weights into an
idle set, commit a map whose entry names the new set, and wait until
``COMMIT`` reads 0. The old set is then idle and can be rewritten, unless a
running PRACH occasion uses it, which it does until the occasion ends.

A PRACH occasion runs to its end once it has started, whatever is committed
meanwhile. To start a new occasion, commit a PRACH entry whose occasion number
differs from the one in ``PRACH_STATUS``, because an entry with the running or
last number is that same occasion (Tourmaline-BFE specification, Occasion
map).

In release 1.2, check each PRACH occasion once it has ended. ``PRACH_LAST``
holds the number of the last occasion that ended, how many repetitions reached
every tone (REACHED) and a LOST flag, until the next occasion ends. When LOST
is set, or ``PRACH_LOST`` in ``BLOCK_ERRORS``, a symbol of the occasion was
abandoned or flushed before its last tone, and some tones of the occasion
carry fewer repetitions in their totals, or send none (Tourmaline-BFE
specification, Lost repetitions). Clear ``PRACH_LOST`` by writing 1 to it.
Release 1.1 reports no such loss, and a tone that its first repetition missed
there adds a word left by an earlier occasion.

Scan and test mode
------------------

The block has 36 scan chains on ``scan_in`` and ``scan_out``. Each lane has
four. Chain 0 of a lane holds its ``rx_clk`` flip-flops and chains 1 to 3 its
``core_clk`` flip-flops. The top's chains are numbered as follows.

=============  ==============================  =====================  ==================
chain          flip-flops                      budget in ``func``     length
=============  ==============================  =====================  ==================
4L             lane L, ``rx_clkL``             2,048 ps, 40%          1,411
4L + 1 to      lane L, ``core_clk``            355 ps, 40%            576, 576, 577
4L + 3
32             the top's ``axi_clk``           355 ps, 40%            477
               flip-flops
33 to 35       the top's ``core_clk``          355 ps, 40%            1,176 each
               flip-flops
=============  ==============================  =====================  ==================

The lengths are those of the placement stage's chain report of each level in
clean run C10 (29,125 flip-flops in all). The clock tree stage orders each
chain again by clock leaf, with the same ports, flip-flops and lengths. No chain mixes functional clock domains, and none ends
on a synchronizer's first stage. The scan flip-flop (SDFH) has an inverted
output only, so the data inverts at every stage, and a chain of odd length
gives the shifted pattern back inverted. The chains hold still in function.
There each ``scan_out`` keeps the budget of its chain's clock, counted like
the other port budgets, and each ``scan_in`` keeps only its hold check,
because ``scan_en`` low deselects every scan input.

To shift, hold ``test_mode`` and ``scan_en`` high and clock ``scan_clk`` at up
to 100 MHz, with ``core_clk`` and every ``rx_clkN`` held low. ``scan_clk``
then drives every tree, because the ``core_clk`` and ``rx_clk`` multiplexers
select it and every clock gate, the ``axi_clk`` gate included, is enabled by
``scan_en``. In shift your tester has 30% of the ``scan_clk`` period (3 ns) on
each side of every port. The constraints cover shift and function, and in
function both pins must be low. Capture cycles (``test_mode`` high,
``scan_en`` low) are not constrained.

The clock multiplexers are plain AND-OR gates, so change ``test_mode`` only
while ``core_clk``, ``scan_clk`` and every ``rx_clkN`` are low. Shifting also
writes the SRAMs at random, because their enables come from flip-flops of the
chains. After a scan test, reset the block and load the weights again.

Limits of the models
--------------------

The kit ships only a typical Liberty view of each SRAM. Its timing carries a
derate of 10% at SS and FF, and every figure that rests on it is an estimate:
the timing of paths to and from the SRAMs, their power, and the IR drop, which
takes 5 mW for each SRAM. The outcome of a weight write to the word that a MAC
read takes in the same cycle comes from the project's own model of the macro,
because the kit's view states none.

The Liberty views of both levels are timing models. They hold no power, so
take the block's power from the table above. The SPEF files come from the
kit's single RC corner. Power is computed from the workload's activity without
glitches.

The views time every input at an ideal edge and every clock pin at the slews
given above, while the constraints drive each pin through a
``BUFx2_ASAP7_75t_R``. The table compares the top's views of run T11 (its
routed database before the ECO stages) with OpenSTA on the same database and
the full functional constraints, on 11 AXI inputs, ``scan_in[32]``,
``symbol_strobe``, 8 AXI outputs, ``scan_out[32]``, ``beam_tvalid`` and
``axi_phase``. Times count from the block's pins with the drivers' edges but
not their delays. A negative check difference and a positive difference on
the earliest clock-to-output make the view optimistic.

=================================  ==================  ==================
view less flat timing              SS                  FF
=================================  ==================  ==================
setup checks                       -1.9 to +2.6 ps     -2.0 to +0.2 ps
hold checks                        -4.8 to +0.5 ps     -0.6 to +1.4 ps
latest clock-to-output, x 1.05     +1.1 to +10.4 ps    +2.4 to +6.6 ps
earliest clock-to-output, x 0.95   +21 to +318 ps      +12 to +170 ps
=================================  ==================  ==================

With the views' own edges at the pins the checks agree within 2.2 ps at SS and
1.1 ps at FF, so the rest comes from the drivers' slower edges (57 ps at the
``core_clk`` pin at SS, against the view's 30 ps). The 2.2 ps come from the
derate correction, which is one value for an input's rising and falling
checks. Each output of the top's views has one clock-to-output arc, taken
from its latest path, and the level above takes 95% of it for hold (the
lane's TT and FF views take the earliest, see above). That is 21 to 33 ps later than
the earliest path on registered outputs at SS, and about 300 ps later on the
AXI READY and VALID outputs, whose latest path starts at the AXI reset
register. Time hold on the block's outputs from the netlist, the SPEF and the
stand-alone SDC.

The lane views carry the derates' share of each input's worst path in their
checks at the fixed clock-port slews given above (30 ps at SS, 17 ps at FF).
A top that delivers slower clock edges to the lanes therefore reads those
checks slightly optimistic.

Every ``scan_in`` pin carries a hold check only, because the functional
constraints declare its setup paths false while the chains hold still. ``make
handoff-check`` accepts a hold check alone on an input whose setup paths the
functional constraints declare false, and wants both checks on every other
timed input.

Open items
----------

Clean run C9 of release 1.1 (``make signoff`` on commit ecc91d3 from an
empty build folder) signs off both levels with the sign-off command, with
``--release`` as well, and every own check passes: the ``core_clk`` skew
across the hierarchy is 91.3 ps at SS, 80.2 ps at TT and 74.0 ps at FF
(T49, ``make measure-top``; release 1.0's clean run C5 read 120.4 ps at
SS). T49's final DEF equals that of T48 (run C8). The insertion ranges in the clock
table (Clocks) are the ones to balance against. The lane's two mutant
survivors stand with their cause in the project's pending list
(signoff/pending). The other weaknesses below are known and not listed
there, and the views' own limits are described under Limits of the models.

Release 1.2 mends four faults of the top's RTL (README, Release 1.2). Its
top was laid out in run C13 (T65): the ECO stages ran on the routes of C12
(T61), whose route stage had left 19 violations, and the first of them
routed the top without a violation. Its placed band is at 55.57% against the
specification's 53% (run C12), and release 1.1's routed band at 54.7% (both
in signoff/pending). The lane, unchanged, passed its sign-off run again in
C10 and C12. Release 1.2's occasion map is larger than release 1.1's (18,647
synthesized cells in the top in C12 against 16,607). The AXI slave's and
the occasion map's cells lie in the logic channels on both sides of a
combiner SRAM and in the rows below it, and several hundred nets cross there
(743 at x = 45.5 um in C12, 144 of them between the two halves of the AXI
slave), on M6 over the SRAM and on M2 and M4 in the 7.5 um of rows below it.
Global routing overflowed there unless no M6 and M7 tracks were held back,
and the detailed router then left M6 shorts over that SRAM: 80 violations
with 0.25 of M2 to M5 held back (T59), 2 with 0.15 over the SRAM of beam 1
(T60), and 7 over the SRAM of beam 0 after twelve iterations in C12 (T61).
The route stage's clean-up, which routes the violations' nets again with
their gcells held back, left none on T60's routes but 12 and then 19 on
T61's, and it restarts the router's schedule over the whole top each round.
The route stage now hands what it leaves to the ECO stages, which stop on
any violation of their own. Run on the same inputs, the first pass reached
none after iteration 27 (T64, 118 minutes). An inclusive placement region
for the AXI slave and the occasion map made the placer diverge (T62), and
M6 straps kept off the SRAMs raised the static drop at a weight SRAM from
1.66% to 27.6% (T63). The worst setup path at SS is lane 7's ``scan_out[1]``
to the port ``scan_out[29]`` (Clock skew, below). Records "Release 1.2 top
routing (T56 to T60) and run C11", "Release 1.2 run C12 (T61)" and "Release
1.2 trials T62 to T64 and run C13 (T65)".

Clock skew
~~~~~~~~~~

Release 1.0's register tree, the tree builder's
(``TOP_CTS_REGISTER_TREE=generic``), places its cluster buffers at the taps
of the H-tree, up to 63 um from their leaves, and the late leaves and SRAM
read clocks behind those buffers set the latest ``core_clk`` arrival (120.4
ps of skew at SS in C5). The band's register tree, now the default, brings
the top's sinks inside the span of the other groups, and the skew is then
the lanes' latest register less the earliest top or ``axi_clk`` sink: 91.3
ps at SS, 80.2 ps at TT and 74.0 ps at FF on the final routes of T48 (C8)
and T49 (C9).
Lanes 0 to 3 arrived 14 to 20 ps after lanes 4 to 7 in T42,
because the lane trunk's 200 um run lies on M4 in the strip between the
lanes and the accumulation SRAMs, and the ``axi_clk`` group cannot be raised
by a whole buffer stage without coming within about 2 ps of its own 420 ps.
That leaves 8.7 ps of the limit at SS.

The path from lane 7's ``scan_out[1]`` across the die to the west port
``scan_out[29]`` sets the top's setup margin: +2.0 ps at SS in T48 (Top ECO
and routing), and -0.79 ps in release 1.2's run C13 (T65), a miss listed in
signoff/pending. There a third touch-up stage at SS changed nothing, and
buffering the path's four nets halfway made it -29.5 ps, while a what-if
in OpenSTA read +2.5 ps with one of its BUFx16f repeaters made a BUFx12f,
which no ECO stage has tried (record "Release 1.2 trials T62 to T64 and run
C13 (T65)"). Release 1.2's ``core_clk`` skew
across the hierarchy is 65.2 ps at SS, 58.7 ps at TT and 56.9 ps at FF
(C13).

Verification
~~~~~~~~~~~~

The lane's mutant draw leaves two survivors (90 and 102). Each clears a
pointer a few cycles before the next entry to WAIT clears it anyway, which
no port of the lane or of the top shows. Mutants 7, 93, 105 and 110 show
only in what the top leaves unread or never sends. The lane's own bench
catches them, but it does not count at a release.

The release unit ignores a lane's overflow reports only until two cycles
after it sees that lane flushing. Lanes that overflow a few cycles after the
flush command start a second flush. If a lane has just reached its start of
symbol at that moment, the lanes land one symbol apart until a third flush
realigns them. The bench never reaches two branches of that logic, and the
flush run's failing case on the frozen release unit depends on fixed skews
and phases.

The scan run drives ``core_clk`` with the same waveform as ``scan_clk``, so
a fault that picks ``core_clk`` at the root multiplexer in test mode would
not be seen. AXI writes in test mode are not tested. The bench measures
latency on tone 0 of its probe symbols only, because cycle 0 is not visible
at the ports.

Scan capture
~~~~~~~~~~~~

The lane's ``scan_clk`` pin is on its north edge and its ``rx_clk``
multiplexer near the south, so in shift the lane's ``rx_clk`` tree arrives
about 60 ps after its ``core_clk`` tree at FF (171 hold delay cells on the
``rx_data`` inputs). At the top, ``scan_clk`` reaches each lane's ``rx_clk``
tree about 230 ps before its ``core_clk`` tree. No chain mixes the two, so
shift is safe, but a capture cycle on ``scan_clk`` would see that skew at the
synchronizers from ``rx_clk`` into ``core_clk``. The constraints do not
cover capture cycles (Scan and test mode), so allow for it if your test
program uses them.

Top ECO and routing
~~~~~~~~~~~~~~~~~~~

The top's SRAMs over lanes 0 to 3 leave 5 um of rows between their south
edge and the lanes' north pins. Incremental global routes send changed nets
with pins there down the channels between lanes (90 detours in a T12
trial). The ECO counts each stage's detours and routes every net again
globally only when over 5% of its changed nets detour, because a full route
after one detour in 743 cost T18 89 ps of setup. Moving those SRAMs north
would cure it but changes the floorplan.

The router's layer assignment ignores the wires' resistance, and its
incremental routes can move long nets that no repair touched onto M2 and M3:
on T27's global routes the setup repair met +10.4 ps at SS and the
incremental route of its changes left -25.5 ps (a 94 um net moved from M6 to
M2). The global-route stage's setup repair therefore runs in up to three
rounds, each judged on the routes that the one before left (T42: -29.9,
then -8.7 ps). The router's ``-resistance_aware`` option kept the repair's
figure (+6.0 ps) and brought the clock skew across the hierarchy down by 21
ps on the global routes, but detailed routing then stalled on shorts on M6,
so the flow does not use it (``TOP_GROUTE_ARGS`` and
``TOP_GROUTE_FULL_ARGS`` are empty). Record "Global routes by wire
resistance (T36 to T43)".

The top's ECO times the nets that it changes on placement estimates, which
read up to 70 ps optimistic (T12), and its routes add coupling to their
neighbours. The first stage therefore aims 90 ps high, and two touch-up
stages at SS repair again on the extraction where it shows a miss. A larger
change could still come out short.

``repair_timing`` resizes cells and buffers fanouts, but leaves a long wire
between two repeaters as it is. The port ``scan_out[29]`` on the west edge
takes lane 7's chain from the east end of the die, 360 um away, with a
budget counted from the mean ``core_clk`` arrival. With release 1.0's tree
it was not among the five worst paths at SS after the ECO (C5); with the
band's tree it is the top's worst (T42: +2.8 ps). In clean run C6 the first ECO stage left it
at -4.5 ps, its last repeater driving 157 um of wire to the port buffer
(108.6 ps), and both touch-up stages left it at -4.7 ps. Each setup repair
therefore ends, when it leaves a path below zero, by buffering halfway
every net on the 20 worst such paths whose load lies over 120 um from its
driver (``TOP_ECO_SETUP_SPLIT_UM``, ``TOP_ECO_SETUP_BUFFER``). On C6's routes
the first stage then split that one net and read +1.9 ps once extracted
(T47).

The shift sessions of the flow give ``axi_clk`` one source latency, the
midpoint of its clock gate's early and late input arrivals plus the gate's
late delay, because the gate's enable is held and OpenSTA then passes no
edge through it. Sign-off times the gate's path itself, and its late
arrival at the gate's output at FF was 11.3 ps later than the flow's
latency in C7 (172.8 against 161.5 ps), so the flow read hold into the
``axi_clk`` registers in shift up to 11.3 ps better: C7's shift stage met
+3.7 ps where sign-off read -0.4 ps (``scan_in[32]`` to
``u_axil_slave.map_shadow[18]_reg/SI``). The shift hold stage therefore
repairs to 15 ps (``TOP_ECO_SHIFT_HOLD_MARGIN_PS``), which in T48 added 469
cells and routed 926 nets again (1,285 s), against the functional stages'
5 ps. Separate early and late latencies in the shift sessions would be the
cure at the cause; they have not been tried.

Each ECO stage's detailed routing passes over the whole level, which takes
about ten minutes for a dozen nets.

When the router stops part-way through an ECO stage's round on DRT-1231 (a
pin without an access point next to new cells), the stage destroys that
pin's net's wires and routes again; leftover violations are handled the
same way. Each such round runs in a new OpenROAD session from the stage's
written database (flow/tourmaline_bfe/eco_run.sh): in one session the
router did not see the destroyed wires, and T29's and T44's rounds after
such stops stalled at about 2,000 violations. T45 ran T44's first stage so,
and its third round left no violation after two stops on DRT-1231 (record
"Global routes by wire resistance (T36 to T43)", section T45). Each stop
costs one detailed routing of the level, and the stops themselves, on
scan-enable pins of the occasion map next to new cells, are not avoided.
