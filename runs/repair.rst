Release 1.5: capture, restart and frame-number repairs
======================================================

Release 1.4 lost captures, dropped statistics and mislabelled frozen
frames in five faults of the RTL. Release 1.5 mends each cause in the RTL,
adds a case for each to the bench, and lays both levels out again from the
RTL. Release 1.3's ECO files stay in ``eco/``, outside the build and CI,
and run at commit 86b7baf.

Causes and fixes
----------------

Restarts, releases and enables reached the writer only as a marker on the
frame at which they applied, in a four-entry table indexed by the low two
bits of the frame number. A frame that was not processed (antenna disabled)
or was dropped (early frame start) never reached the writer, so its command
or enable was lost there. A restart's frame 0 also took the table entry of
the frame before it when that frame's number was a multiple of 4, before
the older frame's slot 0 had been read.

- Every frame that the input stage sends to the window now carries a 3-bit
  tag that counts the frames sent and is not reset by a restart, through
  the window, FFT and power log. The clean table is indexed by it.
- The input stage sends the writer an event at each frame start that
  applies a restart or release, sent or not, and at each enable, with the
  tag of the next frame sent. The writer takes it at the first slot 0
  whose tag is not behind it, or at once while disabled, and then clears
  the written flags, and for a command cancels its stop and ends the
  freeze. The marker tables are gone.
- New partition output ``cmd_pending``, from a command's arrival until the
  writer has taken it. The top holds the restart or release pending until
  no enabled partition reports it, at least 10 cycles after the issue
  (the round trip is 5 register stages), and ignores triggers meanwhile.
- The top sends no stop while every antenna is disabled. ``trig_out``
  comes from its own register.
- At a frame start that skips frames, the writer clears the slots of
  skipped frames only up to a passed stop frame. At a freeze on a stop
  frame that its own count has passed, it marks the frames written after
  the stop frame not written.
- Trigger frames and trace header and trailer frames take the 32-bit value
  nearest ``FRAME_COUNT`` with the partition's low byte, in place of the
  latest one not later than it.

The partition gained 44 flops (window 24, power log 12, FFT 6, writer 3,
input stage -1) and the top 13.

Bench
-----

The cases are in ``tb/smon_tb_cases.svh``, at the end of the restart,
release, warmup, trace and trigger runs. Each starts from a main reset and
reports through the bench's error path with its case name. On release
1.4's RTL the bench gives 6 passed and 5 failed, every failure a case
line; on release 1.5 all 11 runs pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - First failing line on release 1.4
   * - 1a
     - release
     - STATUS reads 0x00007e02 0 frames after antenna 7 is enabled, expected 0x00007E00
   * - 1b
     - release
     - STATUS reads 0x0000ff04 right after the second trigger, expected 0x0000CF02
   * - 1c
     - restart
     - 31 packets of antenna 7 read written after the restart, the first with header frame 0xffffffe4, expected none
   * - 1d
     - release
     - STATUS reads 0x0000f002 0 frames after antenna 3 is enabled again, expected 0x0000F000
   * - 1e
     - warmup
     - antenna 3 frame 35 reads written 1 clean 1, but 17 of 256 slots are not that frame's
   * - 2a
     - restart
     - trig_out pulses, but STATUS reads 0x0000fe00 and IRQ_STATUS 0x00 four frames later, expected frozen
   * - 2b
     - restart
     - STATUS reads 0x0000ee00 in the restart frame, before antenna 4 applies the restart; expected restart pending
   * - 2c
     - restart
     - STATUS reads 0x0000f600 three frames after the restart while antenna 3 has no samples, expected restart pending
   * - 3
     - trace
     - antenna 1 trace entry of slot 0 is 0x002e17dc, its state after frame 79, expected its state after one of frames 1 to 5
   * - 4a
     - release
     - antenna 1 frame 7 reads written 0 clean 1 (0 slots differ from the model), expected written with its data
   * - 4b
     - trigger
     - antenna 1 frame 15 reads written 1 clean 1, expected not written; its slot holds frame 47, written after stop frame 46
   * - 5
     - trigger
     - TRIGGER_FRAME 0xffffff31 and STOP_FRAME 0xffffff31 with FRAME_COUNT 51, expected antenna 1's frame 49
   * - 5, trace
     - trigger
     - trace header frame 0x00000034 and trailer frame 0xffffff38, expected antenna 1's frames from 52 to 57 in order

