Top timing ECO in three stages (T8)
===================================

T8 is T7's routed top (the same 5_route database: no stage before it
changed) taken through the new ECO stages of flow/tourmaline_bfe/eco.tcl
and eco_edits.tcl. It answers the three classes that T7's sign-off left open
(slack, slew, port skew) and two of the own checks (axi_clk insertion and
skew, flat timing in shift).

What T7 left, and why
---------------------

* **New nets timed without wires.** T7's ECO read the SPEF and then repaired;
  every net that repair made had no parasitics at all (OpenROAD's EST-0027,
  "no estimated parasitics"), so the stage read +6.3 ps of setup that came
  out -32.6 ps once routed, and repair_design stopped at 42 slew pins it
  believed fixed. The worst path, scan_in[31] into u_lane7, ran through a
  new BUFx2 driving 36.9 fF.
* **Slews that repair_design does not take.** After a repair at a 30% margin
  four pins were still over 320 ps: the test_mode and scan_en nets (constant
  under the functional SDC's case analysis, which repair_design skips) and
  an OR3x1 on a 26 um net.
* **Partition pins.** The lane views carry no slew limit on their inputs.
  T7 delivered up to 883 ps at SS to lane scan inputs (41 inputs over
  100 ps), which neither repair nor sign-off saw. Flat timing found 70 ps
  lost inside lane 7 behind such a pin.
* **Port skew.** u_formatter.beam_tlast_reg sat at the far edge of a leaf whose
  buffer drives 22.5 fF: 455.9 ps against the port registers' mean of
  404.6 ps.
* **axi_clk.** The run of repeaters from the clock gate west to the AXI
  registers ends in a 71 um wire from axi_run_2 (32.7 fF); axi_register_root
  took 97 ps behind a 166 ps slew, and the measurement read 454.7 ps of
  insertion against 420 ps.
* **Hold after routing** at two write pins of the beam 2 SRAM (-7.7 ps at FF).

Fixes
-----

``5_eco_setup_SS`` sets placement estimates as the parasitics source and
reads the SPEF again, so routed nets keep their extraction and changed nets
get estimates. It runs repair_design to a 10% slew margin, then the targeted
repair (a buffer halfway to a far failing load, a larger driver on a short
net; lane inputs held to 100 ps), setup repair to a 10 ps margin, the
repeater on axi_run_2's run and the rehang of beam_tlast_reg through three
BUFx2 from the net above its leaf. ``5_eco_hold_FF`` repairs hold at FF and
puts a delay buffer at each endpoint that repair_timing leaves.
``5_eco_slew_SS`` repairs the slews that the first stage's routing left.

Two attempts failed on the way, both judged before signing off:

* With a 30% slew margin the first stage made 257 buffers, which crowded the
  rows just above the lanes. The incremental global route then sent 102 of
  520 changed nets (with the route stage's layer adjustments), or 54 of 611
  (without them, and with the partition-pin repair), on detours of 40 to
  220 um over the lane row and back, without reporting overflow; routed, the
  stage read -1304 and -1256 ps. Trials stopped at global routing
  (``ECO_TRIAL=1``) then counted the detours: 5 of 522 without adjustments
  and the partition repair, 1 of 315 at a 10% margin with it. The stage now
  prints that count.
* In the first attempt the router stopped on DRT-1231 (a pin without an
  access point next to a new cell) in its third iteration; the retry in the
  same session left 135 violations that two further rounds did not move. New
  and resized cells are now legalized with a free site on each side; none of
  T8's three stages met DRT-1231.

Figures of the stages
---------------------

Each from the stage's own summary (one corner per session, extracted
parasitics after routing).

==================  ===============  ===============  ===========  =======  ======  =====
stage               setup (ps)       hold (ps)        slew pins    cells    nets    DRC
                    before / after   before / after   b. / after   added    routed
==================  ===============  ===============  ===========  =======  ======  =====
5_eco_setup_SS      -18.3 / +11.4    +32.0 / +31.7    146 / 2      150      315     0
5_eco_hold_FF       +179.2 / +179.9  -36.4 / +3.9     1 / 1        223      442     0
5_eco_slew_SS       +11.3 / +11.3    +31.3 / +31.3    2 / 0        12       23      0
==================  ===============  ===============  ===========  =======  ======  =====

The axi_clk repeater took the latest axi_clk register from 457.5 to 405.0 ps
(late arrival with the SDC's derates) and the rehang took beam_tlast_reg from
455.2 to 422.8 ps, both in the first stage's session before routing. The
earlier axi_clk registers made 191 hold endpoints fail at FF by up to
36.4 ps between the AXI and core registers; the hold stage's 223 buffers
repaired them. The stages took 15, 14 and 13 minutes at eight threads.

Sign-off
--------

``signoff run signoff/tourmaline_bfe.toml -j 12 --record`` on T8 took
22 minutes: 26 checks passed; slack and clocks stay open, and electrical
failed only because its pending row was still in place (the row is now
removed). Own checks from ``make measure-top MEASURE_TOP_STAGE=6_final``.

======================================  ===================  ====================
figure                                  T7                   T8
======================================  ===================  ====================
setup, worst of both modes, SS          -33.0 ps (2 ends)    +11.3 ps
hold, func, FF                          -7.7 ps (2 ends)     +3.7 ps
hold, shift, FF                         -7.7 ps (2 ends)     -4.6 ps (1 end)
slew pins over 320 ps, SS               18                   0
port skew, core_clk, SS                 51.3 ps (1 of 98)    78.7 ps (4 of 98)
static IR drop, VDD                     1.69%                1.69%
power at TT, bench workload             186.4 mW             186.5 mW
cells                                   23,477               23,838
core_clk insertion / skew, SS (own)     488.7 / 90.1 ps      521.2 / 121.1 ps
axi_clk insertion / skew, SS (own)      454.7 / 87.7 ps      438.2 / 69.8 ps
flat setup, func, SS (own)              -103.4 ps            -29.1 ps
flat hold, func / shift, FF (own)       -7.7 / -205 ps       -1.3 / -14.3 ps
======================================  ===================  ====================

T7's flat shift figure came from a script that left the lanes' crossings
unbounded and axi_clk without its source latency in shift; the script now
applies both in shift as in the functional mode (T7 read -7.7 ps with it).

What T8 got wrong
-----------------

* **Clock nets rerouted by the ECO.** The rehang added a load to
  clknet_4_4_0_register_root_net, so the stage destroyed and routed that net
  again, and its three new BUFx2 nets with it, as ordinary nets. Every leaf
  under it arrives about 30 ps later than in T7 (the core_clk skew goes from
  90.1 to 121.1 ps), and beam_tlast_reg, estimated at 422.8 ps, came out at
  487.4 ps: the port skew is worse than T7's. The axi_clk repeater likewise
  came out 33 ps slower than estimated (438.2 against 405.0 ps). An ECO on a
  clock net has to keep the net's routing rule and clock layers, or keep its
  wire and route only the new branch; until then the rehang is a loss.
* **Shift hold.** The hold stage works in the functional mode; the one
  remaining miss is a shift path from the symbol_strobe input, whose shift
  constraints differ. A hold stage in shift at FF would take it.
