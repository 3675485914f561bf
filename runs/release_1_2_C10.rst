Release 1.2 clean run C10 (L16, T50 to T55)
===========================================

Release 1.2 changes the top level's RTL in three places and is laid out by a
new run of the whole flow. The functional ECO on release 1.1's routed top
that was planned for the first change (Tourmaline-BFE functional ECO for
release 1.2) was not used: two more faults had to be mended in the same
release, and one layout of all three was simpler and safer than an ECO that
had not yet met setup (trials E1 to E5).

The changes
-----------

Lost first repetition. Release 1.1 decided once per occasion whether a PRACH
tone reads its accumulation word, so a tone that the occasion's first
repetition never reached added a word that an earlier occasion had left.
The occasion map now counts the tones that the running occasion has reached
and reads a word only below that count, and PRACH_LAST and PRACH_LOST report
a lost repetition (Tourmaline-BFE specification, Lost repetitions).

A tone that no lane read. The release unit decides on the lanes' up flags
two cycles late, and a read command reaches the lanes two cycles after the
release, so a tone released as the last lanes of the set went down reached
none of them and left with I = Q = 0 on every beam, counted as reached. The
release unit now checks, from the up flags at R + 3 and R + 4, that a lane of
the set was up for both of the tone's words; a tone that none read is
dropped by the tag delay line and counted nowhere. The first version checked
only the first word; the bench then still sent two all-zero tones, from
lanes that read the first word and went down before the second.

A missing beam_tlast. An SRS tone's last flag came from its entry's
configured last tone, so an entry whose last tone a lower entry or the
running occasion took never ended with beam_tlast. After each SRS tone's
release the occasion map now walks from the next tone past every higher
entry that covers it, one jump a cycle, and the tag delay line takes the
result at R + 9. A first version computed every entry's candidates in
parallel (5,500 cells); a second took two jumps a cycle and missed setup by
179.8 ps after the clock tree; a third needed a ninth cycle after an
eighth jump, which the bench's eight-piece staircase found.

Utilization. The project's check now judges the specification's 53% (top
band) and 58% (lane) on the final databases, with no ceiling, and reports
the placed figure. The top's floorplan stops the band's rows at the
specification's die area of 79,262 um2; the count nearest 53% would have
given 410 x 195.48 um.

Layout settings. With release 1.2's occasion map (17,860 synthesized cells
against 16,607 in release 1.1), the placed top's logic columns between the
west SRAMs reached 58% in 10 um bins, and global routing could not remove
its overflow above lanes 1 and 2 (M6, M4 and M2, 377 gcells after three
rounds in a trial). The top is now placed at a density of 0.50 (was 0.60),
and global routing holds back no M6 and M7 tracks (was 0.1); the trial on
the clock tree database then routed with no overflow in 12 rounds.

The run
-------

C10 is ``make signoff`` in a new clone of main with an empty build folder (a
new folder under /var/cache behind the build link). It started at 16:55:59
UTC on 2026-12-27 on commit 6157290, whose lane RTL, flow and settings are
those of every later commit, so the lane (L16) was built once. Each mend of
the top that followed was committed, the clone was brought to it, and
``make signoff`` was started again in the same folder, where every stage
whose inputs were unchanged was skipped. Each top below is one such start:

