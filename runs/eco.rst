Reset ECO of the partition
==========================

This is the record of the functional ECO that release 1.3 puts on release
1.2 (commit 9cad361). Its release run, ``make signoff`` from a clean
checkout, has not been made yet, so no figure below is a sign-off figure of
the ECO. The figures come from the runs named with them, on release 1.2's
databases of its own release run.

The ECO clears the read request register of eight macro wrappers in the
partition while the main reset is low. Synthesis gates each wrapper's output
register with a read flag that follows that request register, so ten inferred
clock gates of release 1.2 take their enable from these flags. With the
change, every gate enable and every control output of the partition is known
after the shortest main reset that ``doc/interface.rst`` allows. It adds no
register, and in the netlist it is one AND2 on the D pin of each of the eight
registers.

``eco/rtl.patch`` is the RTL change, relative to the repository root. The
RTL under ``rtl/`` stays that of release 1.2, and ``make eco-source``
writes the patched copy to ``build/eco/source/`` with design files that name
it (``scripts/eco_design.py``). ``eco/edit_netlist.py NETLIST OUTPUT``
makes the same change on a netlist of the partition (synthesized, placed or
routed) and names the reset net that it took in each unit; the layout stage
``flow/smon_antenna/eco.tcl`` makes it on the routed database.

Shortest main reset
-------------------

The top's synchronizer ``u_reset_main`` is two flops cleared at once by
``rst_n``, and its second flop is the partitions' ``rst_n``. A pulse on
``rst_n`` that falls and rises between two ``clk`` edges clears both flops.
The first edge after the rise sets the first flop and the second edge the
second one, so the partition's ``rst_n`` is low at exactly two rising edges
of ``clk``. A pulse that covers an edge adds that edge. The partition
registers ``rst_n`` once more (``reset_n``), so its units see the reset at
the next two edges.

The RTL run of the check counts the edges at ``u_ant0.rst_n``: two for a
pulse between edges, and three when the pulse was widened over one edge::

    FAIL reset-x: the partitions saw 3 clk edges of reset, not 2, simulator exit 1

Cause
-----

A wrapper's read flag follows its request register (``chip_enable`` of
the single-port memories, ``read_enable`` of the register files), which
follows the unit's request. None of the three has a reset. The flag needs
two gated edges after the request is known, and with two edges of reset it
does not get them:

- In the window, ``u_memory_gate`` opens on ``~rst_n`` and runs at both
  edges of reset, then shuts. The request register takes the still unknown
  request at the first and the flag takes the unknown request register at
  the second.
- In the spectrogram and the statistics, ``gate_enable`` resets to 1, so the
  unit gate runs at the second edge of reset and one edge after it. At the
  second edge the request register takes an unknown request, and at the
  edge after reset the flag takes the unknown request register.

The unit gate then stays shut, and the flag keeps its unknown value until
the first read. A reset on the flag alone was tried first. It mended the
window's four gates, but the edge after reset reloads the spectrogram's and
the statistics' flags from their request registers::

    FAIL reset-x netlist: 6 of 36 clock gates with an unknown ENA or GCLK after a reset of 2 clk edges (192 of 1152 samples)

Clearing the request register instead needs no change to the unit gates,
because all three are open during reset. The request register is cleared at
the first gated edge of reset and the flag follows it at the next one. The
patch ANDs each wrapper's request input with the unit's ``rst_n``, which
leaves the wrappers and the FFT untouched.

