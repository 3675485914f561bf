axi_clk registers brought up to the core_clk registers (T21, stopped at global routing)
=======================================================================================

Why
---

The core_clk skew across the hierarchy counts the axi_clk registers among
the core_clk sinks, since axi_clk is generated on the core_clk root. On
T18's final database ``make measure-top`` read the top's sinks from 364.8 to
485.6 ps at SS, with the axi_clk registers earliest (364.8 to 387.6 ps) and
the lanes' registers from 416.5 to 456.4 ps. With the axi_clk group 20 ps
later and no other change, the skew would be about 100 ps.

The tree stage delays the axi_clk registers towards the core_clk registers'
mean, but never past 375 ps in its estimate (``TOP_CTS_AXI_LATEST_PS``), to
keep the specification's 420 ps of axi_clk insertion. T18's and C5's tree
stage logs show that cap holding the group back::

    cts: axi_clk registers before core_clk registers -19.0 ps before, -19.0 ps after balancing
    cts: 25 axi_clk leaves, latest leaf mean 393.8 ps

The estimate's latest leaf (393.8 ps) was read 387.6 ps routed, so a cap of
414 ps should leave the latest axi_clk register near 408 ps, under 420 ps.
A cap of 395 ps, tried first, changes nothing, because the gap it allows
(1.0 ps) is under the balancing step's threshold.

Trial
-----

T21 ran the tree and global-route stages of commit 3c94248 with
``TOP_CTS_AXI_LATEST_PS=414`` in a scratch build folder, from the placement
of C5 (identical to T18's).

=====================================  ====================  ====================
figure (SS unless marked)              T20 (C5)              T21
=====================================  ====================  ====================
axi_clk balancing in the tree stage    -19.0 ps, no buffer   20.0 ps before,
                                                             -4.6 ps after
latest axi_clk leaf, tree estimate     393.8 ps              418.4 ps
tree stage's hold at FF, scan_en free  -69.7 ps              -84.5 ps
axi_clk registers, global routes       346.5 to 366.1 ps     378.4 to 397.9 ps
core_clk registers, global routes,     408.4 to 483.9 ps     409.7 to 549.5 ps
before the stage's leaf edits
register leaves later than the         7 of 174              31 of 174
median by over 30 ps
leaf buffers resized by the stage      10                    36
core_clk across the hierarchy, after   408.5 to 483.5 ps     400.3 to 587.2 ps
the stage (lanes, without axi_clk)
setup after the stage                  -349.6 ps             -183.2 ps
hold at FF after the stage             -77.2 ps              -151.6 ps
=====================================  ====================  ====================

The axi_clk group moved 31.6 ps later on the global routes, as intended.
The core_clk register tree did not keep its shape: with two more delay
buffers on the axi_clk side and the tree stage's hold repair adding buffers
against a worse start, global routing sent 31 register leaves over 30 ps
past the median instead of 7, and the latest register moved from 483.9 to
549.5 ps. The stage's leaf edits did not bring them back (587.2 ps at the
latest afterwards). The trial was stopped there, judged at global routing.

Conclusion
----------

Raising the axi_clk group is the right half of the fix, but the register
tree's late end moves with small changes elsewhere, because its leaves are
routed by global routing with the signal nets and hang from cluster buffers
up to 63 um away (Cluster drivers moved to their loads (T15 to T17, stopped
at global routing)). Not adopted; the core_clk skew stays listed. Only the
tree and global-route stages ran; no detailed routing, ECO or measurement
on routed wires was made for T21.
