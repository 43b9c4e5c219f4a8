Mutants
=======

``signoff run signoff/chios_smon.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and the benches must catch 26 and 14.

First draw, on the bench as first written: 26 of 30 and 12 of 20 caught, so
the control bar failed. The partition's own draw passed (29 of 30 and 16 of
20) in 6 minutes; the top's took 14.

Better tests
------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changed
     - Test added
   * - 21
     - alignment check of antenna 2 never fails
     - ``test=restart`` makes antennas 1 to 6, then 0 and 7, five cycles late and checks ``ERROR_DETAIL``
   * - 27
     - readout done in a wrong state
     - ``test=gaps`` checks busy, done and refusals around every readout, and an empty ``READOUT``
   * - 97
     - the first hit of each frame stops raising the trigger
     - ``test=trigger`` arms after an unarmed hit and hits in a frame numbered like it
   * - 99
     - release pending cleared with a stop pending
     - ``test=release`` arms with a stop pending and releases it
   * - 107
     - the dropped frame counted as good
     - ``test=gaps`` cuts frames of a moving signal on four antennas and checks clean flags and frames bit-exact

Second draw: 28 of 30 and 15 of 20 caught (``mutants`` passes, 804 s).

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - 0 (all)
     - a reset value of the frame table that is written before it is read
   * - 24 (all)
     - the saturation of the FFT output, which no input reaches (the largest output is about 2^14.5 of 2^17)
   * - 94 (control)
     - a register-file read enable stuck at 1: extra reads whose data nothing uses
   * - 110 (control)
     - a clock gate enable stuck at 1: only power changes
   * - 102 (control)
     - ``apb_pslverr`` held at 0 on a refused access (``rtl/top/smon_bridge_apb.sv`` line 70, ``if (refuse)``), so no bench run checks the APB error response of a refused access; sign-off's spread proof shows the output differ in frame 4. An earlier reading of this mutant as a change in idle and setup cycles alone was wrong. No better test yet
   * - 95 (control)
     - a window history read around a cut frame; it most likely changes only the three frames after a dropped frame, which the model does not compute exactly
   * - 104 (control)
     - the warm-up restart on an inactive frame; re-enabling an antenna and a frame start without sof both behave the same with the mutant, and no port difference was found

Release run
-----------

In the ``make signoff`` run of ``runs/release.rst`` the top's draw left the
same seven survivors as above. The partition's own draw passed its bars
and left four survivors. Three of them now fail a run, and the fourth
changes nothing that a port can show.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Caught by
   * - 28 (all)
     - ``slot_clean[31]`` stuck at 1 where the readout picks a slot's clean flag (``smon_readout.sv`` line 123)
     - ``test=gaps``, which places the frames that antenna 0 writes not clean so that one of them falls in spectrogram slot 31, and checks its clean flag in the readout
   * - 98 (control)
     - ``credits > 1`` turned into ``credits > 0`` in the readout's room for two beats (``smon_readout.sv`` line 94)
     - ``test=trace``, which takes one beat in 40 cycles around the change of antenna in a trace readout of antennas 0 and 1. Antenna 1 then starts its packet with the FIFO full and gets its credits one at a time, and the mutant sends the header and first word on one credit, so the FIFO overflows.
   * - 100 (control)
     - ``read3_valid & read3_clean`` stuck at 1 in the statistics update address (``smon_statistics.sv`` line 276)
     - no run, because the mutant is equivalent
   * - 109 (control)
     - ``guard_state == PASS`` stuck at 1 in the window's order check (``smon_window.sv`` line 371)
     - ``test=gaps``, which cuts two frames of antenna 0 in a row, so that a frame starts early inside the dropped frame. Both dropped frames must read not written, and the mutant passes the second one on and writes it.

