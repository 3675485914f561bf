Tourmaline-BFE design review
============================

The plan was reviewed by reading, against the requirements, before any design
work began. The review worked concrete cases through normal full-band
operation, limits, errors and mode changes, and recomputed the area, pin,
timing and power budgets. Each finding below gives the case that fails, its
severity, the fix now in the specification or the reason for none, and the
testbench run or flow check that covers it.

Testbench runs are selected with ``+test=NAME``. The table says what covers
each case. Results are recorded with the runs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 3 7 30 30 12

   * - \#
     - severity
     - failing case
     - fix
     - test or run
   * - 1
     - high
     - Every antenna sample is I = Q = -32768 and one beam's weights are
       I = Q = -128. Each product then has an imaginary part of 2^23, four
       antennas add to 2^25, and the 26-bit lane sum wraps to -2^25. The
       29-bit tree wraps in the same way.
     - Weights are symmetric, from -127 to 127, and the write path stores a
       byte of 8'h80 as 8'h81. Four products then peak at
       4 x 2 x 32768 x 127 = 33,292,288, which 26 bits hold, and eight lanes
       peak at 266,338,304, which 29 bits hold. The reference model applies
       the same rule.
     - ``corners``
   * - 2
     - high
     - Lane 3 loses block lock, or ``rx_rst_n3`` or the core reset is
       asserted alone, in mid-traffic. The release unit waits for the lane
       forever, the other lanes overflow within a few word times, a pointer
       that is reset jumps several Gray steps, and after a core reset alone
       the lanes never line up again.
     - A lane goes down on both sides through a four-phase handshake, and
       its pointers are cleared only when the other side is known not to use
       them. Writing restarts at the next alignment marker, and a lane that
       is down leaves the release set in hardware. Sticky flags record the
       event, and each reset's minimum length covers both synchronizers.
     - ``resets``
   * - 3
     - high
     - The AXI4-Lite port is timed against ``axi_clk``, which is made inside
       the block and whose phase reaches no pin. A fabric that launches on
       the ``core_clk`` edge that the divider swallows misses setup by about
       90 ps, or changes data inside the hold window.
     - The west output ``axi_phase`` is a registered ``core_clk`` signal,
       high in the cycle that ends on an ``axi_clk`` rising edge, with an
       output budget of 55% of the core period (489 ps). The divider's reset
       was changed later (case c below).
     - ``axi``, whose AXI master takes its phase from ``axi_phase`` and
       checks it against the divider's edges
   * - 4
     - high
     - A symbol has no occasion, so every tone is untagged. The release unit
       releases the next tone two cycles later on ready flags that are still
       stale, and the slowest lane underflows and stays misaligned for the
       rest of the symbol.
     - At most one tone is released in 8 cycles, tagged or not, and the
       release unit counts the tones in flight against the whole tones that
       each lane reports.
     - ``lanes``, whose symbol after the loss of lock has every tone
       untagged
   * - 5
     - medium
     - The last tagged tone of an occasion is followed by an untagged tone.
       A clock gate that is enabled for the 8-cycle slot only stops the unit
       on edges 9 to 11, and beams 4 to 7 of that tone lose three antennas.
     - Each unit's clock gate stays enabled while a tagged tone is anywhere
       in its 11-edge pipeline.
     - ``skew``, in each of whose draws the occasions ending at tones 799,
       1099, 1999 and 2638 are followed by untagged tones
   * - 6
     - medium
     - Inside a symbol a lane delivers a tone every 11.52 core cycles. A
       12-cycle schedule meets a goal of 12 cycles but overflows a buffer
       within about 100 tones of a full-band symbol.
     - The goal ``bench_tone_cycles`` is at most 11, and the workload sends
       the data words of each symbol back to back.
     - ``workload``, which prints ``FIGURE tone_cycles``
   * - 7
     - medium
     - Five units need 80 bits of weights a cycle from a 64-bit port, so a
       tone still takes 8 cycles and the fifth unit only adds area. Three
       units that take one word a cycle need 11 words a set, which is 176
       words in a 128-word SRAM.
     - ``MAC_UNITS`` is 3 or 4. Every weight set is eight words of four
       weights, and three units read them through a two-word staging
       register with an 11-cycle split binding. If four units fall below the
       cell estimate, the planned size is corrected.
     - first synthesis cell count, then ``workload`` at the chosen value
   * - 8
     - medium
     - A PRACH occasion of 12 repetitions (format B4) at full scale. The
       running sum passes 2^31 at the ninth repetition and wraps in the
       SRAM, so saturating only at the last repetition acts on a wrapped
       value.
     - The combiner saturates to 32 bits at every read-add-write, and an
       occasion has 1 to 12 repetitions.
     - ``corners``
   * - 9
     - medium
     - ``symbol_strobe`` comes late by more than about 80 ns and the
       earliest lane overflows. An early strobe retags the last tones of the
       previous symbol, and after a missing strobe the next one releases a
       mix of two symbols.
     - The specification states the strobe window. A symbol starts only when
       every lane of the set shows the start-of-symbol flag, and a strobe
       outside the window sets a sticky error. Cases a and e below replaced
       the discard and the window's end.
     - ``strobe``, with a late, an early and a missing strobe
   * - 10
     - medium
     - The alignment marker is sent unscrambled, as multi-lane Ethernet
       sends it, but passes through the descrambler first. The marker is
       never found, and the next data word is descrambled wrongly.
     - The marker is found ahead of the descrambler and kept out of its
       history.
     - ``workload``, whose lane source scrambles data and idle blocks but
       not markers, and checks tone 0 of every symbol
   * - 11
     - medium
     - A testbench built on the kit's model of ``fakeram_256x64``, which ORs
       each write into the old word. Writing 6 and then 3 reads back 7.
     - The project writes its own models of both SRAMs from their Liberty
       views.
     - ``workload`` (two repetitions) and ``corners`` (twelve)
   * - 12
     - medium
     - A map entry takes two AXI writes, and the strobe falls between them.
     - The map is double-buffered and committed with ``CONTROL.COMMIT``,
       which takes effect at the next symbol start. Software writes only
       weight sets that no active entry uses, and the interface states what
       a read of a word that is being written returns.
     - ``map``, with a commit and a strobe in the same cycle and with writes
       across a strobe
   * - 13
     - medium
     - Two PRACH occasions in the same symbols (frequency-multiplexed
       occasions) need 278 words in a 256-word SRAM, and both add into
       words 0 to 138.
     - One PRACH occasion runs at a time. A commit with a second valid
       PRACH entry is rejected with ``COMMIT_ERROR``.
     - ``corners``, which also tries five other commits that must be
       rejected
   * - 14
     - medium
     - The 16 SRAMs put about 80 mW into the band of about 410 x 44 um of
       the first outline (Tourmaline-BFE floorplan, Cell estimate), about
       4.4 W/mm2. An estimate scaled from a drop of 1.3% at 1.6 W/mm2, a
       figure with no run in this repository, put the band's drop at about
       3.6%, against the 2% then left for the top. Adding 5 mW to each
       SRAM's Liberty power would count 8 to 9.5 mW a macro.
     - The IR-drop limit is shared as 0.5% in the partition and 2.5% at the
       top. Bumps at about 35 um pitch over the band and the partition row
       are the analysis's sources, and the top's analysis adds 5 mW less
       each SRAM's own Liberty power, so that each SRAM totals 5 mW.
     - IR analysis at sign-off, both levels. The top read 1.69% on VDD and
       1.50% on VSS in T18 (clean run C4).
   * - 15
     - medium
     - Measured over the whole top core outside the partitions, the top's
       utilization is 37%, because the channels and end strips count, and
       the placer spreads the band's logic into them.
     - The top's utilization is measured over the band north of the
       partition row. The channels and end strips carry hard placement
       blockages.
     - ``make top-check`` (the floorplan check on the placed top): nine
       hard blockages over the channels and end strips, no rows or cells
       beside the lanes, passed on the placement of clean run C5 (identical
       to T18's). It is not part of CI or of ``make signoff``.
   * - 16
     - medium
     - The planned sizes (``cells``) of 54,000 for the lane and 26,000 for
       the top let a synthesized lane of 81,000 cells pass the size check.
     - None. The planned size is a ceiling at twice each level's estimate on
       purpose, because synthesis settings alone move the count by about
       half. The project's own cell count tracks the estimates of 27,000 per
       lane and 13,000 at the top.
     - first synthesis cell count, then every synthesis
   * - 17
     - low
     - The SerDes word boundary is one bit off the block boundary, and block
       lock has nothing to slip.
     - Block lock slips an internal 66-position realigner.
     - ``lanes``, at every offset from 1 to 65 bits

Specification review
--------------------

A later review of the specification worked five more cases through the
release unit, the strobe window, the resets and the occasion map.

.. list-table::
   :header-rows: 1
   :widths: 3 7 30 30 12

   * - \#
     - severity
     - failing case
     - fix
     - test or run
   * - a
     - high
     - The lanes run before the first strobe. A strobe outside the window
       sent the lanes back to their next marker, so a timing unit that
       starts its strobes after the lanes have started never gets a symbol.
     - A strobe outside the window sets ``STROBE_ERROR`` and still arms the
       unit. When any buffer overflows, every lane is flushed to its next
       marker together (Tourmaline-BFE specification, Flush).
     - ``strobe``, and ``flush``, whose lanes flush to the next marker
       together after a stall near the end of a symbol
   * - b
     - high
     - A lane comes back up in mid-symbol. Its buffer stays empty until its
       next marker, and every other lane stalls waiting for it.
     - A lane joins the release set only at the join points (Tourmaline-BFE
       specification, Release unit).
     - ``lanes``
   * - c
     - high
     - The AXI domain gets no reset at power-up, because the core reset
       stopped ``axi_clk``.
     - The divider is reset by the AXI reset and never by the core reset,
       and it passes every pulse while the AXI reset is asserted. No READY
       output is high during either reset (Tourmaline-BFE specification,
       Clocks and resets, and Tourmaline-BFE interface, Top-level ports).
     - ``reset_cycles``
   * - d
     - medium
     - A map commit lands while a PRACH occasion is running, with no defined
       effect on it.
     - The occasion is latched at its start and runs to its end. An entry
       with the running or last occasion number is that occasion, not a new
       one (Tourmaline-BFE specification, Occasion map).
     - ``corners``, with commits of the running and of another occasion
       number during a twelve-repetition occasion
   * - e
     - medium
     - The strobe window ended too late, so a strobe that was still allowed
       could overflow the earliest lane.
     - The window closes when a lane of the set holds more than 10 words,
       about 75 ns after the earliest lane's first data word reaches its
       pins (Tourmaline-BFE specification, Strobe window).
     - ``strobe``

Note that the 75 ns of case e follows from the word time. The earliest lane
writes its eleventh word 10 x 5.12 = 51.2 ns after its first, and the count
reaches the release unit about four word times after the word reached the
pins, through the port register, realigner, descrambler and pointer
synchronizers. Tourmaline-BFE clocking, Strobe window, shows that a strobe
accepted at that point leaves one free entry.

Closure review
--------------

After the first full pass, a review of the release unit, the occasion map and
the testbench found five more cases, and a mutant draw two more. The last
five are gaps in the testbench, where a fault could pass every run.

.. list-table::
   :header-rows: 1
   :widths: 3 7 30 30 12

   * - \#
     - severity
     - failing case
     - fix
     - test or run
   * - f
     - high
     - A lane overflows again in the first 64 cycles of a flush, after the
       flush has reached it. The release unit ignored every overflow report
       in that window, so the lane was never flushed again. A lane a few
       words behind the others that overflows just after writing the next
       start of symbol then keeps one tone of it and starts the symbol after
       one tone and one symbol off.
     - The unit ignores a lane's overflow reports only until that lane's
       flushing status has come back, and every later report starts a new
       flush (Tourmaline-BFE specification, Flush).
     - ``flush``. Its first round has one lane three words behind the
       others, which writes the next start of symbol just after the command
       and then overflows, and checks that the next symbol is exact on
       every lane. Two more rounds stall one lane with 12 and 15 words of a
       symbol still to come, and the first of them checks that no lane is
       left a symbol behind, where it would fill and overflow.
   * - g
     - medium
     - The tag of tone 0 under a new map is taken from the shadow, two core
       cycles after a shadow write. A commit that completed within three
       ``axi_clk`` cycles of the last shadow write would start a symbol
       with a stale tag.
     - None. The AXI slave completes at most one write in three ``axi_clk``
       cycles, and the bench asserts this at the ports in every run.
     - ``axi``, with shadow writes and a commit at the slave's highest rate
       and the strobe in the cycle of the commit
   * - h
     - medium
     - Three seeds of one skew run drew three sets of lane skews and
       phases, too few to show constant latency and no elastic-buffer error
       over the six-word range.
     - One run draws 20 sets of skews and phases and re-locks every lane
       between them. ``make bench-seeds`` runs it for seeds 1 to 100 outside
       CI.
     - ``skew``, and ``make bench-seeds``
   * - i
     - low
     - ``scan_clk`` stuck at a lane's clock multiplexer shows only in test
       mode with ``scan_clk`` running, which no run had.
     - None in the design.
     - ``scan``, in test mode with ``scan_en`` low, so that ``scan_clk``
       clocks the core root and every lane
   * - j
     - low
     - A lost bit of a lane's read pointer shows only when the pointer rests
       at entry 14 and the next start of symbol is written there. A symbol
       is 6,552 words, so from a reset the starts of symbol fall on entries
       0 and 8 until an overflow moves them.
     - None in the design.
     - ``flush``, whose symbol with two invalid sync headers on every lane
       moves the next starts of symbol to entries 6 and 14
   * - k
     - low
     - A flush that ends one cycle early, before the lanes' flushing status
       can come back, leaves the release unit idle while the lanes still
       discard. Every flush in the bench had several overflow reports, and
       the later ones kept the unit in the flush, so only a single report
       shows it.
     - None in the design.
     - ``flush``, whose last part has lane 0 six words ahead of the others
       and a symbol without a strobe, so lane 0 alone overflows. STATUS must
       show the flush in progress in the middle of that symbol, as in the
       stall rounds.
   * - l
     - low
     - A lane's up flag that is 1 during the core reset shows at the ports
       only in the two core cycles after the reset, in STATUS (lane up, then
       release set). No run read STATUS that soon after a core reset.
     - None in the design.
     - ``reset_cycles``, with a STATUS read held through a core reset and
       taken as soon as ARREADY rises, for reset lengths of 8 to 11 cycles,
       so the reset ends on both ``axi_clk`` phases. It must read zero. The
       held read is taken two ``axi_clk`` edges after the reset ends, before
       the flag can show, so mutant 99 of the top's draw (column 2's lane-up
       flag reset to 1) survived it. In release 1.2's bench ``reset_cycles``
       also presents a STATUS read once ARREADY has risen, taken four edges
       after the reset ends, where that flag shows in the release set; it
       fails on the mutant.

