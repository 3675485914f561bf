Tourmaline-BFE specification
============================

Tourmaline-BFE turns eight 64b/66b lanes of frequency-domain antenna samples
into beam-domain PRACH and SRS tones for one 100 MHz carrier of a 32T32R radio
unit. Each lane carries four antennas. The block multiplies every tagged tone by
a per-lane weight set, sums the eight lanes into eight beams, accumulates PRACH
occasions across their repetitions and streams the beams north as AXI4-Stream.
It is built as one hardened lane partition (``bfe_lane``, instances
``u_lane0`` to ``u_lane7``, lane 0 at the west) under the top level
``tourmaline_bfe``, which holds the shared logic and all sixteen SRAMs.

This document is the reference for verification. Register and port details are
in the interface description (Tourmaline-BFE interface, all sections).

Lane framing
------------

Each lane delivers one 66-bit word on every rising edge of its ``rx_clk``
(195.3125 MHz, 5.12 ns). Bit 0 of ``rx_dataN`` is the first bit on the line.
The SerDes does not align words to blocks, so a 66-bit block can start at any
of the 66 bit positions of a word. Taking bit j of word n as line bit 66n + j,
a block at offset k is line bits 66n + k to 66n + k + 65.

Within a block, bits 1:0 are the sync header and bits 65:2 are the payload
P[63:0], P[0] first on the line.

==============  ============  ==============================================
header (1:0)    block         payload
==============  ============  ==============================================
``2'b10``       data          scrambled: two antennas of one tone
``2'b01``       control       scrambled idle block (P[7:0] = 8'h1E after
                              descrambling, rest zero), or the alignment
                              marker, which is not scrambled
``2'b00/11``    invalid       counts against block lock and is not
                              written. Its payload enters the descrambler
                              history.
==============  ============  ==============================================

The alignment marker is a control block whose raw payload equals
``64'hFFDE973E_002168C1``. It is sent unscrambled, as in multi-lane Ethernet,
and it is detected ahead of the descrambler and kept out of the descrambler's
history. Any other control block is an idle block and is discarded after it
has passed through the descrambler.

Data and idle payloads are scrambled with the self-synchronous polynomial
x^58 + x^39 + 1 in line order: the line bit is s_i = p_i xor s_(i-39) xor
s_(i-58), where s is the sequence of scrambled payload bits of every block
except the alignment marker, invalid blocks included. The descrambler recovers
p_i = s_i xor s_(i-39) xor s_(i-58). Sync headers and marker payloads never
enter the history.

A descrambled data payload holds two antennas, each 16-bit two's complement I
and Q:

============  ================
P bits        field
============  ================
15:0          antenna a, I
31:16         antenna a, Q
47:32         antenna b, I
63:48         antenna b, Q
============  ================

A tone is two data words: the first holds antennas 0 (a) and 1 (b), the second
antennas 2 and 3. A symbol is one alignment marker followed by exactly 6,552
data blocks (3,276 tones). Idle blocks may stand anywhere after the marker,
inside the symbol or between symbols. At full rate the data blocks of a symbol
are back to back, one tone every 10.24 ns or 11.52 core cycles, and a symbol
period of 35.7 us gives one tone every 12.3 core cycles on average.

Block lock
----------

The front end keeps a 66-position realigner: it concatenates the previous and
the current word and selects the block at the current offset. Lock follows the
sync-header state machine of IEEE 802.3 clause 49 in a reduced form:

* Out of lock, every invalid header slips the offset by one bit and restarts
  the count. After 64 consecutive valid headers the lane is locked.
* In lock, each of the consecutive, non-overlapping windows of 64 headers
  that holds 16 or more invalid ones loses lock, and the search restarts at
  the next offset.

A lane locks from any of the 66 offsets.

Elastic buffer and lane state
-----------------------------