.. list-table:: Registers of the ECO
   :header-rows: 1

   * - Register (RTL and netlist)
     - Read flag
     - Inferred gates
   * - ``u_window.g_history[0].u_history.chip_enable``
     - ``u_window.g_history[0].u_history.read_returning``
     - ``u_window.clockgate$_1``
   * - ``u_window.g_history[1].u_history.chip_enable``
     - ``u_window.g_history[1].u_history.read_returning``
     - ``u_window.clockgate$_2``
   * - ``u_window.g_history[2].u_history.chip_enable``
     - ``u_window.g_history[2].u_history.read_returning``
     - ``u_window.clockgate$_3``
   * - ``u_window.u_coefficients.chip_enable``
     - ``u_window.u_coefficients.read_returning``
     - ``u_window.clockgate$_4``
   * - ``u_spectrogram.u_buffer_low.chip_enable``
     - ``u_spectrogram.u_buffer_low.read_returning``
     - ``u_spectrogram.clockgate$_1``, ``$_2``
   * - ``u_spectrogram.u_buffer_high.chip_enable``
     - ``u_spectrogram.u_buffer_high.read_returning``
     - ``u_spectrogram.clockgate$_3``, ``$_4``
   * - ``u_statistics.u_trace.read_enable``
     - ``u_statistics.u_trace.read_returning``
     - ``u_statistics.clockgate$_5``
   * - ``u_statistics.u_mask.read_enable``
     - ``u_statistics.u_mask.read_returning``
     - ``u_statistics.clockgate$_7``

In the netlists the registers carry synthesis suffixes (``$_DFF_P_``,
``$_SDFF_PP0_``, ``$_SDFF_PP1_``). In release 1.2 an ``SDFF`` suffix on
these registers or their flags comes from other logic on D that synthesis
reads as a synchronous clear or set (a write enable, ``log_valid``), not
from a reset.

Check
-----

``make check-reset-x`` now runs with the shortest main reset. The RTL run
drops ``rst_n`` of the whole design for a quarter of a ``clk`` period before
the first edge. It checks the ``clk`` outputs from the end of the main reset
on, and the APB outputs from the end of the APB reset, which is held for
four ``pclk`` cycles as before. The netlist run holds the partition's
``rst_n`` for two edges and, besides ENA and GCLK of every clock gate,
checks the partition's control outputs (``cfg_done``, ``frame_start``,
``frame_error``, ``trig``, ``stop_armed``, ``stopped``, ``rd_valid``,
``rd_header``, ``rd_last``).

Results
-------

Release 1.2's synthesized netlist fails the check on the ten gates, and its
routed netlist gives the same line::

    FAIL reset-x netlist: 10 of 36 clock gates with an unknown ENA or GCLK after a reset of 2 clk edges (320 of 1152 samples), simulator exit 1 (log build/ownchecks/reset_x_netlist/run.log)

The patched partition, synthesized afresh from a clean clone, passes::

    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 0 s)

The RTL run passes on release 1.2 and on the patched RTL alike, because an
unknown condition of an RTL ``if`` holds the register, and no output shows
the flags::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 1 s)

.. list-table:: Netlists of the partition with the short reset
   :header-rows: 1

   * - Netlist
     - Check
     - Equivalence to the patched RTL
     - Cells
   * - release 1.2, synthesized
     - FAIL, 10 of 36 gates
     - not run
     - 31,981
   * - release 1.2, synthesized, with ``edit_netlist.py``
     - PASS
     - equivalent
     - 31,989
   * - patched RTL, synthesized afresh
     - PASS
     - equivalent
     - 32,309
   * - release 1.2, routed
     - FAIL, 10 of 36 gates
     - not run
     - 37,922 instances
   * - release 1.2, routed, with ``edit_netlist.py``
     - PASS
     - not run
     - 37,930 instances

The edited netlist is not equivalent to release 1.2's RTL (the first
difference is the read enable of ``u_trace``'s macro), so the proof sees
the change.

Synthesis of the patched RTL gives 328 cells more than release 1.2, though
the change itself is eight gates. Synthesis is repeatable (release 1.2's RTL
gave its netlist again to the byte), but at the highest effort any change
moves its optimization: the FFT, whose RTL is untouched, grew by 201 cells
and the window by 118. The ECO on release 1.2's netlists adds eight cells.

