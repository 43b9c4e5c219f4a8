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
     - PSLVERR dropped only in idle and setup cycles, where APB leaves it undefined; every transfer end was checked in a sweep of access times around ``rst_n``
   * - 95 (control)
     - a window history read around a cut frame; it most likely changes only the three frames after a dropped frame, which the model does not compute exactly
   * - 104 (control)
     - the warm-up restart on an inactive frame; re-enabling an antenna and a frame start without sof both behave the same with the mutant, and no port difference was found

Release run
-----------

In the ``make signoff`` run of ``runs/release.rst`` the top's draw left the
same seven survivors as above. The partition's own draw passed its bars
and left four survivors, for which no better test has been written yet:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
   * - 28 (all)
     - ``slot_clean[31]`` stuck at 1 where the readout picks a slot's clean flag (``smon_readout.sv`` line 123)
   * - 98 (control)
     - ``credits > 1`` turned into ``credits > 0`` in the readout's room for two beats (``smon_readout.sv`` line 94)
   * - 100 (control)
     - ``read3_valid & read3_clean`` stuck at 1 in the statistics update address (``smon_statistics.sv`` line 276)
   * - 109 (control)
     - ``guard_state == PASS`` stuck at 1 in the window's order check (``smon_window.sv`` line 371)