Release 1.2 review
------------------

Before the RTL patch of release 1.2 was written, a review by reading worked
the cases of a lost PRACH repetition through the specification (Lost
repetitions), the interface rows and the ECO plan, cycle by cycle where it
mattered. It found no fault in the count W itself: the first, a middle and
the last repetition lost before, inside and after the occasion's tones, by a
flush and by an abandon, an occasion of one repetition, several losses, an
idle flush, a first tone of 0, a last tone of 3,275, an SRS entry over the
occasion, commits in mid-occasion, a core reset, a lane that goes down while
the set stays non-empty, and the accumulation SRAM's read and write slots
all came out as the table gives. The findings are about edges and wording
that the plan left open.

.. list-table::
   :header-rows: 1
   :widths: 3 7 30 30 12

   * - \#
     - severity
     - failing case
     - fix
     - test or run
   * - m
     - medium
     - The edge that loads PRACH_LAST was given as two and as three cycles
       after the end. With E the edge that ends the occasion's last symbol,
       an occasion whose last tone is 3,275 counts its last REACHED step at
       E + 1, so a load at E + 1 reads LOST on every such occasion. After an
       abandon whose lanes join again at once, the next occasion can start
       at E + 2 and replace the number, so a load at E + 3 reads the new
       occasion.
     - PRACH_LAST loads at E + 7, or at the edge that starts the next
       occasion if that comes first, from the values before that edge,
       which are still the ended occasion's (Tourmaline-BFE specification,
       Lost repetitions).
     - ``prach_loss``
   * - n
     - medium
     - W cleared one or two edges after the occasion's start, with the
       map's existing latch strobes, loses the advance of tone 0 when the
       occasion's first tone is 0. W then stays 0, and every later
       repetition takes zero for every tone, with no error.
     - W and R clear at the edge that starts the occasion's first symbol,
       which also releases tone 0, and tone 0's advance lands one edge
       later.
     - ``prach_loss`` with an occasion from tone 0
   * - o
     - medium
     - The routed database has fill on every free site, so new cells cannot
       be legalized with every other cell locked, and fill removed and
       placed again counts as moved and removed cells in [frozen].
     - The ECO removes the fillers, legalizes the new cells with every other
       cell locked, and fills again. The fillers are named under [frozen]
       except, with their reason, and kept out of the cells_removed goal.
     - Not run: release 1.2 was laid out by a new run of the flow, which
       places every cell, so the ECO and its configuration with [frozen]
       (kept with the ECO's scripts) did not run.
   * - p
     - low
     - New and removed flip-flops change their clock leaf nets, and a leaf
       routed again whole moves the latency of every sink on it, against
       8.7 ps of skew margin at SS.
     - The ECO measures the core_clk skew across the hierarchy on its
       database, against release 1.1's 91.3 ps at SS.
     - Not run: release 1.2 is laid out by a new run rather than the ECO,
       and its top was not finished in clean run C10, so measure-top has
       not measured it (Release 1.2 clean run C10, Not done).
   * - q
     - low
     - A testbench cannot see the loss point or the end edge at the ports.
     - The specification states how a testbench judges a loss: one loss
       point for each lost repetition explains every total, and REACHED
       agrees. It also states that a lane that goes down while the set
       stays non-empty loses no repetition.
     - ``prach_loss``
   * - r
     - low
     - W was described as the tones whose words the occasion has written,
       but the last repetition advances it too and writes nothing.
     - W is described as the tones that a repetition has reached since the
       occasion started.
     - None needed.