.. list-table:: Cells after synthesis, by unit
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Patched RTL
     - Change
   * - FFT
     - 18,558
     - 18,759
     - +201
   * - control
     - 383
     - 379
     - -4
   * - input stage
     - 379
     - 384
     - +5
   * - partition level
     - 89
     - 90
     - +1
   * - power and log
     - 1,475
     - 1,481
     - +6
   * - readout
     - 707
     - 700
     - -7
   * - spectrogram
     - 2,175
     - 2,177
     - +2
   * - statistics
     - 1,261
     - 1,267
     - +6
   * - window
     - 6,954
     - 7,072
     - +118
   * - **total**
     - 31,981
     - 32,309
     - +328

The bench (``scripts/bench.sh``) passes all 11 runs on the patched RTL, and
so do the unit benches of the back end, the FFT, the input stage and the top.
The window's unit bench stops at its lint step on release 1.2's RTL and on
the patched RTL alike (an initial value on ``checks_armed`` that the
installed lint version rejects). Built and run without that step, it passes
on both. The patch adds no lint warning to the three units.

ECO cells
---------

Each register takes an AND2 between its D pin and the net that drove it,
with the partition's reset in true polarity on the other input. Only the D
pin moves, because some of these nets have other loads. The registers are
scan flops, so the scan path through SI is unchanged.

.. list-table:: ECO on release 1.2's routed netlist
   :header-rows: 1

   * - Register
     - Net on D now
     - Its driver
     - Added
     - Reset net taken
   * - ``u_window.g_history[0].u_history.chip_enable``
     - ``u_window._07978_``
     - AO32x1 (2 loads)
     - AND2x2
     - ``net1044``
   * - ``u_window.g_history[1].u_history.chip_enable``
     - ``u_window._07979_``
     - AO32x1
     - AND2x2
     - ``net1044``
   * - ``u_window.g_history[2].u_history.chip_enable``
     - ``u_window._07980_``
     - AO32x1
     - AND2x2
     - ``net1044``
   * - ``u_window.u_coefficients.chip_enable``
     - ``u_window._07966_``
     - OR2x2 (2 loads)
     - AND2x2
     - ``net1044``
   * - ``u_spectrogram.u_buffer_low.chip_enable``
     - ``u_spectrogram._2097_``
     - AO21x1
     - AND2x2
     - ``net1024``
   * - ``u_spectrogram.u_buffer_high.chip_enable``
     - ``u_spectrogram._2095_``
     - AO21x1
     - AND2x2
     - ``net1024``
   * - ``u_statistics.u_trace.read_enable``
     - ``u_statistics._1269_``
     - OR2x2
     - AND2x2
     - ``net1032``
   * - ``u_statistics.u_mask.read_enable``
     - ``net718``
     - INVx1 (8 loads)
     - AND2x2
     - ``net1032``

