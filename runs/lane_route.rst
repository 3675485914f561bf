Lane clock trees and routing (L5)
=================================

L5 takes L4's placed lane through clock trees, global and detailed routing,
fill and GDS. The trees use LVT buffers (BUFx12 at the root) with the clock
wire RC estimated on M5. Figures at SS, port to register:

==========  ================  ===============  ==============  =========
clock       insertion (cts)   insertion (rt)   skew (cts/rt)   limit
==========  ================  ===============  ==============  =========
core_clk    264 ps            231 ps           17 / 17 ps      see note
rx_clk      264 ps            243 ps           14 / 16 ps      350, 80
==========  ================  ===============  ==============  =========

The core_clk limit of 595 ps spans the hierarchy, so the lane keeps its own
share short. Timing after each stage, in ps, TNS 0 throughout:

========================  =======  ========  ========
stage                     setup    hold FF   hold SS
========================  =======  ========  ========
cts, before repair        -10.6    -21.5     -28.7
cts                       +11.4    +10.5     +19.8
global route, before      -22.7    +3.3      +10.2
global route, repaired    +5.8     +7.0      +11.7
detailed route, RCX       +21.0    +7.4      +10.6
========================  =======  ========  ========

Global routing had no overflow at 23% usage, so detailed routing was
started; it went from 3,785 violations to 0 in one pass (1,063 s on eight
threads). Utilization is 60.0% with 398 clock and 858 hold buffers.

Scan shift needed its own hold stage. With the functional repair alone,
shift hold was -79 ps at FF, mostly because the scan_clk pin sits on the
north edge while the rx clock mux is near the south, so the rx tree arrives
70 to 100 ps after the core tree in shift. A shift hold stage with a 25 ps
margin left +15.7 ps at FF, measured in a scratch session after routing,
not by a flow stage. Moving the scan_clk pin beside rx_clk is the fix that
remains. The flow's own shift timing covers only 860 of the 3,140
registers, because OpenSTA passes no clock edge through a clock gate held
open by scan_en; the sign-off command times them all.

First sign-off run on L5
------------------------

``signoff run signoff/bfe_lane.toml`` (sign-off 1.6d) was run once on L5.
These checks had nothing left to fail, so their pending rows were removed:
placement, grid, routing, DRC, LVS, slack, clocks, corners, electrical,
sdc, constrained, exceptions, macros, antenna and coverage. The size check
passed (19,618 cells against the specification's ceiling of 54,000), and the
bench passed with the lane tested in place as ``u_lane0`` to ``u_lane7``. The
run's own words::

    FAIL  slack        30 of 31 items passed, 45 s
            fail pending/*: nothing fails under the pending row bfe_lane:slack: remove the row
    FAIL  drc          3 of 4 items passed, 618 s
            note: 10940 markers lie in 12 rules that stock blocks break too, and are not judged

Every check that reads the routed netlist failed to start::

    error run: yosys exited with 1: .../layout/final.v:35736: ERROR: Cannot add cell
    `\scan_tie_0' because a signal with the same name was already created

The scan replacement had given each SI tie cell and its net the same name.
The net is now named ``scan_tie_N_low``; equivalence, crossings, structure,
gate simulation, power, IR drop and parasitics are to be run again on the
rebuilt lane. The DRC ran on 36 of the die's 70 windows.
