Release 1.6: capture, pending-command and frame-number repairs
==============================================================

Release 1.5 left six faults with the same causes as the ones it mended: a
partition disabled at the freeze was read out from its own older stop
frame, a command held by an idle partition blocked triggers without showing
in ``STATUS``, a stop that arrived after the writer had skipped dropped
frames lost the capture's oldest frames, dropped frames wrapped the 3-bit
frame tag and reused clean-table entries, and the trace frame of an idle
antenna was read near ``FRAME_COUNT``. Release 1.6 mends each cause in the
RTL, adds a bench case for each (6a to 6f), and lays both levels out again
from the RTL. Release 1.3's ECO files stay in ``eco/``, outside the build
and CI, and run at commit 86b7baf.

Causes and fixes
----------------

- 6a, readout numbering. The partition's readout numbered its slots back
  from its own last freeze, while the top numbers the headers back from
  ``STOP_FRAME``. A partition disabled at the freeze never froze on that
  stop. Every partition now takes every stop frame that is broadcast (0
  after reset), and the readout numbers slot S - 31 + k from it. A trigger
  while every antenna is disabled broadcasts no stop, so it now sets no
  ``STATUS.frozen`` either, and a spectrogram readout after it is refused.
- 6a and 6c, slot flags. The writer cleared the written flags of skipped
  slots when the next frame's slot 0 arrived, before a late stop was known,
  and at the freeze marked every slot from the stop frame to the last frame
  late, dropped frames included. Each slot now keeps bits 7 to 5 of the
  frame last written into it, and the readout takes a slot as written only
  if its flag is set and those bits match the frame that it reads. The
  skipped-slot and late-slot logic is gone. Because 8-bit numbers repeat
  after 256 frames, a stop that reaches a writer after two frame numbers
  divisible by 64 have passed since it last wrote clears every written
  flag.
- 6b, held commands. Settling ended once the enabled partitions had taken
  the command, so a disabled partition that still held it was forgotten,
  and the trigger's own ``cmd_pending`` term then blocked triggers once it
  was enabled. The top now keeps a flag per partition and command, set at
  the issue and cleared once that partition's ``cmd_pending`` is low, and
  the restart and release pending bits include the flags of enabled
  partitions that still report ``cmd_pending``. Triggers are ignored while
  either bit is set, and the trigger's separate term is gone.
- 6d and 6e, frame tags. Dropped frames took tags, so three dropped frames
  in a row wrapped the event judgement, and four frame starts within a few
  samples cleared the clean-table entry of a frame still on its way. A
  dropped frame now keeps the tag of the frame that it cut and clears no
  entry. Tagged frames start at least 256 valid samples apart, so neither
  the four-entry table nor the comparison over four tags comes round while
  a frame is in flight.
- 6f, trace frames. The top extended a trace frame near ``FRAME_COUNT``,
  which misses by 256 once an antenna has taken nothing for 128 frames.
  Each antenna now keeps a 32-bit record of ``FRAME_COUNT``, loaded at each
  of its frame starts that follows an enabled one and cleared by a restart,
  and the trace header and trailer extend near it.