From an alignment marker on, the front end writes every data block into the
elastic buffer: 16 entries of 64 data bits and a start-of-symbol flag (SOS),
which is set on the first data block after a marker. The buffer is built from
flip-flops and is also the deskew store. Its 5-bit write and read pointers
cross in Gray code through two-stage synchronizers. The read side, in the
``core_clk`` domain, reads one entry a cycle on command.

A write into a full buffer is dropped and sets the overflow status. The write
side then discards every data block up to the next marker, and writes from
that marker on when there is room. A read command that finds the buffer empty
does not move the read pointer and pulses the underflow status.

The two sides of a lane follow a four-phase handshake, so that a pointer is
only reset while the other side is known not to use it:

==========  ====================================================================
side        behaviour
==========  ====================================================================
rx, DOWN    entered on ``rx_rst_n``, loss of lock, the core reset, or the core
            side leaving UP; writes stop and ``rx_ready`` is low. It stays
            DOWN for the whole core reset. When it sees ``core_ready`` low, it
            is locked and out of reset, it resets the write pointer and enters
            WAIT.
rx, WAIT    ``rx_ready`` high. When it sees ``core_ready`` high it enters
            ACTIVE.
rx, ACTIVE  writes from the next marker on.
core, DOWN  entered on the core reset or ``rx_ready`` low; ``core_ready`` low,
            no reads. When it sees ``rx_ready`` low it resets the read pointer
            and enters WAIT.
core, WAIT  ``core_ready`` low, no reads. When it sees ``rx_ready`` high it
            enters UP.
core, UP    ``core_ready`` high; the lane reports ``status_up``.
==========  ====================================================================

``rx_ready`` crosses into ``core_clk`` and ``core_ready`` into ``rx_clk``
through two-stage synchronizers. Pointer flip-flops have no reset and are
cleared only on entry to WAIT, so no pointer ever jumps while the other side
reads it, and a reset of any length on either side takes the lane down and up
again cleanly.

Release unit
------------

Reading is lockstep across lanes. The release unit in the top keeps the
release set: the lanes that are enabled in ``LANE_ENABLE``, up, and were added
at a join point. A lane that goes down or is disabled leaves the set at once.
Lanes that are enabled and up join only at these points:

* when the last tone of a symbol is released,
* when a flush starts and when it ends,
* while the unit is idle and no lane of the set holds a word,
* while the unit is idle and before a start, for a lane that shows SOS at its
  head.

A lane that loses lock rejoins at the next join point once it is up again.
This keeps a lane that returns in mid-symbol out until its writing has
restarted at a marker, so the others are not stalled.

A disabled lane that is up keeps writing, and nothing reads the words it
holds. A lane is marked as returning while it is up and disabled, if it holds
a word or the unit is not idle. When a returning lane is enabled again, the
unit sends it a flush command of its own, which discards its words up to the
next SOS (see Flush), and ignores its overflow reports until two cycles after
it first sees that lane flushing. The lane joins no set until its flushing
status has cleared. A unit flush also clears the mark, and so does the lane
going down. While the unit is idle, a start waits for the own flush of every
enabled returning lane, so that the lane can join with the symbol's SOS.
Every tone therefore carries the products of one symbol on every lane.

``symbol_strobe`` arms the unit. When the unit is idle and armed, and every
lane of a non-empty set shows SOS at the head with at least two words, it
starts the symbol, clears the arm and releases tone 0. It then releases tone k
whenever every lane of the set holds a whole tone beyond the tones in flight,
at most one tone in 8 cycles, tagged or not. After tone 3,275 it is idle
again. If the set becomes empty during a symbol, the symbol is abandoned.
A released tone that no lane of the set reads whole, because every lane of
the set went down before reading both of its words, is not sent and does not
count as reached. The symbol is abandoned at that tone, and a PRACH repetition is
lost there.

A release broadcasts a read command to every lane of the set. Untagged tones
are read and dropped. Every lane reads the tone in the same cycle, so lane
skew and clock phase change only the buffer fill, never the latency.