Mutant 100 loads the address register of the trace write-back in every
cycle instead of only for a slot of a clean frame. The register drives
only the trace memory's write address and the read grant's test for a
write to the same word, and both are used only while ``write_valid`` is
high. ``write_valid`` is loaded at the same edge of the same gated clock
from the same condition, so whenever the address is used it holds the
value it would hold without the mutant. The partition's scan ports cannot
show the register either, because the chains are stitched after
placement. The sign-off command's own proofs of this mutant stop at their
conflict and time limits.

Each mutant was applied by hand to a copy of the RTL, in all eight
partitions as the draw does, and the affected run was run on the simulator
as the bench script does:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - 28
     - ``test=gaps``
     - ``BENCH FAIL ... antenna 0 frame 159: clean flag 1, expected 0``
   * - 98
     - ``test=trace``
     - ``Assertion failed in chios_smon_tb.dut.u_fifo: readout FIFO overflow``
   * - 100
     - all eleven
     - ``BENCH PASS`` in every run
   * - 109
     - ``test=gaps``
     - ``BENCH FAIL ... antenna 0 packet 27 (frame 156): written flag 1, expected 0``

A partition mutants run at commit 78363b4
(``signoff run signoff/smon_antenna.toml --only mutants``) drew the same
mutants and caught 30 of 30 in all modules and 19 of 20 in control logic
(100% and 95%, one other proved equivalent), with 100 as the only
survivor. Its check passed in 235 s, and its verdict line reads
``SIGNOFF PARTIAL smon_antenna (not signed off): 1 passed``, because no
other check ran.

The new checks add 11,019 clock cycles (1.1%) to the eleven runs, 7,399
in ``test=gaps`` to reach the right frame number and 3,620 in
``test=trace``, which is about 0.4 s at the bench's speed. The wall time
on the shared machine varies more than that. The eleven runs took 41.0 s
and 33.0 s in all before the change and 31.6 s and 36.2 s after it, against
the limit of 40 s.

Review of release 1.2's bench
-----------------------------

After release 1.2 the bench was strengthened where the release's draws had
left survivors, and judged on a second draw of each level
(``signoff run signoff/LEVEL.toml --only mutants --seed 2``, own
``--out``). The configured draw stays the one that CI runs. The RTL is
that of release 1.2 throughout, and no new check fails on it, so
``signoff/pending`` gains no row.

"Before" is release 1.2's bench: the configured draws from the release run
(``runs/recovery.rst``), the second draws from runs of their own. "After" is
the bench at the commit that adds this section, one run for each draw and
level (1,094 s and 1,026 s for the top, 797 s and 972 s for the partition,
all four sharing the machine). Each failure quoted is the first of the
mutant's run in the "after" check (``mutants/runs/NUMBER.log``, repeated by
``NUMBER.log.cmd``). Every run passes with no mutant on, in Verilator and in
the simulator.

Configured draw
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - top
     - 28 of 30
     - 28 of 30
     - 15 of 20
     - 17 of 20
   * - partition
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20

.. list-table::
   :header-rows: 1

   * - Survivor before
     - What it changed
     - Test that now catches it, or the reason
   * - top 102 (control)
     - ``apb_pslverr`` cleared instead of held in a main reset with no access, so the flag that ended a refused transfer falls before the next one
     - the APB monitor, which judges every access of every run (PREADY, PSLVERR and PRDATA against the interface) and checks that outside the access phase PREADY and PSLVERR keep the values that ended the last transfer. ``test=resets``: ``APB bus idle at 3332.259 ns with PREADY 1 and PSLVERR 0, expected 1 and 1 from the last transfer``
   * - top 95 (control)
     - the window's history read around a cut frame
     - the frames after a dropped frame are compared bin by bin (the specification now defines the history that the fold reads then, and the model computes it), and ``test=gaps`` leaves idle cycles around the dropped frames. ``test=gaps``: ``antenna 1 frame 154 slot 0 (bin 0): log power 11, model 6``
   * - top 104 (control)
     - ``~active`` taken out of the warm-up restart
     - survivor, no output can change. ``active`` is low with ``enable_steady`` high only in the frame after a cut start whose cut frame was not processed. That start is misplaced, so it restarts the warm-up itself, and the frame it begins is dropped, so ``good_frames``, the only reader, cannot count in it and is still 0 at the next frame start. Re-enabling an antenna and a frame start without sof behave the same with the mutant. Sign-off's proof stays undecided, also with ``patience = 10`` in a configuration of its own, because its proofs keep a CPU limit of 20 s
   * - top 0, 24, 94, 110
     - as in the first table of this record
     - survivors, for the reasons given there
   * - partition 100 (control)
     - the trace write-back address loaded in every cycle
     - survivor, equivalent by the reasoning in "Release run" above; sign-off's proof stays undecided with ``patience = 10`` for the same reason as 104