The partition gained 99 flops (96 for the slots' frame bits) and lost 16
(``frozen_seq`` and ``last_frame``). The top gained 312: 256 in the frame
records, 32 in the register of the selected record, 16 held-command flags
and 8 others.

Bench
-----

The cases are in ``tb/smon_tb_cases.svh``, in the release, restart, mask,
warmup, gaps and trace runs, and judge the design at its ports and
registers only. The trigger run's check of a trigger with every antenna
disabled now expects no freeze and a refused readout. The bench of commit
3c528a6 run on release 1.5's RTL gives 4 passed and 7 failed, every failure
one of these lines; on release 1.6 all 11 runs pass (26.8 s for all 11
runs, against 23.7 s)::

    release  case 6a: antenna 1 frame 40 reads written 0 (46 slots differ from that frame), expected 1; released in frame 40, antenna 1 disabled in frame 51, stop frame 71
    restart  case 6b: STATUS reads 0x0000f000 right after antenna 3 is enabled without samples, expected restart pending alone
    mask     case 6c: antenna 1 frame 17 reads written 0 (0 slots differ from the model), expected written with its data; its slot is that of frame 49, dropped after stop frame 48, which reached the writer after frame 51
    warmup   case 6d: 4 frames of antenna 3 from frame 41 on read not written, expected written after the enable in frame 36 and dropped frames 37 to 40
    gaps     case 6e: antenna 1 trace entry of slot 0 is 0x001105a0, its state after frame 11, expected its state after one of frames 12 to 19, after clean frame 12 0x001104ec (frames 13 to 16 start within six samples)
    trace    case 6f: antenna 1 trace header frame 0x00000109 and trailer frame 0x00000109 with FRAME_COUNT about 156, expected both the last frame that its statistics unit took, 9 or 10 (disabled in frame 10)
    trigger  a software trigger with every antenna disabled gives 1 trig_out pulses and STATUS 0x0000ff04, expected one pulse and not frozen

The unit benches follow the new rules. The partition's capture bench has a
case for each partition fault (on release 1.5: headers 6 to 37 where 40 to
71 are right, frames 9 and 10 not written, frames 43 to 46 not written, and
0 of 256 statistics updates of frame 12). The writer bench now checks what
the readout would show of every slot at every step, with a stop after a
skip and the idle clear (it was seen to fail with the idle clear switched
off). The top bench checks held commands (9 failures on release 1.5), an
idle antenna's trace frame (0x101 where 0x001 is right) and the refused
readout after a trigger with every antenna disabled.

Release run
-----------

A first layout of the repaired RTL before the bench cases (a trial merge
of both repairs) reached GDS with no router violation and passed sign-off's
``slack`` and ``electrical`` checks at both levels: partition setup +27.6
and hold +8.8 ps, top +46.2 and +8.2 ps, the top's timing then resting on
that trial's partition views.

``make signoff THREADS=8`` ran from a clean clone of commit 3c528a6, with
an empty ``build/`` and ``HOME`` (the partition's recorded sign-off ended
after 24 minutes, the top's after 60). Sign-off's verdicts::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote both levels' rows of ``runs/signoff.csv``. The own
checks of ``make signoff`` on the same databases::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/smon_antenna/final.v, 0 s)
    PASS slvt build/smon_antenna/final.def: 7.4% of 38863 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 6.5% of 15513 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3546 cycles at 100 MHz, 72 unused spare flops exempt
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3546 cycles at 100 MHz, 592 unused spare flops exempt
    PASS spare reach: farthest site of 1227 rows 18.01 um from a group centre, limit 20.0 um, at (76.167, 123.255) um next to spare_g32
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 5.5% (limit 15%)

The one own check that failed was ``make equivalence-routed``: the
equivalence checker ended inconclusive (exit 2) after 600 s, with no
relation found between the registers of the routed partition and its RTL
(release 1.5's proof took about a minute; log excerpt in ``tools/``). A
second attempt on the same netlist, outside the run, with the reset named
(``rst_n`` = 0 for 4 cycles) used up its 1,500 s budget, also inconclusive.
Sign-off's own ``equiv`` check passed at both levels. The cause is not
found; the first suspect is the 96 slot frame-bit registers, which have no
reset. The item stood in ``signoff/pending``, so release 1.6 is not signed
off by the project's rule, which needs every own check to pass. Release 1.7
proves the same routed netlist equal with the search guided by the
synthesis hints, and is signed off (``runs/equivalence.rst``).

Before and after (release 1.5's run of record against this one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Partition setup / FF hold at sign-off
     - +31.8 / +0.8 ps
     - +27.6 / +8.8 ps
   * - Top setup / FF hold at sign-off
     - +75.9 / +6.7 ps
     - +84.4 / +12.0 ps
   * - Flat timing inside: setup, SS hold, FF hold
     - +34.5, +23.7, +8.8 ps
     - +33.2, +27.9, +8.8 ps
   * - Least boundary setup / FF hold
     - +91.8 / +28.3 ps
     - +89.3 (``u_ant6`` ``scan_out[12]``) / +22.8 ps (``u_ant0`` ``scan_in[0]``)
   * - Cells after synthesis, partition / top
     - 32,534 / 7,634
     - 32,473 / 8,211
   * - Partition die
     - 143.424 x 143.37 um (20,563 um2)
     - 143.424 x 143.1 um (20,524 um2)
   * - Top die
     - 607.824 x 311.58 um
     - 607.824 x 311.04 um (189,058 um2)
   * - Drop, partition / top (VDD, VSS)
     - 0.62, 0.55 / 1.14, 1.47%
     - 0.51, 0.54 / 1.12, 1.42%
   * - Power at the workload, partition / all
     - 76.84 / 618.86 mW
     - 76.97 / 620.37 mW
   * - Idle standard-cell power
     - 5.4%
     - 5.5% (12.19 of 221.62 mW)
   * - SLVT share, partition / top
     - 6.2 / 6.1%
     - 7.4 / 6.5%

The partition's worst setup path is now the ``cfg_data[10]`` input port
path under its budget, and its worst FF hold an internal window register
pair.

``signoff run --release`` ran at both levels in the same checkout, each
with its own ``--out``, the partition's once its recorded run had ended
(4 cores, 83 minutes beside the rest) and the top's once its own had (5
cores, 47 minutes)::

    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` then gave ``Result: PASS``: the top's read-back of setup
+84.36 ps and FF hold +12.01 ps equals sign-off, and the spare lists hold
504 (partition) and 112 (top) cells. The whole run took 117 minutes.

What failed or went unchecked
-----------------------------

- The routed partition's equivalence, as above (proved in release 1.7).
- ``drc`` ran the deck on a draw of windows, not on the whole die.
- Macro timing, power and drop rest on the memories' typical-only views.
- No fix has used a spare yet; this release was laid out again from the
  RTL.
- The unit benches are not part of CI, and CI was not run on the release
  commit before this record.

Limits
------

These were found by reasoning, and no bench run reaches them. Release 1.8
mends the others that this record listed, the 8-bit slot frames, the trace
frames after an enable or a restart and the late-applied restart
(``runs/frame_numbers.rst``).

- A slot that reads as not written still reports the clean bit of the
  frame that it holds.
- A ``CONTROL`` disable cuts the frame in flight in the writer and the
  statistics unit, so the last frame written or taken can be the one
  before the frame of the write. The interface allows it without saying so.