With seeds 101, 202 and 303 the five runs also pass on release 1.5 and
fail on release 1.4 with exactly these cases.

The unit benches gained a partition bench of the capture cases
(``tests/unit/backend/tb_antenna_capture.sv``, 7 cases, 44 errors on
release 1.4's RTL) and cases in the writer, input stage and top benches
(the top's: 1,157 checks, 16 of them fail on release 1.4's top).

Release run
-----------

A first layout of commit fdac946 (the repaired RTL with its bench) passed
sign-off at both levels. Its DEFs are byte-identical to those of the run
below. A bench check added after it read the partitions' ports through the
top, and sign-off's ``design`` check failed it at once (``fail bench/inside:
16 places where the bench reaches inside the design``), so that check moved
into the partition's capture unit bench (commits b13de66, 2e02158, 550731a).

``make signoff THREADS=8`` ran from a clean clone of commit 2e02158, with
an empty ``build/`` and ``HOME``, in 107 minutes (the partition's recorded
sign-off ended after 29 minutes, the top's after 69). Sign-off's verdicts::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote both levels' rows of ``runs/signoff.csv``. The own
checks of ``make signoff`` on the same databases::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 1 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 1 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/smon_antenna/final.v, 1 s)
    PASS slvt build/smon_antenna/final.def: 6.2% of 38877 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 6.1% of 14643 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3504 cycles at 100 MHz, 72 unused spare flops exempt
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3504 cycles at 100 MHz, 592 unused spare flops exempt
    PASS spare reach: farthest site of 1228 rows 18.03 um from a group centre, limit 20.0 um, at (76.599, 123.795) um next to spare_g32
    PASS spare clocks: groups by clock port: clk 36, no clock gate on the way
    PASS spare clocks: groups by clock port: clk 7, pclk 1, no clock gate on the way
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 5.4% (limit 15%)
    make signoff: no step failed; each level's verdict line says whether it is signed off or open

The equivalence checker proved the routed partition equal to the RTL
(``make equivalence-routed``, its log excerpt in ``tools/logs/`` as of
commit 009d342).

