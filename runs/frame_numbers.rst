Release 1.8: frame numbers across idle time and late restarts
==============================================================

Release 1.7 left three faults whose causes lay in how a partition numbers
its frames. A slot kept only bits 7 to 5 of its frame, so a slot that held
a frame 256 older than the one read out still read as written, both for an
antenna without samples and for a slot dropped lap after lap. The trace
header and trailer rebuilt their frame from 8 bits near a record of
``FRAME_COUNT`` that did not belong to the statistics unit's frame after an
enable or a restart. A partition that applied a held restart late numbered
that frame 0 and ran behind the others from then on, so a trigger from it
froze every other buffer on frames long overwritten. Release 1.8 mends each
cause in the RTL, adds a bench case for each fault, and lays both levels
out again from the RTL. Release 1.3's ECO files stay in ``eco/``, outside
the build and CI, and run at commit 86b7baf.

Causes and fixes
----------------

- Numbering. A partition counts its own frame starts in 32 bits, and a
  restart no longer touches the count. Half a frame after each frame start
  of antenna 0 the top writes antenna 0's next frame number into every
  partition over the configuration bus (``FRAME_SYNC``, partition register
  6, no done pulse; a configuration write due in that cycle waits one
  more). A partition takes it at its next frame start if it had no frame
  start in the sync period before, or if it applies a restart there. A
  partition without samples, disabled or not, or one that applies a held
  restart late, so numbers its frames as antenna 0 does (case 3).
  ``FRAME_COUNT`` is antenna 0's count less its value at the restart's frame
  0, and the trigger frame, the stop frame broadcast and the trace frames
  are converted with that value, so frames from before a restart read as
  0xFFFFFFFF, 0xFFFFFFFE and so on (case 2b). The top now takes a restart
  as applied at antenna 0's first clean frame start after the delivery, as
  it did a release, since frame number 0 no longer marks it.
- Trace frames. The input stage keeps bits 31 to 8 of each sent frame's
  number in a four-entry table indexed by the frame tag, beside the clean
  table, and the statistics unit completes its 8-bit frame from it at the
  frame's slot 0. The partition's trace header and trailer carry the whole
  number, and the top only subtracts the restart's value. The top's eight
  frame records (256 flops) are gone (case 2a).
- Old slots. The idle clear counted the partition's own frame starts and
  started again at every frame written. In its place, whenever the input
  stage's count enters a new group of 32 frames (its own count at its frame
  starts, antenna 0's from the syncs while it has none), every slot whose
  frame bits belong to the next two groups modulo 8, 161 to 224 frames
  back, loses its written flag. From the arrival of a stop until the next
  restart, release or enable no slot ages, so a frozen buffer stays as it
  was (cases 1a and 1b).

Bench
-----

The bench numbers each partition's frames by its own count, with the frame
sync and the restart's value, and ages the model's written flags by frame
groups. The locked model numbers a restart frame 0 and knows no sync, so
for a frame that the sync numbers otherwise the bench restarts the model's
warm-up, sets its counter and passes the frame as a release, which cancels
a stop in the same way. Two existing checks now follow the rules: phase 2
of ``test=restart`` (antenna 1 applies a restart after a dropped frame in
step with antenna 0) and trace case 3, which demands the exact frames of a
trace read just after a restart. The new cases, in existing runs, judge
the design at its ports and registers only:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Fault
     - Line on release 1.7
   * - 7a
     - warmup
     - an antenna disabled and without samples for 260 to 276 frames
     - ``case 7a: 20 of antenna 1's frames 272 to 303 read written, the first frame 272 (0 of 256 slots differ from its frame 16), expected none written``
   * - 7b
     - gaps
     - a slot dropped in eight laps by early frame starts
     - ``case 7b: antenna 1 frame 268 reads written (0 of 256 slots differ from its frame 12), expected not written`` (and frame 269)
   * - 7c
     - trace
     - a trace read just after an enable that followed 132 to 140 disabled frames
     - ``case 7c: antenna 1 trace header frame 0x0000010a and trailer frame 0x00000091, expected header 9 or 10``
   * - 7d
     - trace
     - a trace read as a restart's frame 0 starts, antenna 0 alone and all eight
     - ``case 7d: antenna 0 trace header frame 0x00000041`` and, with eight antennas, ``0x0000000a``
   * - 7e
     - restart
     - a late-applied restart: rx3 starts 68 (and 41) frames after it, and its mask triggers
     - ``case 7e (68 frames): TRIGGER_SOURCE 0x008, TRIGGER_FRAME 43, STOP_FRAME 59, STATUS 0x0000ff04, expected antenna 3's hit in frame 111, stop frame 127 and frozen``
   * - restart phase 2
     - restart
     - a restart applied after a dropped frame
     - ``antenna 1 packet 26 (frame 0): written flag 1, expected 0``
   * - case 3
     - trace
     - a trace read just after a restart
     - ``case 3: antenna 0 trace header frame 0x00000050 and trailer frame 0x00000001, expected frames from 0xFFFFFFFE (79, before the restart) to 2 in order``

