Runs
====

Every run that decided something, in order. Placed figures use estimated
parasitics and ideal clocks: setup at SS (0.63 V, 100 C), hold at FF, with the
functional SDC of each level. Routed figures are extracted. Cells exclude taps
and end caps. Figures a run did not measure are marked n/m.

========  ===========  ========  ============  ==========  ===========  ========  =====  ==========  ========
run       level        stage     WNS (ps)      TNS (ps)    hold (ps)    overflow  DRC    area (um2)  cells
========  ===========  ========  ============  ==========  ===========  ========  =====  ==========  ========
L1        bfe_lane     place     +1.1          0           -5.2         n/m       n/m    3,028       22,883
L2        bfe_lane     place     +5.6          0           -4.8         n/m       n/m    3,090       22,980
L3        bfe_lane     place     +2.7          0           -5.0         0 (est.)  n/m    3,117       23,328
T1        top          place     -155.5/+0.8   -1,926/0    -16.6        n/m       n/m    2,485       18,214
T2        top          place     -106.4/+3.5   -761/0      -16.9        n/m       n/m    2,506       18,525
L4        bfe_lane     place     +5.3          0           +0.2         0 (est.)  n/m    3,435       23,906
T3        top          place     -133.8/+0.7   -997/0      -15.7        n/m       n/m    2,840       18,907
L5        bfe_lane     route     +21.0         0           +7.4         0         0      n/m         25,072
L6        bfe_lane     GDS       +20.8         0           +2.8         0         0      3,705       27,338
L7        bfe_lane     GDS       +20.9         0           +5.4         0         0      3,646       26,532
T4        top          place     -164.7/+0.2   -1,139/0    -21.0        n/m       n/m    2,878       18,946
T5        top          GDS       -32.0         -93         -16.7        0         0      3,207       23,887
T6        top          GDS       -28.6         -72         -52.6        0         0      n/m         24,018
T7        top          GDS       -33.0         -43         -7.7         0         0      3,184       23,477
T8        top          GDS       +11.3         0           -4.6         0         0      3,227       23,838
L8        bfe_lane     GDS       +21.3         0           +5.1         0         0      n/m         25,434
L9        bfe_lane     GDS       +14.4         0           +9.2         0         0      n/m         22,008
T9        top          route     -106.6        -461        -9.0         0         0      n/m         20,791
L10       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T10       top          route     -180.7        -7,153      -46.2        0         0      n/m         20,202
T11       top          route     -198.0        -8,206      -38.0        0         0      n/m         20,202
L11       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T12       top          GDS       -60.8         -373        +4.6         0         0      3,130       21,626
T13       top          GDS       +35.4         0           +4.6         0         0      3,133       21,650
L12       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T14       top          groute    -441.2        n/m         -73.2        0         n/m    n/m         n/m
T15       top          groute    -803.3        -120,978    -157.8       0         n/m    n/m         n/m
T16       top          groute    -135.3        n/m         n/m          0         n/m    n/m         n/m
T17       top          groute    n/m           n/m         n/m          n/m       n/m    n/m         n/m
T18       top          GDS       -40.8         -91         +4.6         0         0      3,137       21,605
T19       top          GDS       +33.4         0           +4.6         0         0      n/m         n/m
L13       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T20       top          GDS       +33.4         0           +4.6         0         0      3,135       21,596
T21       top          groute    -183.2        -3,212      -151.6       0         n/m    n/m         n/m
T22       top          groute    -20.3         n/m         +10.1        0         n/m    n/m         n/m
T23       top          groute    n/m           n/m         n/m          0         n/m    n/m         n/m
T24       top          groute    -28.4         n/m         +10.5        0         n/m    n/m         n/m
T25       top          groute    n/m           n/m         n/m          21        n/m    n/m         n/m
T26       top          groute    n/m           n/m         n/m          3         n/m    n/m         n/m
T27       top          groute    -25.5         n/m         +10.1        0         n/m    n/m         n/m
T28       top          groute    -26.8         n/m         +10.2        0         n/m    n/m         n/m
T30       top          cts       n/m           n/m         n/m          n/m       n/m    n/m         n/m
T31       top          groute    n/m           n/m         n/m          0         n/m    n/m         n/m
T29       top          route     -88.7         -609        -50.8        0         0      n/m         20,861
T36       top          route     +9.9          n/m         +10.2        0         77     n/m         n/m
T37       top          groute    +8.5          n/m         +9.0         0         n/m    n/m         n/m
T38       top          route     +4.9          n/m         +10.0        0         71     n/m         n/m
T39       top          groute    n/m           n/m         n/m          0         n/m    n/m         n/m
T40       top          groute    n/m           n/m         n/m          n/m       n/m    n/m         n/m
T42       top          GDS       +2.8          0           +0.2         0         n/m    3,088       20,971
T43       top          groute    -122.1        n/m         n/m          n/m       n/m    n/m         n/m
T44       top          groute    +10.6         n/m         +10.0        0         n/m    n/m         n/m
T45       top          eco       -7.4          -7          n/m          n/m       0      n/m         n/m
L14       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T46       top          eco       -4.7          -5          +3.7         0         0      n/m         n/m
T47       top          GDS       +2.4          0           -0.4         0         0      n/m         n/m
T48       top          GDS       +2.0          0           +3.6         0         0      3,117       21,370
L15       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T49       top          GDS       +2.0          0           +3.6         0         0      3,117       21,370
E1        top ECO      route     n/m           n/m         n/m          n/m       1,065  n/m         n/m
E2        top ECO      route     -327.7        -2,464      -40.0        0         0      n/m         21,645
E3        top ECO      route     n/m           n/m         n/m          n/m       646    n/m         n/m
E4        top ECO      route     n/m           n/m         n/m          n/m       2,866  n/m         n/m
E5        top ECO      route     n/m           n/m         n/m          n/m       4,750  n/m         n/m
L16       bfe_lane     GDS       +14.7         0           +9.2         0         0      3,328       22,008
T50       top          place     n/m           n/m         n/m          n/m       n/m    n/m         n/m
T51       top          cts       -179.8        -2,152      -70.5        n/m       n/m    n/m         24,340
T52       top          cts       +7.9          0           -57.2        n/m       n/m    3,197       22,339
T53       top          groute    +1.6 (cts)    0           -98.0        >0        n/m    n/m         n/m
T54       top          groute    +4.3 (cts)    0           -108.8       >0        n/m    3,293       23,115
T55       top          route     +11.3         0           +10.0        0         66     3,293       26,962
T56       top          place     n/m           n/m         n/m          n/m       n/m    n/m         n/m
T57       top          groute    -5.9 (place)  n/m         n/m          >0        n/m    n/m         n/m
T58       top          groute    +3.0 (place)  n/m         n/m          >0        n/m    n/m         n/m
T59       top          route     +11.3         0           +10.0        0         80     3,293       26,962
T60       top          route     -42.5         -302        -65.3        0         2      n/m         23,385
T61       top          route     -19.5         -61         -46.8        0         19     n/m         23,829
T62       top          place     n/m           n/m         n/m          n/m       n/m    n/m         n/m
T63       top          groute    +2.2          0           +10.2        0         n/m    3,331       27,074
T64       top          eco       -13.4         -25         n/m          0         0      n/m         n/m
T65       top          GDS       -0.8          -0.8        +3.3         0         0      3,545       24,353
========  ===========  ========  ============  ==========  ===========  ========  =====  ==========  ========