Second draw (seed 2)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control, before
     - Control, after
   * - top
     - 22 of 30 (bar 26: fails)
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - partition
     - 29 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20

.. list-table::
   :header-rows: 1

   * - Survivor before
     - What it changed
     - Test that now catches it, or the reason
   * - top 6
     - ``cfg_done`` of spine port 2 always high
     - ``test=coefficients``: a ``COEF_WRITE`` with one antenna enabled must wait for that antenna's valid gap. ``COEF_WRITE with antenna 2 alone enabled ends at cycle 26076, gaps from 26173``
   * - top 8
     - antenna 6 stops 16 slots late
     - ``test=trigger``: the source pauses every four samples around the end of the stop frame, and all partitions must agree on stopped in each pause. ``partitions disagree on stopped after the same samples (STATUS 0x0000bf02)``
   * - top 10
     - the end of the output stream always marked
     - ``test=trace``: a one-antenna trace readout behind a held, then slow, sink keeps readout busy until its last beat is taken. ``readout ends with 9 beats still to send (STATUS 0x00000000, IRQ_STATUS 0x02)``
   * - top 14
     - antenna 1 applies a command at the start of a dropped frame
     - ``test=restart`` and ``test=release``: a restart and a release meet an early frame start on antenna 1 and must apply one frame later. ``test=restart``: ``antenna 1 packet 28 (frame 0): written flag 0, expected 1``
   * - top 19
     - the freeze latency updated by a trigger with every antenna disabled
     - ``test=trigger``: such a trigger leaves ``FREEZE_LATENCY`` unchanged. ``FREEZE_LATENCY after a trigger with every antenna disabled reads 0x00000001, expected 0x00000004``
   * - top 24
     - configuration writes also reach antenna 5
     - ``test=mask``: a limit written to every antenna but 5 must not make antenna 5 hit. ``TRIGGER_SOURCE reads 0x021, expected antennas 0x01``
   * - top 99 (control), partition 14
     - the trace's frame number loaded on the wrong condition
     - ``test=warmup``: a trace readout of all eight antennas right after a main reset names frame 0 and returns the words kept from before it. ``antenna 3 trace beat 0 after the main reset: ... seq 4294967048 ...`` (partition: antenna 0)
   * - top 3
     - ``pipe_reset`` of antenna 4's FFT never high
     - survivor, no port shows it. A reset of 14 cycles or more clears the framing registers by shifting, and after the shortest reset a stale end-of-frame marker can only start one extra frame when the antenna is next enabled. That frame carries the number of the first frame after the enable and is written over by it in the same slot, in warm-up. The new short main reset of ``test=resets`` passes with the mutant, and so did pulses at 31 offsets across a frame boundary of antenna 4 (0 to 120 cycles after slot 200), tried on a scratch copy of the bench
   * - top 23
     - the mask register file read on every cycle
     - survivor, no output can change. The read data is used only with ``read3_valid``, the request, read and load of a valid read fall on edges that are open in both designs, and a write never meets a valid read of its word (the collision hold), so the data loaded is the same read
   * - top 103 (control)
     - trace headers and trailers also step ``header_seq`` and ``frame_index``
     - survivor, no output can change: a trace packet uses neither, and both are loaded again before every antenna's packets
   * - partition 97 (control)
     - the readout's gate always open
     - survivor, no output can change. An extra edge comes only after a cycle with ``wake`` and ``active`` low, where the registered start and credit are 0, so every register keeps its value, and the outputs load only on a valid delay stage
   * - partition 92 (control)
     - the statistics gate opened by every mask write request
     - survivor. A mask write or trace read that arrives while the unit is idle is done one cycle sooner: ``cfg_done`` stays within the four cycles that the interface allows, and a limit may apply one frame earlier, which it leaves open. The change is timing that the specification does not fix, so no test can reject it
   * - partition 102 (control)
     - the mask write's collision hold removed
     - survivor. The read and write of the same word meet on one edge, and the register file's model returns the old word, so the data are the same and only ``cfg_done`` comes a cycle earlier, inside the four allowed. The RTL's own assertion (``mask_collision``) catches it, but the mutated design carries no assertions