Strobe window
~~~~~~~~~~~~~

A strobe is inside its window when the unit is not releasing a symbol and no
lane of the set holds more than 10 words (12 while a released tone is still
in flight). A strobe outside the window sets ``STROBE_ERROR`` and still arms
the unit. The count is the read side's, which trails the pins by about four
word times (port register, realigner, descrambler and pointer crossing), so
the window closes about 75 ns after the earliest lane's first data word
reaches its pins. After a strobe at that point the earliest lane peaks at 15
of its 16 entries, because its first read needs about four more word times to
free a slot on the write side.

Flush
~~~~~

When an enabled lane reports an overflow, the unit clears the current symbol
and the arm is kept, sets ``FLUSH_SEEN``, joins every enabled lane that is up,
and sends a flush command to every lane of the set. Each lane then discards
every word that it holds when the command arrives, and every following word up
to the next SOS. The symbol in which the overflow happened is therefore
dropped by every lane, even where its SOS was already in the buffer behind
older words. The flush ends when no lane of the set is flushing. A strobe
during a flush arms the unit and is inside its window. Lanes that run before
the first strobe therefore overflow once, flush to the next marker, and start
with the next strobe.

An overflow report crosses a synchronizer that the flushing status does not,
so a lane that overflowed before the command reached it can report it after
the flush has started. Such a report is stale: the lane already discards to
the SOS that the flush aims at, and a second flush would make the lanes that
have reached that SOS discard it. With F the edge at which the unit registers
the flush command, the command reaches the lanes at F + 2 and their flushing
status reaches the unit at F + 4. The unit ignores the overflow reports of
each lane of the flush until two cycles after it first sees that lane
flushing, which covers every report up to the column register's edge F + 6.
Every later report of the lane, during the flush or after it, starts a new
flush. A lane that goes down is no longer waited for, since it writes again
only from a marker.

The new flush is needed by a lane that wrote the next SOS just before the
command and then overflowed in the new symbol, because its write side had not
yet seen the first discards. That lane would otherwise end its flush on a
symbol that it no longer holds in full. A lane that overflows after the
command in the symbol being flushed starts a new flush as well. The lanes that
are still discarding then end on the same SOS as before. A lane that had
already reached its SOS ends one symbol later, and the lanes that end earlier
fill while it discards, overflow, and are flushed to the same SOS.

Latency
~~~~~~~

Cycle 0 is the ``core_clk`` edge at which a tone's second word enters the
buffer read register. When ``symbol_strobe`` is sampled high at edge P and
every lane of the set already shows the symbol's first tone, cycle 0 of that
tone is edge P + 6. The last beam of a tone is in the north port register at
cycle 23. This count does not depend on reset history, skew or phase.

MAC array
---------

Each lane has ``MAC_UNITS`` = 4 units. A unit is a complex multiplier (16-bit
sample by 8-bit weight, two pipeline stages) and a one-cycle complex
accumulator of 26 bits for I and for Q. Weights are symmetric 8-bit values
from -127 to 127.

A tone takes 8 MAC cycles c = 0 to 7. In cycle c every unit takes antenna
c mod 4, and unit u works on beam u for c < 4 and beam u + 4 for c >= 4. The
weight word for cycle c holds the four complex weights of that cycle:

==============  ==========================
bits            field
==============  ==========================
16u+7:16u       unit u, weight I
16u+15:16u+8    unit u, weight Q
==============  ==========================

A weight set is eight such words, at address set x 8 + c of the lane's weight
SRAM. With three units (not built) a tone takes 11 cycles with a split binding
fed through a two-word staging register, which still keeps ahead of the peak
of one tone in 11.52 cycles.

The product of sample (sI, sQ) and weight (wI, wQ) is (sI wI - sQ wQ,
sI wQ + sQ wI). Four products peak at 4 x 2 x 32768 x 127 = 33,292,288 in
magnitude, which 26 bits hold.