For the top, WNS and TNS are given before and after the placement stage's
timing repair, and the area is the cell area in the north band (the SRAMs
add 7,865 um2). The lane's area includes its taps.

L4 and T3 are the first runs with scan flip-flops, and the outline was
settled on their figures (Tourmaline-BFE floorplan, First placement (L4,
T3)). The records of the first runs are "Lane placement (L1 to L4)", "Top
placement (T1 to T3)", "Scan flip-flops before placement (L4, T3)" and
"Lane clock trees and routing (L5)" in this folder. L5 is extracted after
detailed routing, and its DRC count is the router's.

L6 is the first lane with stitched scan chains and the first judged by a
complete sign-off run. L7 repairs shift hold with scan_en released and adds
the shift ECO stage. The area of both is the sign-off command's cell area.
Their record is "Lane with scan chains, first full sign-off run (L6)".

T4 places the top with stitched chains on L7's views. T5 is the first routed
top and the first judged by a complete sign-off run, and its setup, TNS and
hold are the sign-off command's, worst mode. T6 is the same flow after later
changes to the clock tree stage, with the flow's own extracted figures only.
Their record is "Top clock trees, routing and first sign-off run (T5, T6)".

T7 is the top after the power grid change, with hold repaired on the global
routes and the ECO stage after routing. Its figures are the sign-off
command's, worst mode, and its record is "Top power grid, ECO stage and
second sign-off run (T7)".

T8 is T7's routed top through the three ECO stages that replaced T7's one
(slew, setup and clock edits at SS, hold at FF, the slews left at SS). Its
figures are the sign-off command's, worst mode, and its record is "Top
timing ECO in three stages (T8)".

L8 is L7's placement taken again from the clock tree stage with the scan
chains ordered by clock leaf. Its sign-off run was stopped after its
equivalence check failed on a fault of the reorder script. L9 is the lane
rebuilt from placement with the script fixed and the utilization changes.
The figures of both are the flow's own (setup after routing, hold after the
ECO at FF).

