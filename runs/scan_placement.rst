Scan flip-flops before placement (L4, T3)
=========================================

Until L3 and T2 the flip-flops were the plain DFFHQN cells of synthesis, so
placed timing left out the scan multiplexers. From L4 and T3 the floorplan
stage swaps every DFFHQN for the SDFH cell of the same flavour and drive,
connects SE to ``scan_en`` and ties SI low; the chains are stitched later.

=====================  ===========  ===========  ===========  ===========
figure                 L3 lane      L4 lane      T2 top       T3 top
=====================  ===========  ===========  ===========  ===========
outline (um)           45 x 136     45 x 140     410 x 186.8  410 x 193.3
setup WNS at SS (ps)   +2.7         +5.3         +3.5         +0.7
hold WNS at FF (ps)    -5.0         +0.2         -16.9        -15.7
cell area (um2)        3,117        3,435        2,506        2,840
utilization            54.5%        58.2%        54.0%        53.0%
SLVT share             7.8%         7.8%         3.2%         3.1%
=====================  ===========  ===========  ===========  ===========

Scan added 307 um2 to the lane: 229 for the scan cells, 9 for the SI ties,
about 22 for the ``scan_en`` buffer tree and the rest in repair. On the
136 um outline that was 59.8%, so the lane went back to the 140 um of the
first outline (Tourmaline-BFE floorplan, Cell estimate), at 58.2%. The top's
band was first sized from its synthesized cells and placed at 55.4%; the
floorplan script now allows for the 16% that the ``scan_en`` tree, port
buffers and repair add, and the band places at 53.0%.
The floorplan check failed on the 55.4% (allowed 51% to 55%) and passes now::

    FAIL band utilization 55.4% of 19322 um2 (target 53%, allowed 51% to 55%)
    PASS band utilization 53.0% of 20203 um2 (target 53%, allowed 51% to 55%)

Not checked here: the scan chains themselves, which are not stitched, and
the shift mode's timing, which the placement stage does not repair.