Lane pipeline
~~~~~~~~~~~~~

Timing at the lane ports, with T the edge at which the lane samples
``cmd_read`` high:

======================  ===================================
edge                    event
======================  ===================================
T + 1                   word 0 into the buffer read register
T + 2                   word 1 into the buffer read register (cycle 0)
T + 3 + c               ``weight_data`` for MAC cycle c sampled (c = 0..7)
T + 10 + b              ``psum_data`` holds beam b, ``psum_valid`` high
======================  ===================================

``psum_data`` is {Q[25:0], I[25:0]}. It is zero and ``psum_valid`` is low in
every other cycle, and for untagged tones. Each unit's clock gate is enabled
while a tagged tone is anywhere in its pipeline, from the operand register
(T + 3) to the last accumulate (T + 13).

Three-unit schedule
~~~~~~~~~~~~~~~~~~~

The design is built with four units. This schedule is specified for
``MAC_UNITS`` = 3 and is not built. The binding follows the method of
Algorithm Search, "High-level synthesis" (binding chapter).

With three units a tone takes 11 MAC cycles, c = 0 to 10. Weight word c
arrives in cycle c (c = 0 to 7), as with four units, and lane k of a word is
bits 16k+15:16k, the field of unit k in the four-unit layout. Every set still
uses exactly eight four-weight words. Lanes that no unit takes in their own
cycle are held in a two-word staging register with slots A0 to A3 and B0 to
B3.

==========  =====================  =====================  =====================  ======================
cycle c     unit 0                 unit 1                 unit 2                 into the staging
                                                                                 register
==========  =====================  =====================  =====================  ======================
0 to 3      beam 0, antenna c,     beam 1, antenna c,     beam 2, antenna c,     word c lane 3
            word c lane 0          word c lane 1          word c lane 2          (beam 3) to A[c]
4 to 7      beam 3, antenna        beam 4, antenna        beam 5, antenna        word c lane 2
            c - 4, from A[c - 4]   c - 4, word c lane 0   c - 4, word c lane 1   (beam 6) to A[c - 4],
                                                                                 lane 3 (beam 7) to
                                                                                 B[c - 4]
8           beam 6, antenna 0,     beam 7, antenna 0,     beam 6, antenna 3,     nothing
            from A0                from B0                from A3
9           beam 6, antenna 1,     beam 7, antenna 1,     beam 7, antenna 3,     nothing
            from A1                from B1                from B3
10          beam 6, antenna 2,     beam 7, antenna 2,     idle                   nothing
            from A2                from B2
==========  =====================  =====================  =====================  ======================

Units 0, 1 and 2 do 11, 11 and 10 products, 32 in all. In cycles 4 to 7 unit
0 reads slot A[c - 4] in the cycle in which lane 2 overwrites it, so it must
take the weight held since cycle c - 4. The next tone writes A0 no earlier
than its own cycle 0, after this tone's last read of A0 in cycle 8.

Beams 6 and 7 are each split between two units. Beam 6 takes antennas 0 to 2
on unit 0 and beam 7 on unit 1, and both take antenna 3 on unit 2. Their two
partial sums are added in the lane output register, and because the two
beams leave in different cycles one adder serves both. In cycles 8 and 9 the
units take different antennas, so each unit needs its own antenna select.

Beam b is in ``psum_data`` at T + 11 + b, one cycle later than with four
units, so the last beam reaches the north port register at cycle 24, within
the limit of 26. A unit's clock gate stays enabled to the last accumulate at
T + 16. The release unit releases at most one tone in 11 cycles,
which keeps ahead of the lanes' peak of one tone in 11.52 cycles.

Top datapath
------------

