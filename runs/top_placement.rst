Top placement (T1 to T3)
========================

T1 placed the top on the designed floorplan, with the lanes' abstract views
taken from L3's placed database. Before repair the worst paths were the
adder tree's first level (-155.5 ps) and the combiner's saturating add
(-105 ps), both mapped by synthesis as ripple chains of about 25 majority
gates. Repair met them only by moving 53 cells to faster flavours, with
0.8 ps to spare.

T2 maps the top's adders as Kogge-Stone parallel-prefix adders. Three prefix
maps were tried once each:

===============  ================  ===============  ======  =====
adder map        before repair     after repair     cells   SLVT
===============  ================  ===============  ======  =====
default          -155.5 / -1,926   +0.8 / 0         18,214  3.4%
Kogge-Stone      -106.4 / -761     +3.5 / 0         18,525  3.2%
Han-Carlson      -140.1 / -1,843   +5.7 / 0         18,216  3.1%
Sklansky         -138.2 / -2,290   +1.1 / 0         18,203  3.4%
===============  ================  ===============  ======  =====

Kogge-Stone was kept because it removes most of the negative slack before
repair; the after-repair figures move by a few ps from run to run. The same
map on the lane added 5% cells for no gain after repair, so the lane keeps
the default map.

The worst path of T2 is now in the occasion map, with 3.5 ps to spare. Band
utilization is 54.0% after placement against 53%. The hold misses (-16.9 ps)
are all at SRAM pins, which need 50 ps of hold, and are left to the
clock-tree stage. The lanes' views carry no clock tree yet, so the top's
interface timing to the lanes is not meaningful until the lane has one.