The reset nets are those with the most loads in each unit among the nets an
odd number of inverters after the QN of ``reset_n$_DFF_P_``. Where a
driver has no other load, it can be swapped for a cell that takes the reset
as well (the trace request's OR2 for an OA21), which saves that AND2.

Layout ECO
----------

``make eco`` runs ``flow/smon_antenna/eco.tcl`` on release 1.2's routed
partition database (``build/smon_antenna/final.odb``) and writes the ECO's
database, DEF and netlist to ``build/eco/smon_antenna/``, then its GDS, its
abstract and one timing view per corner, each corner in a session of its
own. The top keeps release 1.2's DEF and netlist, copied to
``build/eco/chios_smon/``, and its GDS is merged again with the changed
partition.

The stage adds each AND2 beside its register, with every other instance
locked during legalization, and takes the reset from the nearest net of the
true-polarity reset. Only the touched nets are routed again. It stops if a
released cell moved, if any pin but the eight D pins changed its net, if a
clock wire moved, or if pins or outline changed. On release 1.2's
databases (development run of the stage, 19 s, detailed routing 2.3 s):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - cells added
     - 8 AND2x2_ASAP7_75t_R (``eco_reset_0`` to ``_7``), 0.34 to 2.09 um from their registers
   * - fill
     - 9 fill cells removed where the new cells go, 13 added in the gaps that wider decaps left
   * - nets routed again
     - 8 new and 12 existing (the eight old D nets' drivers and four reset nets); no other wire moved
   * - router violations, antennas, wiring, placement
     - 0, 0, 0, clean
   * - worst setup at SS, hold at SS, hold at FF
     - +29.0, +29.3, +9.1 ps, as release 1.2's route stage reports
   * - paths through the new cells
     - setup +234.7 ps, hold +99.6 ps at SS and +41.4 ps at FF
   * - abstract and views
     - LEF equal to release 1.2's; Liberty views differ by 0.7 um2 of area and 0.01 ps in a few table entries
   * - scan, SLVT, routed floorplan rules
     - both chains shift (3,450 flops each), pass, pass

``make check-reset-x`` with the ECO's netlists, run at commit 32c4aee on
the ECO stage's output from release 1.2's databases, passes on the patched
RTL, on the patched RTL synthesized afresh and on the ECO's routed netlist,
and fails on release 1.2's synthesized netlist in the same run::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 1 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/eco/synth/smon_antenna/synth.v, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, .../eco/smon_antenna/final.v, 0 s)
    FAIL reset-x netlist: 10 of 36 clock gates with an unknown ENA or GCLK after a reset of 2 clk edges (320 of 1152 samples), simulator exit 1

The stage repeats the macro pin-access blockages of the routing stage. The
routing stage stays as release 1.2 has it, so the lines are not shared.

Trial on release 1.2's databases
--------------------------------

Before the release run we ran the ECO's checks on the databases of release
1.2's own release run (commit 9cad361, ``runs/recovery.rst``), in a clone
of commit 3cede58 whose ``build/`` took those databases and the layout
stage's output. These are trial figures, not the run of record.

Equivalence of the ECO's routed partition against the patched RTL, by the
equivalence checker with scan held off and the scan outputs left out:

.. list-table::
   :header-rows: 1

   * - Netlist against RTL
     - Job
     - Result
   * - release 1.2 routed, release 1.2 RTL
     - release 1.2's synthesis hints
     - equivalent, 2.5 minutes
   * - ECO routed, patched RTL
     - release 1.2's synthesis hints
     - no answer after 17 minutes ("no relation between the registers was found")
   * - ECO routed, patched RTL
     - hints of the patched RTL's fresh synthesis
     - no answer after 17 minutes, as above
   * - ECO routed, patched RTL
     - no hints
     - equivalent, 15 minutes

The ECO's job (``tools/jobs/smon_antenna_eco.yaml``) therefore names no
hints, and ``make equivalence-eco`` runs it.

Sign-off of the partition's ECO configuration, without ``--record``
(``signoff run signoff/smon_antenna_eco.toml -j 8``, 35 minutes)::

    PASS  frozen       6 of 6 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL smon_antenna_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

``record`` fails only because ``runs/signoff.csv`` has no row for the ECO
yet, which the release run's ``--record`` writes. The mutants on the
patched RTL, in this run and in the top's, leave the survivors of the
configured draws of ``runs/mutants.rst`` (top 0, 24, 94, 104, 110; in the
partition the write-back address mutant, numbered 101 here). A first trial had failed
``frozen`` as well, on an exception for fill cells that matched no change
(removed and added fill is no change to ``frozen``), and the exception was
taken out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``runs/recovery.rst``)
     - ECO, trial
   * - cells added, removed, resized, moved; nets routed again
     -
     - 8, 0, 0, 0; 20
   * - worst setup at SS, hold at FF
     - +36.3 ps, +8.8 ps
     - +36.2 ps, +8.8 ps
   * - power at the sustained workload
     - 76.29 mW
     - 76.29 mW
   * - static drop VDD, VSS
     - 0.53%, 0.59%
     - 0.53%, 0.59%
   * - cells after synthesis (``synth_cells``, the patched RTL synthesized afresh)
     - 31,981
     - 32,309

Sign-off of the top's ECO configuration, without ``--record`` and before
its ``[frozen]`` start was changed (``signoff run
signoff/chios_smon_eco.toml -j 8``, 62 minutes)::

    PASS  drc          3 of 3 items passed, 3699 s
    FAIL  levels       0 of 1 items passed, 0 s
    ERROR goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL chios_smon_eco (not signed off): 26 passed; failed: frozen, levels, goals, record; not applicable: lock, antenna, rebuilt, faults

- ``frozen`` stopped with "frozen.start is the final layout itself",
  because the ECO's top DEF is release 1.2's byte for byte. The
  configuration now starts from release 1.2's routed top netlist, and
  ``--only frozen`` on the same databases passes: ports, netlist, clock
  tree and logic with 0 changes, ``cells_added`` 0.
- ``goals`` had no ``cells_added`` without ``frozen``, ``levels`` failed
  because the partition's trial report says FAIL (on ``record`` alone), and
  ``record`` has no row yet. The release run's ``--record`` answers the last
  two.
- Every other check passed: worst setup +73.2 ps at SS and hold +6.2 ps at
  FF, power 614.6 mW, drop 1.05% VDD and 1.38% VSS, as release 1.2.

Own checks on the ECO's databases (the make targets with the ECO's netlists
and DEFs, as ``make signoff`` runs them):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (``runs/recovery.rst``)
     - ECO, trial
   * - SLVT share, partition and top
     - 6.3%, 5.9%
     - 6.3% of 37,919 cells, 5.9% of 14,206 cells
   * - floorplan rules, routed partition and top, chains included
     - pass
     - pass (partition 58.7% utilization, 2 chains of 3,450 flops; top 89.9%, 18 chains)
   * - scan shift, partition and all 18 chains of the top
     - 2 of 2, 18 of 18
     - 2 of 2, 18 of 18
   * - flat timing, least inside a partition: SS setup, SS hold, SS gating setup, SS gating hold, FF hold, FF gating hold
     - +36.3, +28.6, +239.1, +148.8, +8.8, +76.3 ps
     - +36.2, +28.6, +240.2, +148.8, +8.8, +76.3 ps
   * - flat timing, least on the boundaries: SS setup, FF hold
     - +83.7, +23.3 ps
     - +83.7, +23.3 ps (``u_ant6`` scan output, ``u_ant7`` ``rx7_sof``)
   * - idle over sustained standard-cell power of the whole design
     - 4.5% (9.65 of 216.00 mW)
     - 4.5% (9.66 of 216.10 mW), on the patched RTL's run
   * - hand-off views of the ECO (``scripts/handoff.sh`` with the ECO's partition and top)
     - read back, top setup +73.16 ps and hold +6.18 ps
     - every view read back (Result: PASS), top setup +73.16 ps and hold +6.18 ps; not compared with the ECO's top sign-off, which had no report yet

Open points
-----------

- With synthesis hints, the equivalence checker gave no answer on the
  edited placed and routed netlists (see the trial above). Without hints it
  proves the routed netlist; the placed one was not tried again.
- The FFT's three delay-line flags (``u_fft.clockgate$_1`` to ``$_3``) have
  no reset either. They are known after two edges because ``advance`` is
  cleared by reset without a register, and the memory gate runs at the edge
  after reset, which carries the cleared request into the flag. A shorter
  run of that gate would expose them again.
- ``u_statistics.read3_clean`` has no reset and feeds
  ``u_statistics.clockgate$_2`` and ``$_3`` through an AND with
  ``read3_valid``, which has one, so those enables are known.
- In the routed netlist ``scan_out`` is unknown in functional mode after
  reset, since the chains end on registers without reset. The netlist run
  does not count it as a control output.