With the bench of commit 872535b, release 1.7's RTL gives 7 passed and 4
failed (gaps, restart, warmup, trace), every failure one of these lines,
and release 1.8 gives 11 of 11 (36.0 s for all runs, against 27.2 s).
Case 7d accepts 0xFFFFFFFE as well as 0xFFFFFFFF for antenna 0's header,
because which frame from before the restart the statistics unit is working
on depends on the valid gaps, and no port tells the two apart. Case 7b
follows the rules on which frames are dropped: antenna 1 runs one frame
further ahead after each lap, so the frames dropped are x + 1 and x + 2 of
its own count.

The unit benches follow the new rules and check the sync take, the frame
table, the 32-bit trace frame, the slot ageing (also that none ages after
a stop until a release) and the top's base, trigger conversion and sync
insertion. Each new check was seen to fail on a broken copy of the RTL
(for example ``ERROR ... stop 240: slot 0 written 1 ... expected written 0``
with the group clear switched off, and ``FAIL ...: FRAME_COUNT 79 restarted
with the partitions`` with the base left out).

The partition gained 1,123 cells after synthesis (32,473 to 33,596): the
32-bit count, the sync registers, the frame table (96 flops), the wider
trace frame and its three readout stages. The top lost the frame records
and has 8,158 cells (8,211 before).

Release run
-----------

A first layout of commit 0aeb0e3 (the RTL of this release) reached GDS
with no router violation and passed sign-off's ``slack`` and
``electrical`` checks at both levels, partition +21.4 / +9.0 ps and top
+55.4 / +6.9 ps, and its routed partition was proved equal to the RTL. No
setting of the flow changed.

``make signoff THREADS=8`` ran from a clean clone of commit ab36670, with
an empty ``build/`` and ``HOME``, in 88 minutes (the partition's verdict
after 26, the top's after 57). Both layouts equal the first one's figures.
Sign-off's verdicts::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote both levels' rows of ``runs/signoff.csv``. The own
checks of the same run::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/smon_antenna/final.v, 0 s)
    PASS slvt build/smon_antenna/final.def: 7.2% of 39913 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 7.7% of 15284 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3704 cycles at 100 MHz, 72 unused spare flops exempt
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3704 cycles at 100 MHz, 592 unused spare flops exempt
    PASS spare reach: farthest site of 1234 rows 17.94 um from a group centre, limit 20.0 um, at (76.599, 124.335) um next to spare_g27
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 7.1% (limit 15%)

The routed partition's equivalence was proved from the synthesis hints in
70 s (``Verdict: EQUIVALENT (exit 0)``; excerpt in ``tools/``).

