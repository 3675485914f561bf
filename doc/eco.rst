Tourmaline-BFE functional ECO for release 1.2
=============================================

This is the plan of a functional ECO on release 1.1's routed top, for the
first of release 1.2's changes: a PRACH tone whose earlier repetitions were
lost no longer adds an accumulation word that an earlier occasion left in the
SRAM (Tourmaline-BFE specification, Lost repetitions). Release 1.2 was not
laid out by this ECO. It also mends two more faults, in the release unit and
in the beam stream's last flags, and the whole change was laid out by a new
run of the flow (README, Release 1.2).

The patches and scripts stay in ``eco/``, outside the build and CI. They
apply to release 1.1's sources and database and run at commit 4f3d432, where
``make eco-src`` copies and patches the sources and ``make eco-route`` runs
the ECO on release 1.1's final top. Their trials are recorded in "Release 1.2
ECO trials (E1 to E5)". The figures below are those of the plan and of those
trials.

Logic change
------------

===========================  ==================================================
module                       change
===========================  ==================================================
``bfe_occasion_map``         new count W of the running occasion's written
                             tones (9 bits), cleared at the occasion's start
                             and advanced by each release of the PRACH tone at
                             offset W; a tone after tone 0 reads its word only
                             at an offset below W; count R of repetitions that
                             released the occasion's last tone (4 bits); the
                             end of the occasion delayed two edges, which
                             loads the last occasion's number, R and LOST
``bfe_ctrl_start_tag``       tone 0 of a running occasion reads its word only
                             when W is not zero; the symbol plan's first
                             repetition flag goes, since W now decides
``bfe_registers``            BLOCK_ERRORS bit 4 PRACH_LOST; PRACH_LAST (13
                             bits)
``bfe_axil_slave``           PRACH_LAST at 0x001C in the read multiplexer, and
                             a write there answered OKAY like PRACH_STATUS
``tourmaline_bfe``           the release registers' PRACH flags, offset and
                             last-tone flag to the occasion map
===========================  ==================================================

The release unit, the tag delay line and the combiner are unchanged: the tag's
first repetition flag, which made the combiner take zero in place of the old
word, now comes from W for each tone.

Patches and make targets
------------------------

``eco/`` holds the patches of the RTL, the reference model and the testbench,
the ECO's scripts and its sign-off configuration's inputs. ``make eco-src``
copies the sources to ``build/eco/src`` and applies the patches there.
``make eco-synth`` synthesizes the copy with release 1.1's synthesis script and
settings. ``make eco-final`` runs the ECO on release 1.1's final top database
as make rebuilds it, and writes the GDS and the top's hand-off views from the
ECO database. The lane's views are release 1.1's.

Layout change
-------------

No tool computes the patch. The ECO script compares the two synthesized
netlists and copies into the database the fan-in cone of every register whose
next-state logic changed, and of every new register, from the new synthesis
back to registers, ports, macro and lane pins, which keep their names. Gates
that then drive nothing are removed, together with the registers that the new
synthesis no longer has. The design has no spare cells, so the change adds
and removes cells on the base layers, and the GDS changes on every layer.

* New cells are placed beside the cells that they join, and every other cell
  is locked while the new ones are legalized.
* New flip-flops are swapped to the scan flip-flop before they are placed, and
  stitched into the nearest top chain of their own clock domain. The
  flip-flops at the west end, beside the registers and the occasion map,
  belong to the ``axi_clk`` chain, so the new ``core_clk`` flip-flops go into
  the nearest ``core_clk`` chain. A removed flip-flop's chain neighbours are
  joined. No chain mixes clock domains, and scan-shift-top checks the new
  chain lengths (Tourmaline-BFE integration notes, Scan).
* Each new flip-flop's clock pin joins the nearest leaf net of its clock whose
  driver stays within its load and slew limits.
* The patch's cells are repaired before routing, one corner a session, with
  release 1.1's cells and nets held in the setup repair. The sessions time
  release 1.1's nets on its extraction, less the nets that the patch changed,
  and the patch's nets on placement estimates. These read +1.8 ps where the
  routed patch read -327.7 ps without repair (trial E2), so setup is repaired
  to 200 ps of margin on the patch's own paths.
* Only the changed nets are routed, globally and in detail. The incremental
  global router follows only the edits of its own session, so the routing
  session moves the patch's cells away before it starts the router and back
  before it ends it. The router then rips up and routes again the other nets
  where the violations call for it, clock nets beside new cells included, and
  routing alone has moved this tree's skew by 10 to 20 ps, against 8.7 ps of
  margin at SS in release 1.1. Holding every other net as a special net in a
  scratch session read from the DEF, and splicing the changed nets' wiring
  back, is not done yet; the core_clk skew is measured across the hierarchy
  on the ECO database instead.
* Release 1.1's timing ECO stages are not run again: at their margins (setup
  trigger 90 ps, hold 5 and 15 ps) each would repair the whole die once more,
  and their legalization moves resized cells.

The new inputs of the AXI read multiplexer land on paths from
``s_axil_araddr``, whose input delay is 980 ps of the 1,777.6 ps ``axi_clk``
period, so they are timed on the first trial database.

Sign-off
--------

The ECO has a sign-off configuration of its own, with the top's locked
limits. It takes the design from the patched copy and ``files.synth`` from its
synthesis, and its ``[frozen]`` table starts from release 1.1's final top
database and keeps ports, pins, pin order, outline, placement and clock tree,
with the removed and added cells listed under ``except``. Its goals bound the
change: cells added and removed, cells moved, and nets routed again. Their
figures come from the first trial run of the ECO. Equivalence is checked
against the resynthesized RTL, and the lane's sign-off run serves the check
'levels'. ``make signoff`` rebuilds release 1.1's levels, then the ECO, and
runs the lane's and the ECO's sign-off and every own check on the ECO
database.