``test=resets`` also checks each reset alone, each in traffic, an access
in the first cycle after each reset, unmapped reads and writes, writes to
read-only and reads of write-only registers, and a main reset pulse shorter
than a ``clk`` period in full traffic. The monitor fails a run in which it
saw none of its twelve reset and refusal cases.

Bench time
----------

The new checks add about 1% of clock cycles. On this machine, back to back
with other work running (load 3 to 5), the eleven runs took 44.9 s against
45.7 s for release 1.2's bench, so both are now over the 40 s that sign-off
asks for. Earlier records measured release 1.2's bench at 31.6 s to 36.2 s.
The bench check passes with a note to that effect. This is a listed
weakness, not a check that passes.

Weaknesses found
----------------

- Whether a fault in the window history shows up depends on gap timing:
  only the spaced frames of ``test=gaps`` reach it.
- The register-file models return the old word when a read and a write of
  one word meet, so no run can show a broken collision hold.
- In normal traffic the trace check accepts a header one frame old; only
  the readout right after a main reset pins the frame exactly.
- STATUS reads take 60 to 70 cycles when other polls share the APB, so a
  short difference in STATUS can pass between two reads.
- The monitor does not predict the live bits of STATUS, IRQ_STATUS and
  ERROR_DETAIL once a capture has started, ``FRAME_COUNT`` (checked by the
  tests), the trigger registers after the first arm, the normal PREADY
  latency, or PRDATA of a write.

Bench time, continued
---------------------

The eleven runs now take 32.7 s with the machine busy, against 41.6 s for
the bench before, and every draw at both levels catches the same mutants.
The record Bench time gives the changes, each run's cycles and seconds, and
the draws.

Release 1.5
-----------

The repairs of ``runs/repair.rst`` changed the RTL, so both configured
draws picked other mutants. Before the release run, with the repaired RTL
and its bench (commit fdac946), the top caught 29 of 30 and 16 of 20, and
the partition 30 of 30 and 18 of 20, both above their bars.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changed
     - Test or reason
   * - top 25 (all)
     - bit 4 of the FFT requantizer's saturation value in ``u_ant7``
     - survivor, no input reaches the saturation (as 24 before)
   * - top 94 (control)
     - a trace register-file read enable stuck at 1
     - survivor, extra reads whose data nothing uses (as before)
   * - top 103 (control)
     - ``~active`` taken out of the warm-up restart
     - survivor, as 104 in "Review of release 1.2's bench"
   * - top 105 (control)
     - ``!stop_pending`` taken out of the end of a pending restart or release
     - survivor, no output can change. Settling also needs every enabled partition's ``cmd_pending`` low, and a writer clears its ``stop_armed`` on the edge at which it drops ``cmd_pending``. No trigger is taken from the command's request to the end of settling, and the freeze latency count of a trigger just before the request ends within 15 cycles, while no writer takes the command before its applied frame has passed the FFT, at least 256 cycles after the issue
   * - top 110 (control)
     - a clock gate enable of the statistics unit stuck at 1
     - survivor, only power changes (as before)
   * - partition 92 (control)
     - ``cmd_pending`` held a cycle after the writer has taken the command
     - the partition's capture bench (``tests/unit/backend/tb_antenna_capture.sv``): ``stopped cleared a cycle before cmd_pending``. The top-level bench cannot see it, because the end of a pending command and the first trigger taken after it move by one cycle, which the interface does not fix, and sign-off refuses a bench that reads the partition's ports through the top. A check of that kind failed sign-off's ``design`` check (``fail bench/inside``) and was taken out
   * - partition 103 (control)
     - the trace write-back address loaded in every cycle
     - survivor, as partition 100 in "Review of release 1.2's bench"