======  ========  ========  ===============================================
top     commit    start     end
======  ========  ========  ===============================================
T50     adfaa3c   16:56     synthesized from adfaa3c (the clone moved twice
                            before the top's synthesis); floorplan 410 x
                            195.48 um, over the die area limit; stopped in
                            placement at 17:34
T51     a13b0ed   17:35     die 410 x 193.32 um, band 55.9% placed; setup
                            -179.8 ps at SS after the clock tree, on the
                            walk's two jumps a cycle; stopped at 17:47
T52     76816bd   17:49     band 54.8% placed, setup +7.9 ps after the clock
                            tree; stopped at 18:06 when the bench found the
                            eight-jump fault
T53     f657755   18:06     setup +1.6 ps after the clock tree; global
                            routing still removing overflow after 28
                            minutes, with non-default rules dropped from
                            core_trunk_0_net and write_trunk_0_net; stopped
                            at 18:43
T54     8764503   18:43     placement density 0.50, band 55.2% placed;
                            global routing again removing overflow; stopped
                            at 19:21 after the trial below
T55     cc7ec8a   19:21     no M6 and M7 tracks held back: global routes
                            with no overflow; detailed routing still running
                            when the session ended (see below)
======  ========  ========  ===============================================

The trial that chose T55's setting ran ``global_route`` alone on T53's clock
tree database with three overflow rounds: 377 overflowed gcells, on M6 (195),
M4 (125) and M2 (67), most between x = 90 and 100 um and y = 140 and 160 um,
above lanes 1 and 2, where the lanes' partial-sum nets meet the occasion map
and the combiner's read data. Holding back no M6 and M7 tracks removed the
overflow in 12 rounds; 0.15 or 0.2 on M2 to M5 with 0 on M6 and M7 did so in
11, and 0.1 on M6 with 0.15 on M2 to M5 did not within 28.

Figures of T55
--------------

The flow's stage reports (setup at SS, hold at FF, estimated parasitics
until detailed routing):

=========================  ==========================================
stage                      figures
=========================  ==========================================
synthesis                  17,860 cells (release 1.1: 16,607)
placement                  22,125 cells, band 55.2%, setup -161.1 ps
                           before and -6.0 ps after repair, hold -34.3 ps
clock tree                 setup +4.3 ps, hold -108.8 ps; core_clk skew
                           26.2 ps at SS among the top's sinks; axi_clk
                           insertion up to 423.0 ps at SS
global routes              no overflow; setup -99.4 ps before repair
setup repair, SS           +11.3 ps
shift hold, SS and FF      +8.1 ps and +5.1 ps
functional hold, FF        +10.0 ps
detailed routing           12,276 violations after the first pass, 1,167
                           after the second, 138 after the eighth, 80 after
                           the eleventh (20:50), 66 after the thirteenth
                           (21:27), about ten minutes an iteration
=========================  ==========================================

The axi_clk insertion of the clock tree stage, 423.0 ps, is over the
specification's 420 ps at that stage's estimates; it read 416.9 ps after
global routing and was not measured on routed wires.

Lane L16
--------

L16 was built from the same inputs as L15 and gave the same sign-off
figures. Its sign-off run inside ``make signoff`` found no locked limits to
compare, because the clone's parent folder held none (``N/A lock``), so the
lane was signed off again with ``signoff run signoff/bfe_lane.toml --release
-j 3`` from 19:36 to 20:40 once the locked limits were in reach::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 1090 s
    PASS  drc          3 of 3 items passed, 2429 s
    PASS  mutants      2 of 2 items passed, 3804 s
    figures: ... cell_area_um2=3328 wire_length_um=95062 power_mw=10.976 period_ns=0.8888 setup_slack_ns=0.014739 hold_slack_ns=0.00916 ...
    SIGNOFF PASS bfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its mutant survivors are those of release 1.1 (7, 90, 93, 102, 105 and
110). ``make signoff`` ran measure-lane (utilization 57.07% on the final
database against 58%, now judged there), scan-shift-lane (4 chains, 3,140
flip-flops) and reset-x after the lane's sign-off run, and each passed.

Tests before and after the mends
--------------------------------

Each mend has a bench test that fails before it. The lost-repetition run
``prach_loss`` fails on release 1.1's RTL (``make eco-bench-release`` at
commit 4f3d432, run again in a scratch folder, 43 errors), for example::

    ERROR read 001c: 00000000 response 2, expected 00000000 (bits ffffffff) response 0
    ERROR occasion 2, repetition 1 of 3 flushed before the occasion: no cut of tones 42 to 50 explains the 1304 beam words; with a cut before the occasion's tones, word 192 is tone 100 beam 0, tdata 0084b42bfe72b0f9 tuser 810064 tlast 0, expected tone 100 beam 0, tdata 0083f2edff465c65 tuser 810064 tlast 0

