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

We applied each mutant by hand to a copy of the RTL, in all eight
partitions as the draw does, and ran the affected run on the simulator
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
