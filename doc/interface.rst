Tourmaline-BFE interface
========================

Top-level ports
---------------

=====================  =====  =========  =======  ===========================================
port                   width  direction  edge     clock and use
=====================  =====  =========  =======  ===========================================
``core_clk``           1      in         north    1.125 GHz core clock
``scan_clk``           1      in         west     100 MHz scan clock
``core_rst_n``         1      in         west     core reset, asynchronous, active low
``axi_rst_n``          1      in         west     AXI reset, asynchronous, active low
``test_mode``          1      in         west     high in scan shift, low in function
``scan_en``            1      in         west     scan shift enable
``scan_in``            36     in         west     chains 4L..4L+3 in lane L, 32..35 in the top
``scan_out``           36     out        west     as ``scan_in``
``symbol_strobe``      1      in         west     ``core_clk``, arms the release unit
``axi_phase``          1      out        west     ``core_clk``, high in the cycle ending on an
                                                  ``axi_clk`` rising edge
``s_axil_*``                  in/out     west     AXI4-Lite slave on ``axi_clk``
``rx_clkN``            1      in         south    lane N clock, 195.3125 MHz
``rx_rst_nN``          1      in         south    lane N reset, asynchronous, active low
``rx_dataN``           66     in         south    lane N word on ``rx_clkN``
``beam_tdata``         64     out        north    I in 31:0, Q in 63:32, ``core_clk``
``beam_tuser``         24     out        north    tone, beam, occasion and kind
``beam_tvalid``        1      out        north    one beam word
``beam_tlast``         1      out        north    beam 7 of the last tone of a map entry
=====================  =====  =========  =======  ===========================================

The AXI4-Lite slave has 14-bit byte addresses, 32-bit data and byte strobes, and
no protection signals. It accepts one write and one read at a time, and the
write address and data may arrive in either order. No READY or VALID output
is high from the first ``axi_clk`` edge at or after F + 2, F being the first
``core_clk`` edge that samples ``axi_rst_n`` low, until the AXI reset ends. No
READY output is high at an ``axi_clk`` edge at which the core registers are in
reset. A transfer that the slave accepts before a core reset lands in the core
registers before they are reset, so a write takes effect and is then cleared,
and a read returns the value from before the reset. Every transfer that has
been accepted receives its response unless the AXI reset is asserted first.

The edges of a core reset follow from F and L, the first and the last
``core_clk`` edges that sample ``core_rst_n`` low.

===================================  ==========================================
edge                                 event
===================================  ==========================================
A, the first ``axi_clk`` edge at or  The slave takes the synchronized reset.
after F + 2                          Every READY output is low after A.
A + 2 to B + 1                       The core registers are reset.
B, the first ``axi_clk`` edge at or  The slave sees the reset end. READY can
after L + 3                          rise after B.
B + 2                                The first edge at which ``symbol_strobe``
                                     is taken.
===================================  ==========================================

No transfer is therefore accepted at the ``axi_clk`` edges after A up to and
including B. A write accepted at A reaches the core registers at A + 1, and
the first transfer after the reset can be accepted at B + 2.

``axi_phase`` follows ``axi_clk`` through a core reset. While the AXI reset is
asserted ``axi_clk`` runs at the core rate and ``axi_phase`` is high in every
cycle.

The fabric launches and samples AXI signals on the ``core_clk`` edges that end
a cycle in which ``axi_phase`` is high.

Registers
---------

Unused bits read as zero. Access to an address not listed returns SLVERR with
read data zero.

=========  ==============  ======  ===============================================
address    name            access  fields
=========  ==============  ======  ===============================================
0x0000     ID              RO      32'h4246_4531
0x0004     CONTROL         RW      bit 0 COMMIT: write 1 to request a commit;
                                   reads 1 while the commit is pending
0x0008     LANE_ENABLE     RW      bits 7:0, one per lane, reset 8'hFF
0x000C     STATUS          RO      7:0 lane up, 15:8 release set, 16 PRACH
                                   occasion running, 17 commit pending,
                                   18 symbol in progress, 19 flush in progress