T9 is the top rebuilt from synthesis on L8's views with the release unit's
fix, the new clock tree stage and scan order. Its first ECO stage stopped in
detailed routing, so its figures are the own flat timing of the routed
database before the ECO (setup at SS in func, hold at FF in shift), with
L9's lane netlist. The record of L8, L9 and T9 is "Scan order, lane
utilization, clock trees in the tree stage and lane views with derates (L8,
L9, T9)".

L10 is the lane built from an empty build folder by make signoff (runs C1
and C2). It came out identical to L9, and its figures are the sign-off
command's (SIGNOFF PASS). T10 is the top built in the same clean run on
L10's views, with the axi_clk leaves delayed in the tree stage, and T11 is
T10 taken again from global routing with its late register leaves upsized.

The figures of T10 and T11 are the flow's own after detailed routing (both
corners in one session), since the first ECO stage of each did not give a
usable database. T10's could not route, and T11's routed cleanly but read
-666.0 ps of setup once extracted. Their record is "Clean build, top clock
leaves and ECO routing (L10, T10, T11)".

The hand-off views of run T11's routed top (its 5_route database, before
the ECO stages), written with a stand-in for axi_clk in the view session,
have their record "Top Liberty views with the axi_clk arcs (T11)". That
record adds no row here, because it holds no flow figures of its own.

L11 and T12 are the lane and the top of the clean run C3 of ``make
signoff`` (commit 017b3ed), and T13 is T12's detailed routes taken through
the ECO stages again with the setup repair aiming 90 ps high (commit
0ecf48f). Their figures are the sign-off command's, worst mode and corner,
and the overflow is that of the global-route stage's first route. Their
record is "Clean build C3 and the top's ECO margin (L11, T12, T13)", and the
four stopped tries of T12's global-route stage are in "Top repairs before
detailed routing (T12)".

L12 is the lane of the clean run C4 (byte-identical to L11, with the TT and
FF views moved to the shortest clock-to-output paths). T18 is its top, built
again from the tree stage on commit e5dee1c after T14, C4's first top, was
stopped in detailed routing. T14's figures are the flow's after the
global-route stage's leaf edits, and L12's and T18's are the sign-off
command's. Their record is "Clean build C4 with the lanes' earliest
clock-to-output views (L12, T14, T18)".

T15 to T17 are trials of the tree stage on T12's placement, judged at
global routing with the flow's figures. T15's are from before the stage's
edits, and T17 was stopped before its timing was read. Their record is
"Cluster drivers moved to their loads (T15 to T17, stopped at global
routing)".

T19 is the ECO of commit 3c94248 (a full global route only above 5% of
detours, two touch-up stages at SS before the hold stages), run in a scratch
build folder from T18's detailed routes. Its figures are the sign-off
command's slack group, the only one run on it besides electrical. Its record
is "Top ECO with touch-up stages on T18's routes (T19)".

T21 is a trial of the tree stage with the axi_clk registers allowed up to
414 ps, from C5's placement, judged at global routing with the flow's
figures. Its record is "axi_clk registers brought up to the core_clk
registers (T21, stopped at global routing)".

T22 to T31 are trials of the band's register tree in the tree stage, from
C5's placement in scratch build folders, judged at global routing with
``make measure-top-clock`` on the global routes and the flow's figures. Their
WNS is the setup after the global-route stage's setup repair, and their
hold the functional hold at FF after the last hold stage. T23's setup stage
stopped on a router fault, T25 and T26 failed global routing, T30 was
stopped after the tree stage and T31 after global routing. T29 went on to detailed routing and the timing
ECO; its row gives the routed figures before the ECO. Their record is
"Register tree for the band (T22 to T29, judged at global routing)".

T36 to T43 are trials of the global routes' arguments and of the setup
repair's rounds, from C5's placement in scratch build folders; T36 and T38
were stopped in detailed routing (the DRC column gives the violations left
when stopped), T40 and T43 in the repair stages. For T36 to T39 and T43 the
WNS is the setup at SS after the global-route stage's setup repair and the
hold the functional hold at FF after the last hold stage. T42 went through
the ECO stages to GDS with the band's register tree; its figures are the
sign-off command's, from a run of the layout and timing groups only (its DRC
deck, power, IR drop and the function groups were not run), and its router
left no violation. T44 is T42 with the lane trunk 3 um above the lane pins.
T45 is T44's detailed routes through the first ECO stage with each routing
round in a new session; its figures are the stage's own, at SS on the
extraction after the stage (the touch-up stages were not run).
Their record is "Global routes by wire resistance (T36 to T43)".