``signoff run --release`` ran at both levels in the same checkout, each
with its own ``--out``, the partition's once its recorded run had ended
(4 cores, 45 minutes) and the top's once its own had (5 cores, 53
minutes)::

    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` in the same checkout read every view back with ``Result:
PASS``. The top's constraints read back alone give setup +75.92 ps at SS
and hold +6.70 ps at FF (``apb_pwdata[27]``), equal to sign-off. The spare
lists hold 504 unused spares of the partition and 112 of the top.

Before and after
----------------

Release 1.4's figures come from its run of record (``runs/spares.rst``).
Release 1.5's hold buffers count the instances named ``hold*`` in its final netlists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cells after synthesis, partition and top
     - 32,309, 7,473
     - 32,534, 7,634
   * - registers, partition and top
     - 6,900, 3,283
     - 6,944, 3,296
   * - partition outline
     - 142.992 x 143.10 um (20,462 um2)
     - 143.424 x 143.37 um (20,563 um2, goal at most 20,950)
   * - top outline
     - 606.1 x 311.0 um (188,520 um2)
     - 607.8 x 311.6 um (189,386 um2)
   * - placed cells after routing, partition and top
     - 38,578, 15,079
     - 38,877, 14,643
   * - hold buffers in the final netlists, partition and top
     - 3,459, 2,922
     - 3,660, 1,965
   * - worst setup at SS, partition and top
     - +36.8, +28.8 ps
     - +31.8, +75.9 ps
   * - worst hold at FF, partition and top
     - +8.2, +8.8 ps
     - +0.8, +6.7 ps
   * - flat, inside a partition: SS setup, SS hold, FF hold, SS gating setup, SS gating hold, FF gating hold
     - +36.8, +26.8, +8.2, +269.7, +146.6, +75.4
     - +34.5, +23.7, +8.8, +284.0, +137.9, +71.3
   * - flat, top to partition: SS setup, SS hold, FF hold
     - +152.1, +67.3, +13.9
     - +138.6 (``u_ant7``), +68.9 (``u_ant1``), +28.3 (``u_ant1``)
   * - flat, partition to top: SS setup, SS hold, FF hold
     - +12.6 (``u_ant1``, ``scan_out[3]``), +140.1, +62.6
     - +91.8 (``u_ant6``, ``scan_out[13]``), +161.4 (``u_ant3``), +67.4 (``u_ant3``)
   * - static drop, partition VDD, VSS (limit 1%)
     - 0.51%, 0.54%
     - 0.62%, 0.55%
   * - static drop, top VDD, VSS at 40 um bumps (limit 2%)
     - 1.01%, 1.42%
     - 1.14%, 1.47%
   * - power at the sustained workload, partition and top
     - 76.59, 617.07 mW
     - 76.84, 618.86 mW
   * - standard cells of the whole design at the sustained workload, in idle; idle ratio (limit 15%)
     - 218.52, 11.84 mW; 5.4%
     - 220.22, 11.99 mW; 5.4%
   * - SLVT share, partition and top
     - 6.6%, 6.3%
     - 6.2%, 6.1%
   * - farthest row site from a spare group (limit 20 um)
     - 17.96 um
     - 18.03 um
   * - partition ``rtl`` compare points on random cycles
     - 772 of 22,056
     - 795 of 22,189

The partition's worst FF hold at sign-off, +0.8 ps, lies on the input
port path from ``cfg_data[12]`` to its first register, under the port
budget; in flat timing with the real top that boundary holds +28.3 ps or
more. The top's worst setup moved back to +75.9 ps, on the readout
control's ``header_seq`` as before, and its hold buffers fell by 957; the
least boundary setup rose from +12.6 to +91.8 ps. The cause of release
1.4's rise was not found, so the fall is recorded, not explained.

Mutants
-------

Both configured draws pass their bars (``runs/mutants.rst``, Release 1.5):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Survivors
   * - top, release 1.4
     - 28 of 30
     - 17 of 20
     - 0, 24, 94, 104, 110
   * - top, release 1.5
     - 29 of 30
     - 16 of 20
     - 25, 94, 103, 105, 110
   * - partition, release 1.4
     - 30 of 30
     - 19 of 20
     - 101
   * - partition, release 1.5
     - 30 of 30
     - 18 of 20
     - 92, 103

The draws differ because the RTL did. Partition 92 holds ``cmd_pending`` a
cycle longer, which moves only the end of a pending command and the first
trigger taken after it by one cycle; the partition's capture unit bench
fails it, the top-level bench cannot.

CI
--

CI (``.ci/run`` in a clean clone of commit c60f902, empty ``HOME``) passed
its ten steps in 538 s, against 581 s for release 1.4's last commit. The
top's mutants (538 s) set the length; the two benches took 96 s and
101 s.

Limits of the repairs
---------------------

These were found by reasoning and by the unit benches, and no bench run
reaches them:

- A trace readout just after a restart can carry the partition's number
  of a frame from before the restart, which the nearest-value rule then
  reads near the antenna's record of ``FRAME_COUNT``, 0 after the restart
  (frame 0x50 as 80 in case 3), rather than as the frame's number below
  0xFFFFFFFF.
- The locked reference model keeps release 1.4's handling of stops in
  disabled partitions and of a slot dropped after the stop frame, so the
  new cases compare the model's data only for frames that it wrote, and
  leave it out of every stop.
- In case 1d the case text expects ``STATUS`` 0x00000000 with ``CONTROL``
  = 0x0F, but antennas 4 to 7 are then disabled and report stopped, so the
  bench expects 0x0000F000, as the interface gives.
- Case 5's trace part uses the antenna two frames ahead: one frame ahead,
  no trace header came out ahead of ``FRAME_COUNT``, because the
  statistics unit runs about a frame behind its input.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run. The first layout's bench check failed
  sign-off's ``design`` check, as above.
- ``drc`` ran the deck on a draw of windows (45 of the partition's 225 and
  391 of the top's 1,952), one seed each, not on the whole die.
- Macro timing, power and drop rest on the memories' typical-only views.
- No fix has used a spare yet, and the metal-only flow has not been run;
  this release was laid out again from the RTL.
- The unit benches are not part of CI.