0x0010     LANE_ERRORS     W1C     7:0 overflow, 15:8 underflow, 23:16 loss of
                                   lock, one bit per lane, sticky. A
                                   loss-of-lock bit is set whenever a locked
                                   lane loses lock, by its rx reset too, in
                                   or between symbols.
0x0014     BLOCK_ERRORS    W1C     0 STROBE_ERROR, 1 COMMIT_ERROR,
                                   2 FLUSH_SEEN, 3 SHADOW_WRITE_ERROR,
                                   4 PRACH_LOST, sticky
0x0018     PRACH_STATUS    RO      7:0 running or last occasion number,
                                   11:8 symbols that the occasion has
                                   started (the repetition count once it has
                                   ended), 12 running
0x001C     PRACH_LAST      RO      last completed occasion: 7:0 occasion
                                   number, 11:8 REACHED (repetitions that
                                   reached every tone), 12 LOST
0x0100+8e  MAP_ENTRY_e_0   RW      shadow entry e (0..7): 11:0 FIRST_TONE,
                                   23:12 TONE_COUNT, 24 KIND (1 PRACH),
                                   31 VALID
0x0104+8e  MAP_ENTRY_e_1   RW      shadow entry e: 3:0 WEIGHT_SET, 11:4
                                   OCCASION, 15:12 REPETITIONS
0x2000+    WEIGHTS         WO      lane L at 0x2000 + 0x400 L; word a = set x 8
                                   + cycle at + 8a, bits 31:0 at + 0 and
                                   63:32 at + 4
=========  ==============  ======  ===============================================

Address bits 1:0 are ignored. Every register resets to zero except ID and
LANE_ENABLE. Registers are reset by the domain that holds them. CONTROL's
pending flag, LANE_ENABLE, STATUS, both error registers, PRACH_STATUS and
PRACH_LAST are in the ``core_clk`` domain and reset by the core reset. The
shadow map is in the ``axi_clk`` domain and reset by the AXI reset, which
clears the shadow map to zero. The weight SRAMs have no reset, so the weights
survive every reset, while the active map is empty after a core reset and
must be committed again.

Write strobes act by byte. LANE_ENABLE, BLOCK_ERRORS and ``CONTROL.COMMIT``
take a write only when the strobe of byte 0 is set, and LANE_ERRORS clears
the bits of each byte whose strobe is set. A shadow word stores each byte
whose strobe is set, so VALID and KIND (both in byte 3) change together. A
weight write stores each byte whose strobe is set. Each byte is one 8-bit two's
complement weight, and a byte of 8'h80 is stored as 8'h81 (-127). A read of
the weight window returns SLVERR with read data zero.

PRACH_STATUS follows the running occasion, and when the next occasion starts
in the symbol after one ends it shows the new number about 2 us later.
PRACH_LAST is loaded at the second core edge after the edge that ends an
occasion's last symbol and holds until the next occasion ends, so software can
read it at any time before then. REACHED counts the repetitions whose symbol released the
occasion's last tone. LOST is set when REACHED is below the occasion's
repetition count, and the same load then sets PRACH_LOST. Some tones of such
an occasion carry fewer repetitions in their totals, or send none
(Tourmaline-BFE specification, Lost repetitions). Both fields read zero after a
core reset until an occasion ends. Release 1.1 returns SLVERR at 0x001C and
reads BLOCK_ERRORS bit 4 as zero.

A commit applies at the first symbol start that comes at least one core cycle
after the write handshake. A symbol starts at least two core cycles after its
strobe, so a commit whose handshake completes no later than the core edge at
which the strobe is sampled applies to that strobe's symbol.

Concurrent requests
-------------------