Before and after (release 1.7's run of record against this one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - Partition setup / FF hold at sign-off
     - +27.6 / +8.8 ps
     - +21.4 / +9.0 ps
   * - Top setup / FF hold at sign-off
     - +84.4 / +12.0 ps
     - +55.4 / +6.9 ps
   * - Flat timing inside: setup, SS hold, FF hold
     - +33.2, +27.9, +8.8 ps
     - +31.4, +30.1, +9.0 ps
   * - Least boundary setup / FF hold
     - +89.3 / +22.8 ps
     - +101.8 (``u_ant6`` ``scan_out[12]``) / +35.2 ps (``u_ant3`` ``scan_in[7]``)
   * - Cells after synthesis, partition / top
     - 32,473 / 8,211
     - 33,596 / 8,158
   * - Partition die
     - 143.424 x 143.1 um (20,524 um2)
     - 144.288 x 144.72 um (20,881 um2)
   * - Top die
     - 607.824 x 311.04 um
     - 611.28 x 314.28 um (192,110 um2)
   * - Drop, partition / top (VDD, VSS)
     - 0.51, 0.54 / 1.12, 1.42%
     - 0.51, 0.61 / 1.21, 1.49%
   * - Power at the workload, partition / all
     - 76.97 / 620.37 mW
     - 77.25 / 622.7 mW
   * - Idle standard-cell power
     - 5.5% (12.19 of 221.62 mW)
     - 7.1% (15.89 of 224.08 mW)
   * - SLVT share, partition / top
     - 7.4 / 6.5%
     - 7.2 / 7.7%

The idle share rose because the frame sync now writes every partition once
a frame in idle too, and the sync and count registers of the input stage
and the control unit (2.94 and 1.72 mW of idle power over the eight
partitions) have no clock gate of their own. It stays under half its
limit. The top's setup slack fell to +55.4 ps on the new frame count
arithmetic and remains the larger margin of the two levels.

Mutants (``runs/mutants.rst``): the partition caught 30 of 30 and 18 of 20,
the top 29 of 30 and 16 of 20, all above their bars. The top's survivor 97,
``hit_seen`` never cleared at slot 0, shows only when a frame has the same
8-bit number as the last frame that raised a trigger, which before this
release a restart brought about at once and now takes 256 frames. Case 7f
of ``test=mask``, added after the release run (commit 369e3aa, bench only),
catches it.

``signoff run --release`` ran at both levels in the same checkout, each
with its own ``--out``, the partition's once its recorded run had ended (4
cores, 41 minutes beside the rest) and the top's once its own had (5
cores, 50 minutes)::

    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then gave ``Result: PASS``: the top's read-back of setup
+55.38 ps and FF hold +6.88 ps equals sign-off, and the spare lists hold
504 (partition) and 112 (top) cells. The whole run took 116 minutes. The
top's worst setup path runs from ``u_port0.frame_seq_out[0]`` to
``u_frame.frame_count[29]``, through the new count arithmetic.

CI (``.ci/run``) on a clean clone of commit 9b6a2bf, with an empty
``HOME``, passed 10 of 10 steps in 759 s, and its top draw, on the bench
with case 7f, left survivors 25, 94, 104 and 106 only.

Pictures of the routed levels (M2 to M6, and M7 at the top;
``scripts/layout_picture.tcl``):

.. image:: numbers_smon_antenna_routed.png
   :alt: Routed partition of release 1.8

.. image:: numbers_chios_smon_routed.png
   :alt: Routed top of release 1.8

What failed or went unchecked
-----------------------------

- The release run's mutants ran on the bench before case 7f, so its record
  shows survivor 97; the case was seen to catch it with the mutant applied
  by hand and in CI's draw on the later commit.
- ``drc`` ran the deck on a draw of windows, not on the whole die.
- Macro timing, power and drop rest on the memories' typical-only views.
- No fix used a spare; this release was laid out again from the RTL.
- The unit benches are not part of CI.
- Bench case 6e fails with seed 1, which ``tb/runs.txt`` does not use, on
  release 1.7's RTL as on this one (``bench: case 6e trace read in frames
  21 to 24, expected a header from 13 to 20``); the fault lies in the
  bench's expectation and was not looked into.

Limits
------

These were found by reasoning, and no bench run reaches them:

- A partition whose count runs ahead of antenna 0's after early frame
  starts keeps its own numbering until it applies its next restart, so its
  captures freeze on its own count of the stop frame, as the interface
  says. The slot ageing assumes it runs less than about 32 frames ahead.
- A partition whose frame starts lie about half a frame from antenna 0's,
  far outside the alignment window, can meet the sync in the cycle of its
  own frame start and take or miss it.
- While antenna 0 receives nothing, no sync goes out, ``FRAME_COUNT``
  stands, and the other partitions count on their own. The top infers the
  wraps of antenna 0's count from its 8-bit numbers, which holds because
  that count never jumps.
- A misplaced frame start of antenna 0 at count 0 (without ``rx0_sof``)
  that applies a restart puts ``FRAME_COUNT``'s 0 one frame later than the
  partitions' restart.
- A slot that reads as not written still reports the clean bit of the
  frame that it holds.
- The reference model knows neither the frame sync nor the slot ageing;
  the bench supplies both.
- A ``CONTROL`` disable cuts the frame in flight in the writer and the
  statistics unit, which the interface allows without saying so.
- No bench case places a frame start near the sync point, and the frames
  held over a re-enable keep their numbers in the partition's units,
  which only the unit benches check with a driven frame table.