The runs ``resets`` and ``prach_loss`` (every rx reset aimed at a release)
and ``map`` (entries that lose their configured last tone) were run on
commit 2114bf0, which holds the lost-repetition change and neither of the
other mends. ``signoff run --only lock,design,bench`` passed 21 of 24 items,
with these lines among others::

    ERROR every rx reset together, trial 0, lane 0 first by 1000 ps: tone 119 left with I = Q = 0 on every beam, a tone that no lane read
    ERROR occasion 12 on tones 100 to 123, every rx reset together, lane 0 first by 1000 ps: tone 123 left with I = Q = 0 on every beam, a tone that no lane read
    ERROR occasion 12 on tones 100 to 123, every rx reset together, lane 0 first by 1000 ps: PRACH_LAST 0000010c response 0, expected 0000100c (occasion 12, REACHED 0, LOST 1), model 0000100c
    ERROR occasion 12 on tones 100 to 123, every rx reset together, lane 0 first by 1000 ps: BLOCK_ERRORS 00000000, required 10, allowed 00
    ERROR symbol 1 word 7 at edge 41418: tdata 00979c0300c9b7a2 tuser 027000 tlast 0, expected 00979c0300c9b7a2 027000 1

The first line of the ``resets`` run repeats for trials 2, 4 and 6, and the
``prach_loss`` lines for six of its eight occasions. The ``map`` line is
tone 0 of occasion 4, an entry that keeps only tone 0; the same run misses
beam_tlast on tone 299 of occasion 31 and twice on tone 2079 of occasion 2.
On the first version of the second mend (commit 400cd76, one word checked)
two trials still failed::

    ERROR every rx reset together, trial 4, lane 4 first by 1000 ps: tone 119 left with I = Q = 0 on every beam, a tone that no lane read
    ERROR occasion 15 on tones 100 to 147, every rx reset together, lane 3 first by 2400 ps: tone 147 left with I = Q = 0 on every beam, a tone that no lane read

The eight-piece staircase of the ``map`` run failed on commit 76816bd::

    ERROR symbol 5 word 159 at edge 221667: tdata fed0f63fffb3587d tuser 1cf9d7 tlast 0, expected fed0f63fffb3587d 1cf9d7 1

On the release commit the bench passes 24 of 24 items (runs 45 s in all).
``resets`` and ``prach_loss`` were also run with seeds 1 to 24 each, outside
the bench's draw, and passed every time. ``make bench-seeds`` passed 100 of
100 seeds (2,000 draws, latency 23 cycles, no overflow or underflow). The
walk was checked against a brute-force reference on 237,899 random and
staircase maps in a scratch script, which is not part of the project.

Function checks on the release commit
-------------------------------------

``signoff run signoff/tourmaline_bfe.toml --only lock,design,bench,mutants,coverage``
on the RTL and bench of cc7ec8a, as CI runs it on a clean clone: bench 24
of 24 items, mutants 30 of 30 and 20 of 20 control (one more drawn mutant
equivalent), coverage passed. CI (``.ci/run`` with an empty HOME on a clean clone) passed on
f657755 in 10 min 20 s and on cc7ec8a in 14 min 49 s, with C10 running
beside it.

Not done
--------

The top's detailed routing had not ended when the session ended, so
release 1.2 has no final top database, GDS, hand-off views or sign-off run,
and measure-top, scan-shift-top and handoff-check did not run on it. The
core_clk skew across the hierarchy, the routed utilization, setup and hold
on extracted wires, power and IR drop of release 1.2 are not measured.
Release 1.1 (C9) stays the signed-off release.