The table gives the outcome wherever two requests can meet on one register,
memory word or unit. Where it says that the order is free, software and the
fabric must not rely on either result. The last column names the testbench
run (tb/, selected by ``+test=``) that checks the outcome, or says that no run
checks it.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - requests
     - outcome
     - checked by
   * - A read and a write of one register or shadow word, accepted at the
       same ``axi_clk`` edge
     - The read is ordered first and returns the value from before the write.
     - ``axi`` (LANE_ENABLE, MAP_ENTRY_6_1)
   * - A read accepted at the ``axi_clk`` edge after a write's handshake,
       before the write's response is accepted
     - A register read returns the new value. After a shadow write ARREADY is
       low at that edge, so the read is accepted one edge later and returns
       the new value. COMMIT_ERROR of a rejected commit is set one core cycle
       too late for that edge and shows from the next one.
     - ``reset_cycles`` for a register read (LANE_ENABLE). The shadow write
       and COMMIT_ERROR are not checked. ``axi`` checks reads accepted at or
       before the write's handshake and after its response.
   * - A read accepted after a write's response
     - The register holds the new value, including COMMIT_ERROR and
       SHADOW_WRITE_ERROR of that write. STATUS and PRACH_STATUS follow the
       block's state a few core cycles behind it, so right after a write to
       LANE_ENABLE or CONTROL the order is free.
     - ``axi``, ``map`` (register values). The lag of STATUS is not checked.
   * - A second write presented while the first write's response waits
     - AWREADY and WREADY stay low until the first response has been
       accepted. Responses come in the order of the writes.
     - ``axi`` (second write while the first response waits)
   * - A second read presented while the first read's data waits
     - ARREADY stays low until the first read's data has been accepted.
     - Not checked. The bench issues one read at a time.
   * - Write address and write data in different cycles
     - Either order is accepted, and the half that arrives first is held.
     - Not checked. The bench presents both in the same cycle.
   * - A shadow write while a commit is pending
     - The write is dropped with SLVERR and sets SHADOW_WRITE_ERROR. The
       commit applies the shadow as it was.
     - ``axi``, ``map``
   * - A write to ID, STATUS, PRACH_STATUS or PRACH_LAST
     - OKAY, and the register is unchanged.
     - ``axi`` checks the value, not the response. ``prach_loss`` checks both
       for PRACH_LAST.
   * - An access to an address that is not listed, or a read of the weight
       window
     - SLVERR, with read data zero, and a write has no effect.
     - ``axi``
   * - A weight write with some strobes clear
     - Only the bytes whose strobes are set change. The other bytes of the
       64-bit word keep their weights.
     - ``axi`` (weights with partial strobes), ``corners`` (the -128 code)
   * - A register write with some strobes clear
     - As stated above for each register.
     - LANE_ERRORS in every run that clears lane errors (bytes 1 to 3, then
       byte 0). The other registers are not checked.
   * - A W1C write and a new error of the same bit in one core cycle
     - The bit stays set.
     - Not checked.
   * - A commit request while a commit is pending
     - No effect and no error. The pending commit applies once.
     - ``map``, ``axi``
   * - A commit of a shadow that fails the checks
     - COMMIT_ERROR is set, no commit is pending and the active map is
       unchanged.
     - ``corners`` (one case per check), ``map`` (last tone beyond 3,275 in
       every entry)
   * - A commit and a strobe
     - The commit applies to the strobe's symbol when its handshake completes
       no later than the edge at which the strobe is sampled. A later commit
       applies to that symbol if the symbol starts at least one core cycle
       after the handshake, otherwise to the next one.
     - ``map`` and ``axi`` (handshake at the strobe's edge), ``lanes``
       (commit pending through a flush). A handshake after the strobe is not
       checked.
   * - Shadow writes across a symbol start, without a commit
     - The active map is unchanged. An entry written half before and half
       after the start is used only once it is committed.
     - ``map``
   * - Two valid entries that cover one tone
     - The running PRACH occasion takes the tone, otherwise the
       lowest-numbered SRS entry that covers it. The other entries leave it
       out.
       An entry ends with ``beam_tlast`` on the last tone that it keeps.
     - ``corners`` (an SRS entry over another and over the PRACH occasion),
       ``map`` (entries that lose their last tone to a lower entry or to the
       occasion, an entry that keeps only tone 0, chains of two to eight
       higher entries over an entry's top with and without a gap, nested
       entries)
   * - A PRACH entry committed while an occasion runs
     - The running occasion goes on to its last repetition. An entry with its
       number is that occasion. An entry with a new number starts at the
       first symbol start after the running one has ended.
     - ``corners``, ``map``
   * - The AXI reset while a commit is pending
     - The shadow clears, and the commit waits while the AXI reset is asserted.
       It then applies the empty map at the next symbol start.
     - Not checked.
   * - The core reset while a commit is pending
     - The commit is dropped, the active map is empty and the shadow is kept.
       Commit again after the reset.
     - ``resets`` commits after the core reset. A commit pending at the reset
       is not checked.
   * - A weight write to the word that a MAC read takes in the same core cycle
     - The read returns the old word in the project's model of the macro.
       The kit's view of ``fakeregfile_128x64`` states no rule, so the outcome
       in silicon is not known. Software writes only weight sets that no
       active map entry or running PRACH occasion uses.
     - Not checked.
   * - Weight writes to a set that an active entry uses
     - The tones read meanwhile take a mix of old and new words, or of the old
       and new halves of one word. The order is free.
     - Not checked.
   * - A weight write and a core reset
     - The write completes, and the weights survive the reset.
     - ``resets`` (weights written before the resets are used after them)
   * - A strobe while a symbol is released, or while a lane of the set holds
       more than 10 words (12 while a released tone is in flight)
     - STROBE_ERROR is set, and the strobe still arms the release unit.
     - ``strobe`` (early and late strobe)
   * - A strobe during a flush
     - The strobe is inside its window and arms the release unit.
     - ``flush`` (the strobes of the symbols that follow a flushed one)
   * - A strobe in the cycle in which an overflow report starts a flush
     - The window is judged on the state before the flush. The unit is armed,
       and the arm is kept through the flush.
     - Not checked.
   * - Two strobes before a symbol starts
     - The unit is armed once. A strobe sampled at the core edge before the
       symbol's start edge arms the unit again for the following symbol. A
       strobe sampled at the start edge itself sets STROBE_ERROR and arms the
       unit for the following symbol.
     - Not checked.
   * - An overflow during a symbol
     - A flush starts. Every lane drops the symbol, the arm is kept, and
       FLUSH_SEEN and the lane's overflow bit are set.
     - ``flush``, ``lanes``
   * - Overflow reports during a flush
     - A lane's reports up to two core cycles after the release unit first sees
       it flushing are ignored. Every later report starts a new flush.
     - ``flush``
   * - An overflow of an enabled lane outside the release set, or of a
       disabled lane
     - The enabled lane starts a flush, unless its own flush after being
       enabled again is in progress. The disabled lane only sets its overflow
       bit.
     - Not checked.
   * - A LANE_ENABLE bit cleared or set during a symbol
     - A cleared lane is left out of every release from the third core edge
       after the write's handshake, and the symbol goes on without it. A set
       lane that held words while disabled first flushes them up to its next
       SOS, and then joins at the next join point (Tourmaline-BFE
       specification, Release unit).
     - ``lanes`` (set between symbols), otherwise not checked in
       mid-symbol.
   * - A lane that goes down during a symbol (its rx reset, loss of lock)
     - The lane leaves the release set at once and rejoins at a join point
       once it is up. If the set becomes empty, the symbol is abandoned and
       still uses up its PRACH repetition. A tone released before the last
       lanes went down, but read whole by none of them, is not sent, and the
       repetition is lost at it.
     - ``lanes``, ``resets`` (every rx reset aimed at a release).
       ``prach_loss`` abandons symbols of a PRACH occasion (rows below) and
       aims every rx reset at an occasion's last tone.
   * - A read command that finds a lane's buffer empty
     - The read pointer does not move, the lane's underflow bit is set, and
       the tone's second word is skipped too. The release unit never sends
       such a command in operation.
     - Not provoked. ``skew`` checks that no underflow occurs.
   * - The core reset during an AXI transfer
     - A transfer accepted at or before edge A (Top-level ports) lands before
       the core registers are reset. One that is still waiting after A is
       accepted at B + 2 or later. Every accepted transfer gets an OKAY
       response. A written core register then holds the reset value if the
       write was accepted at or before A, and the new value if after B. A read
       returns the value from before the reset if it was accepted at or before
       A, and the reset value if after B.
     - ``reset_cycles`` (the reset in each of 16 cycles of a read and a
       write, and a write, a read, and a write followed one ``axi_clk`` cycle
       later by a read, each presented at 12 offsets around the start of the
       reset, which then starts on both ``axi_clk`` phases)
   * - The AXI reset during an AXI transfer
     - The transfer completes or is dropped without a response. A written
       register holds its old or new value.
     - ``reset_cycles``
   * - A read held with ARVALID high through a core reset
     - The read is accepted once ARREADY rises after the reset and returns
       the reset values.
     - ``reset_cycles`` (STATUS, resets of 8 to 11 cycles, and in release
       1.2's bench a STATUS read presented once ARREADY has risen)
   * - An rx reset or a core reset in each cycle of the lane handshake
     - The lane goes down and comes up again with both pointers at zero.
     - ``reset_cycles``
   * - The core reset in mid-traffic
     - ``beam_tvalid`` falls, possibly within a tone, which then has no
       ``beam_tlast``. The symbol is lost, every lane goes down and comes up
       again, the weights and the shadow map are kept, and the active map is
       empty.
     - ``resets``. That the shadow map is kept is not checked.
   * - The AXI reset in mid-traffic
     - The beam stream goes on. The shadow map clears.
     - ``resets``
   * - An rx reset of one lane in mid-symbol
     - The lane leaves the release set and the others go on. Its loss-of-lock
       bit is set.
     - ``resets``, ``lanes``
   * - The first repetition of a PRACH occasion lost by a flush or an abandon
       before the occasion's first tone, after an earlier occasion left its
       words on the same tones
     - Every tone's total holds repetitions 2 to N only. PRACH_LAST gives
       REACHED = N - 1 and LOST, and PRACH_LOST is set.
     - ``prach_loss`` (by a flush and by an abandon)
   * - The first repetition lost inside the occasion's tones, before tone c
     - Tones below c hold repetitions 1 to N, tones from c on hold 2 to N.
       REACHED = N - 1, LOST and PRACH_LOST.
     - ``prach_loss`` (by a flush and by an abandon)
   * - The first repetition lost after the occasion's last tone
     - Every total is whole. REACHED = N, LOST clear.
     - ``prach_loss``
   * - A middle repetition r lost before or inside the occasion's tones
     - The tones that r missed hold every repetition but r, the others every
       repetition. REACHED = N - 1, LOST and PRACH_LOST.
     - ``prach_loss``
   * - The last repetition lost before or inside the occasion's tones
     - Tones below the loss send their totals of every repetition. The tones
       that the last repetition missed send nothing for the occasion.
       REACHED = N - 1, LOST and PRACH_LOST.
     - ``prach_loss``
   * - The only repetition of an occasion of one repetition lost
     - Tones below the loss send their sums, the others nothing. REACHED = 0,
       LOST and PRACH_LOST.
     - ``prach_loss``
   * - A flush while the release unit is idle and armed, with a PRACH
       occasion running
     - No symbol is lost. The occasion's remaining repetitions move one
       symbol later, so its total takes in the symbol after its last
       scheduled one. REACHED = N, LOST clear, FLUSH_SEEN set.
     - ``prach_loss``
   * - A PRACH_LAST read in the cycles in which an occasion ends
     - The read returns the previous occasion's fields or the new ones. The
       order is free until two core cycles after the end of the symbol.
     - Not checked.