The top adds the eight lanes in a registered three-level tree to 29 bits I and
Q. The PRACH combiner adds each beam sum of a PRACH tone into its word of that
beam's accumulation SRAM (address = tone - first tone), saturating I and Q to
32 bits at every read-add-write. The first repetition that reaches a tone
writes the sum, the last repetition sends the saturated total to the
formatter, and an occasion of one repetition sends the sum at once. SRS tones
pass the combiner with the same latency and no SRAM access, sign-extended to
32 bits.

Occasion map
------------

The map holds eight entries. Software writes the shadow copy and commits it
with ``CONTROL.COMMIT``. The commit takes effect at the next symbol start. A
commit is checked when it is requested. It is rejected, with ``COMMIT_ERROR``
set, no commit pending and the active map unchanged, if the shadow holds more
than one valid PRACH entry, or a valid entry with a tone count of zero, a last
tone beyond 3,275, a PRACH tone count above 256 or a repetition count outside
1 to 12 (checked on every valid entry). An AXI reset while a commit is pending
clears the shadow, and the pending commit then applies the empty map. The
active map is empty after a core reset. Writes to the shadow while a commit is
pending are dropped with SLVERR.

At each symbol start the map tags every tone. A tone belongs to the running
PRACH occasion if it lies in it, otherwise to the lowest-numbered valid SRS
entry that holds it, otherwise it is untagged.

A PRACH occasion starts at a symbol start when none is running and the active
map holds a valid PRACH entry whose occasion number differs from the last one
completed since reset. The entry is latched and runs for its repetition count,
one repetition a started symbol, whatever is committed meanwhile. A symbol
that is abandoned or cleared by a flush still uses up its repetition. An entry
with the number of the running or last occasion is that occasion, not a new
one.

Lost repetitions
~~~~~~~~~~~~~~~~

A repetition reaches a tone when its symbol releases that tone and a lane of
the release set reads it (Release unit). Tones are
released in order, so a symbol that is abandoned, or cleared by a flush, before
tone c reaches the tones below c and none from c on. A loss after the
occasion's last tone costs nothing.

The accumulation SRAMs have no reset and keep the words of earlier occasions,
so the map keeps a count W of the occasion's tones, from its first, that a
repetition has reached since the occasion started. W is cleared at the edge
that starts the occasion's first symbol, which also releases its tone 0, and
grows by one at the sixth edge after each release of the tone at offset W
that a lane reads. A PRACH
tone at offset k < W reads its word and adds to it. A tone at k >= W takes
zero in place of its word, as a first repetition does. Every repetition but
the last writes the words of the tones that it reaches, so the total of a
tone is the saturating sum of the repetitions that reached it and nothing
else:

* Every repetition but the last writes the tone's word if it reaches the
  tone. The last repetition sends the total if it reaches the tone, and the
  tone has no output for the occasion if it does not.
* A tone that the first repetition missed starts from the first repetition
  that reaches it.
* A repetition that misses a tone in the middle of the occasion leaves the
  tone's word as it was, and the next one adds to it.

With N repetitions and a loss before tone c of the occasion (c at or below the
first tone for a loss before the occasion's tones, c beyond its last tone for
a loss after them):

=================  ==========================  ===================================
repetition lost    tones below c               tones from c on
=================  ==========================  ===================================
first              repetitions 1 to N          repetitions 2 to N
middle, r          repetitions 1 to N          every repetition but r
last               repetitions 1 to N          no output for the occasion
only (N = 1)       repetition 1                no output for the occasion
=================  ==========================  ===================================

A loss after the last tone leaves every total whole. Several losses combine by
the same rule. A lane that goes down in mid-symbol while the release set stays
non-empty loses no repetition: the tones released without it reach the
combiner, their totals lack that lane's share, and only LANE_ERRORS reports
it.

