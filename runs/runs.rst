Runs
====

Every run that decided something, in order. Placed figures use estimated
parasitics and ideal clocks: setup at SS (0.63 V, 100 C), hold at FF, with the
functional SDC of each level. Cells exclude taps and end caps. No run has
reached a clock tree, routing or DRC yet, so overflow and DRC count are not
measured (n/m).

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
========  ===========  ========  ============  ==========  ===========  ========  =====  ==========  ========

For the top, WNS and TNS are given before and after the placement stage's
timing repair, and the area is the cell area in the north band (the SRAMs add
7,865 um2). The lane's area includes its taps. L4 and T3 are the first runs
with scan flip-flops and the state of the repository at the end of the trial
netlist. Their records are "Lane placement (L1 to L4)", "Top placement (T1
to T3)", "Scan flip-flops before placement (L4, T3)" and "Lane clock trees
and routing (L5)" in this folder. L5 is extracted after detailed routing;
its DRC count is the router's, and no sign-off run has judged it yet.