Release 1.6
-----------

The repairs of ``runs/capture.rst`` changed the RTL again, so the draws
moved. In the release run of commit 3c528a6 the top caught 29 of 30 and 17
of 20, and the partition 30 of 30 and 18 of 20, both above their bars.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changed
     - Test or reason
   * - top 25 (all)
     - bit 4 of the FFT requantizer's saturation value in ``u_ant7``
     - survivor, no input reaches the saturation (as before)
   * - top 94 (control)
     - a trace register-file read enable stuck at 1
     - survivor, extra reads whose data nothing uses (as before)
   * - top 104 (control)
     - ``~active`` taken out of the warm-up restart in ``u_ant0``
     - survivor, no output can change. A frame that is not processed either started with enable low, which also clears ``enable_steady``, or started at a cut start, which restarts the warm-up itself and is dropped, so no good frame is counted before the next frame start (as 103 in release 1.5)
   * - top 106 (control)
     - ``!stop_pending`` taken out of the end of a pending restart or release
     - survivor, as 105 in release 1.5; the held-command flags leave that argument unchanged
   * - partition 92 (control)
     - ``cmd_pending`` held a cycle after the writer has taken the command
     - the partition's capture bench, as in release 1.5
   * - partition 103 (control)
     - the trace write-back address loaded in every cycle
     - survivor, as before

Release 1.8
-----------

The numbering repairs of ``runs/frame_numbers.rst`` changed the RTL, so
the draws moved again. In the release run of commit ab36670 the partition
caught 30 of 30 and 18 of 20, and the top 29 of 30 and 16 of 20, all above their bars.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changed
     - Test or reason
   * - top 25 (all)
     - bit 4 of the FFT requantizer's saturation value in ``u_ant7``
     - survivor, no input reaches the saturation (as before)
   * - top 94 (control)
     - a trace register-file read enable stuck at 1
     - survivor, extra reads whose data nothing uses (as before)
   * - top 97 (control)
     - ``hit_seen`` of ``u_ant0``'s statistics unit never cleared at slot 0
     - case 7f of ``test=mask`` (commit 369e3aa, after the release run): a mask hit 256 frames after the last frame that raised the trigger, at the same slot, must trigger. With the mutant applied by hand: ``case 7f: STATUS 0x0000ff04, TRIGGER_FRAME 267 after a hit in frame 266, expected frozen and trigger frame 266``. Before release 1.8 a restart numbered the partitions' frames from 0 again, so frame numbers came round quickly; now they repeat only after 256 frames
   * - top 104 (control)
     - ``~active`` taken out of the warm-up restart in ``u_ant0``
     - survivor, as in release 1.6
   * - top 106 (control)
     - ``!stop_pending`` taken out of the end of a pending restart or release
     - survivor, as in release 1.6
   * - partition 92 (control)
     - ``cmd_pending`` held a cycle after the writer has taken the command
     - the partition's capture bench, as in release 1.5
   * - partition 104 (control)
     - the trace write-back address loaded in every cycle
     - survivor, as partition 103 in release 1.6