R counts the occasion's repetitions that reached its last tone, and with it
every tone. R is cleared with W and grows at the sixth edge after each release
of the last tone that a lane reads. Let E be the edge at which the release
unit ends the occasion's last symbol (its last release, an abandon or a
flush). At E + 7, or at the edge that starts the next occasion if that comes
first, R, the occasion number and a LOST flag (R below the repetition count)
are loaded into PRACH_LAST, where they stay until the next occasion ends, and
a LOST occasion sets PRACH_LOST in BLOCK_ERRORS (Tourmaline-BFE interface,
Registers). The next occasion can start as early as E + 2, after an abandon
whose lanes join again at once, and the load takes the values from before
that edge.

A testbench cannot see c or E at the ports. It judges a lost repetition by its
outcome: the totals that the tones send must match the table above with one
loss point c for each lost repetition, and REACHED must agree with the losses.
PRACH_LAST is read once the occasion's last beam has left, or, when the last
repetition sends nothing, a few microseconds after the lost symbol.

A flush while the release unit is idle and armed, with an occasion running,
clears no started symbol. The lanes discard the strobed symbol and the arm
starts the next one, so the occasion's remaining repetitions each move one
symbol later and its total takes in the symbol after its last scheduled one.
No repetition is lost, so R equals the repetition count and only FLUSH_SEEN
reports the flush.

Release 1.1 lacks W: it decides once per occasion that only the occasion's
first symbol writes without reading. A tone that the first repetition missed
then reads a word written by an earlier occasion (every repetition of it but
its last) or the SRAM's power-up contents, and sends that word's sum in its
total, with no error reported. Release 1.1 has no PRACH_LAST or PRACH_LOST.

Beam stream
-----------

For each tagged tone that produces output (every SRS tone, PRACH tones in the
last repetition), the formatter sends eight words, beams 0 to 7, in
consecutive cycles. ``beam_tdata`` holds I in bits 31:0 and Q in 63:32.

==========  ==================================================
tuser bits  field
==========  ==================================================
11:0        tone index in the symbol
14:12       beam
22:15       occasion number
23          kind, 1 for PRACH
==========  ==================================================

``beam_tlast`` marks beam 7 of the last tone that each map entry, or the
running PRACH occasion, keeps in the symbol, so two SRS entries with one
occasion number each end with it. An occasion cut in a symbol before its last
tone (abandon, flush or core reset) has no ``beam_tlast`` in that symbol.

Clocks and resets
-----------------

=============  ===========  ==============================================
clock          frequency    source
=============  ===========  ==============================================
``core_clk``   1.125 GHz    north pin, mux with ``scan_clk`` at the root
``axi_clk``    562.5 MHz    clock gate on the core root passing every
                            second pulse
``rx_clkN``    195.3125     south pins, mux with ``scan_clk`` in the lane
``scan_clk``   100 MHz      west pin, every tree in scan shift
=============  ===========  ==============================================

``axi_phase`` is a registered ``core_clk`` output, high in the core cycle that
ends on an ``axi_clk`` rising edge.

=================  ==================  ====================================
reset              minimum length      scope
=================  ==================  ====================================
``core_rst_n``     8 core cycles       core logic of the top and the lanes;
                                       lanes go down on both sides
``axi_rst_n``      8 core cycles       AXI slave and shadow map; ``axi_clk``
                                       runs at the core rate while it is
                                       asserted
``rx_rst_nN``      8 rx_clk cycles     that lane's rx side
=================  ==================  ====================================

Each raw reset is synchronized by two flip-flops in its own domain. The
``axi_clk`` divider is reset by ``axi_rst_n`` synchronized on ``core_clk``,
never by the core reset, so the AXI domain keeps its clock and its state
through a core reset. The AXI slave's READY registers and one register on
``axi_clk`` take the synchronized core reset at the same ``axi_clk`` edge, and
that register resets the core logic through one more register on
``core_clk``. The slave therefore stops accepting addresses and data two core
cycles before the core logic enters reset, and every transfer that it has
accepted lands in the core registers before they are reset. The interface
description gives the edges (Tourmaline-BFE interface, Top-level ports). Both
resets must be asserted together at power-up.