L14 and T46 are the lane and the top of clean run C6 of ``make signoff`` on
commit 2e7f57a; L14 is identical to L13. C6 was stopped in the top's last
ECO stage, and T46's figures are the flow's own after the stage before it
(setup at SS after the touch-up stages, hold at FF after the functional
hold stage). T47 is T46's routes through the ECO of commit 26fef18 (long
wires on failing setup paths split), and C7 the sign-off run on it, stopped
after the top's sign-off command had failed on shift hold at FF; T47's setup
is that of the hand-off check on its views, its hold the sign-off
command's. T48 is T47 with the shift hold stage repaired to 15 ps (commit
f350359), signed off in run C8; its figures are the sign-off command's.
Their record is "Release 1.1 runs C6 to C8 (L14, T46 to T48)".

L13 and T20 are the lane and the top of the clean run C5 of ``make signoff``
on commit 3c94248, both signed off by the sign-off command, and with
``--release``. L13's layout is identical to L12's, and T20's routes to
T18's; its ECO repeats T19's. Their figures are the sign-off command's, and
their record is "Clean build C5 (L13, T20)".

L15 and T49 are the lane and the top of clean run C9 of ``make signoff`` on
commit ecc91d3, the release commit of release 1.1, from an empty build
folder. Every check passed, the sign-off command gave SIGNOFF PASS at both
levels, and with ``--release`` as well. L15's final DEF equals L14's, and
T49's equals T48's; their figures are the sign-off command's. Their record
is "Release 1.1 clean run C9 (L15, T49)".

runs/signoff.csv holds the main figures of C9's sign-off runs (L15 and
T49), written by the sign-off command's ``--record``; it is byte-identical
to C8's. The layout pictures runs/tourmaline_bfe_final.png and
runs/bfe_lane_final.png are made by ``make runs-image``: the top's from
T65's final database (release 1.2, run C13, by ``make top-final-image``
and the command's resize), the lane's from L13's, whose final DEF L15's
equals.

E1 to E5 are trials of release 1.2's functional ECO on T49's final database.
E1, E3 and E4 were stopped in detailed routing with the violations shown,
and E5 was still routing, at the violations shown, when the session ended. E2's
figures are the routing stage's own, with both corners in one session; its
setup miss is on the new AXI read multiplexer, which the later trials repair
before routing. Their record is "Release 1.2 ECO trials (E1 to E5)".

L16 and T50 to T55 belong to clean run C10 of ``make signoff``, started on
commit 6157290 and started again in the same folder on each later commit
that mended the top, so that the lane was built once. L16's figures are the
sign-off command's and equal L15's. T50 to T54 were stopped at the stage
shown; their figures are the flow's own after the clock tree, and an
overflow of >0 marks a global route that was still removing overflow when
it was stopped. T55's WNS and hold are the flow's after the global-route
repair stages, its DRC count the detailed router's after thirteen iterations,
still running when the session ended, and its cells those of the last
repair stage. T52's and T54's area is the band's placed cell area. Their
record is "Release 1.2 clean run C10 (L16, T50 to T55)".

T56 to T60 are trials of the top's placement and routing settings on C10's
lane and floorplan, in clones of their own. T56 stopped in placement on a
fault of the placer, and T57 and T58 were stopped while global routing was
still removing overflow (their WNS is the placement's after repair). T59's
WNS and hold are the flow's after the global-route repair stages and its DRC
count the detailed router's after twelve iterations (it was stopped in its
clean-up round); T60's are the route stage's own on extracted wires, before
the ECO stages, after two clean-up rounds. Their record is "Release 1.2 top routing
(T56 to T60) and run C11".

T61 is the top of run C12 of ``make signoff`` on commit a138d0a, built again
from synthesis in a clone whose build folder held C11's lane (L16), with the
rest of the top's group run on commit 5761174. Its figures are the route
stage's own on extracted wires, before the ECO stages, after the clean-up
stage's second round. Its record is "Release 1.2 run C12 (T61)".

T62 to T64 are trials on C12's inputs in clones of their own. T62 stopped in
placement (the placer diverged in a placement region). T63's figures are the
flow's after the global-route repair stages and its area the band's placed
cell area; its first pass of detailed routing was stopped after one
iteration. T64 repeated C12's first pass to iteration 27, with no violation
left, and its figures are the first ECO touch-up stage's, extracted, where it
was stopped. T65 is the ECO stages, final database and sign-off group of run
C13 on T61's routes; its figures are the sign-off command's on the final
database, and its area the band's routed cell area (measure-top). Their record is "Release 1.2
trials T62 to T64 and run C13 (T65)".
