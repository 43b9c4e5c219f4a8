Reset ECO of the partition
==========================

This is the record of the functional ECO that release 1.3 puts on release
1.2 (commit 9cad361), and of release 1.3's release run, ``make signoff``
from a clean checkout of commit 86b7baf (`Release run`_). Figures before
that section come from the runs named with them, on release 1.2's databases
of its own release run.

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

Release run
-----------

``make signoff`` ran once from a clean clone of commit 86b7baf with an
empty ``build/`` folder and an empty ``HOME``, at 8 threads (``make signoff
THREADS=8``). It rebuilt release 1.2 from its sources to GDS, applied the
ECO, signed off both ECO configurations with ``--record`` and ran every own
check on the ECO's databases. It took 146 minutes, while the
partition's ``--release`` run (4 threads) and then the top's (6 threads)
shared the machine, and ended with ``make signoff: no step failed``.

Release 1.2's routed DEFs, netlists and GDS of both levels came out byte
for byte those of its own release run at commit 9cad361
(``runs/recovery.rst``), and the ECO's partition DEF and netlist those of
the stage's development run above.

Verdict lines::

    SIGNOFF PASS smon_antenna_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``--record`` wrote 19 figures of the partition and 20 of the top to
``runs/signoff.csv`` (rows ``smon_antenna_eco`` and ``chios_smon_eco``).
``lock`` had no locked copy to compare in the clean clone, as in every
release run. The ``[frozen]`` and goal lines::

    smon_antenna_eco frozen: ports, clock_tree, placement, pins, pin_order, outline: 0 changes each
    smon_antenna_eco figures: cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20
    smon_antenna_eco goals: die_area_um2 20424 (at most 20950), cells_added 8 (at most 40)
    chios_smon_eco frozen: ports, netlist, clock_tree, logic: 0 changes each
    chios_smon_eco figures: cells_added 0, cells_removed 0, cells_resized 0
    chios_smon_eco goals: bench_bins_per_valid_cycle 1 (at least 1), bench_max_trigger_freeze_cycles 4 (at most 5), die_area_um2 1.8819e+05 (at most 1.927e+05), cells_added 0 (at most 0)
    chios_smon_eco levels: build/signoff/smon_antenna_eco/report.json says PASS

The top's ``[frozen]`` starts from release 1.2's routed top netlist, not
its routed DEF: the ECO leaves the top's DEF as release 1.2 has it, byte for
byte, and sign-off refuses a start that is the final layout itself. It
therefore holds ports, netlist, clock tree and logic, and not placement,
pins, pin order or outline, which the top's unchanged DEF keeps by
construction.

Own checks, as the run printed them::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/eco/synth/smon_antenna/synth.v, 1 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/eco/smon_antenna/final.v, 1 s)
    PASS slvt build/eco/smon_antenna/final.def: 6.3% of 37919 cells, limit 25%
    PASS slvt build/eco/chios_smon/final.def: 5.9% of 14206 cells, limit 25%
    PASS scan-shift build/eco/smon_antenna/final.v: 2 of 2 chains shift, 3482 cycles at 100 MHz
    PASS scan-shift build/eco/chios_smon/final.v: 18 of 18 chains shift, 3482 cycles at 100 MHz
    PASS utilization: cells, taps and macros 11633 um2 over core 19811 um2 = 58.7%, limit 70%
    PASS scan chains: 2 chains of 3450 to 3450 flops, 0 flops off chain
    PASS utilization: cells, taps and macros 165706 um2 over core 184252 um2 = 89.9%, limit 95%
    PASS channels: 9.94 to 9.94 um between partitions, limit 10.0 um
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 4.5% (limit 15%)
    Verdict: EQUIVALENT (exit 0): ... (build/eco/smon_antenna/final.v against the patched RTL, 5 minutes)

The floorplan check passed every rule on both routed levels (a few of its
lines shown). The idle check gave 216.10 mW of standard cells at the
sustained workload and 9.66 mW in idle (top's own cells 4.33 and 2.37 mW,
the eight partitions' 211.77 and 7.29 mW). The flat-timing table is in the
before-and-after table below.

After the run, in the same checkout, ``make check-reset-x
RESET_X_NETLISTS="build/synth/smon_antenna/synth.v build/smon_antenna/final.v"``
ran the check on release 1.2's RTL and on its synthesized and routed
partition netlists::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 0 s)
    netlist smon_antenna: 31992 instances, 109 LVT and SLVT cell kinds on RVT models, 36 clock gates (25 inferred)
    FAIL reset-x netlist: 10 of 36 clock gates with an unknown ENA or GCLK after a reset of 2 clk edges (320 of 1152 samples), simulator exit 1
    netlist smon_antenna: 37922 instances, 115 LVT and SLVT cell kinds on RVT models, 36 clock gates (25 inferred)
    FAIL reset-x netlist: 10 of 36 clock gates with an unknown ENA or GCLK after a reset of 2 clk edges (320 of 1152 samples), simulator exit 1

The first netlist is release 1.2's synthesized partition
(``build/synth/smon_antenna/synth.v``), the second its routed partition
(``build/smon_antenna/final.v``). The RTL run passes on release 1.2's RTL
as on the patched RTL, since an unknown condition of an RTL ``if`` holds
the register.

Release bars
------------

``signoff run --release`` ran on each ECO configuration in the same
checkout, each with an output folder of its own (the partition at 4 threads
while the top's sign-off ran, the top at 6 threads while the own checks
ran)::

    SIGNOFF PASS smon_antenna_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``record`` compared 21 figures of the partition and 22 of the top with the
rows that the release run had just written, and passed at both levels;
``levels`` of the top read the partition's report of the release run
(PASS). The partition's run took 60 minutes, the top's 69. The partition's mutants
left survivor 101 (the write-back address mutant of ``runs/mutants.rst``,
numbered 100 there), and the top's 0, 24, 94, 104 and 110, the survivors
of the configured draw in ``runs/mutants.rst``; both passed the bar.

``make handoff THREADS=4`` in the same checkout (16 minutes) built the
hand-off views of the ECO's partition and of the top into
``build/handoff/``, read each back and ended with ``Result: PASS``. The
top's timing, read back from its netlist, SPEF and the handed-over
functional SDC of each corner alone with the ECO's partition Liberty::

    PASS  chios_smon (timing)  setup at SS +73.16 ps; hold at FF +6.18 ps; sign-off setup +73.16 ps, hold +6.18 ps on the same layout
    Top hold at FF: +6.18 ps from apb_pwdata[17] to u_bridge_apb.request_wdata[17]$_DFF_P_/D with the handed-over constraints of that corner alone.

Release 1.2's handed-over SDC, without drivers, had read -3.75 ps of FF
hold at the same input; the SDC of each corner now carries sign-off's 285
input drivers and 121 output loads.

Before and after
----------------

Release 1.2's figures come from its release run (``runs/recovery.rst``),
release 1.3's from the release run above. Slack in ps at the corner named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 (ECO)
   * - verdict, partition and top
     - OPEN (goals of release 1.2), OPEN (levels)
     - PASS, PASS
   * - partition cells added, removed, resized, moved; nets routed again
     - (release)
     - 8, 0, 0, 0; 20
   * - top cells added, removed, resized
     - (release)
     - 0, 0, 0 (DEF unchanged)
   * - partition placed cells, cell area
     - 37,911, 5,771.27 um2
     - 37,919, 5,771.97 um2
   * - partition wire length, vias
     - 187,514 um, 340,432
     - 187,569 um, 340,511
   * - worst setup at SS: partition, top
     - +36.3, +73.2
     - +36.2, +73.2
   * - worst hold at FF: partition, top
     - +8.8, +6.2
     - +8.8, +6.2
   * - worst hold at SS: partition, top
     - +28.6, +19.4
     - +28.6, +19.4
   * - flat, inside a partition: SS setup, SS hold, FF hold, SS gating setup, SS gating hold, FF gating hold
     - +36.3, +28.6, +8.8, +239.1, +148.8, +76.3
     - +36.2, +28.6, +8.8, +240.2, +148.8, +76.3
   * - flat, top to partition: SS setup, SS hold, FF hold
     - +141.6 (``u_ant5``), +64.9 (``u_ant7``), +23.3 (``u_ant7``)
     - +141.6 (``u_ant5``), +64.9 (``u_ant7``), +23.3 (``u_ant7``, ``rx7_sof``)
   * - flat, partition to top: SS setup, SS hold, FF hold
     - +83.7 (``u_ant6``), +96.8 (``u_ant0``), +52.9 (``u_ant0``)
     - +83.7 (``u_ant6``, ``scan_out[13]``), +96.8 (``u_ant0``), +52.9 (``u_ant0``)
   * - flat, gating checks across the boundary
     - no path
     - no path
   * - static drop, partition VDD, VSS (limit 1%)
     - 0.53%, 0.59%
     - 0.53%, 0.59%
   * - static drop, top VDD, VSS at 40 um bumps (limit 2%)
     - 1.05%, 1.38%
     - 1.05%, 1.38%
   * - power at the sustained workload, partition, top
     - 76.29 mW, 614.60 mW
     - 76.29 mW, 614.62 mW
   * - standard cells of the whole design at the sustained workload, in idle; idle ratio (limit 15%)
     - 216.00 mW, 9.65 mW; 4.5%
     - 216.10 mW, 9.66 mW; 4.5%
   * - four-state reset check after the shortest main reset
     - FAIL on the synthesized and routed partition netlists, 10 of 36 gates
     - PASS on the synthesized and routed partition netlists
   * - SLVT share, partition and top
     - 6.3%, 5.9%
     - 6.3% of 37,919 cells, 5.9% of 14,206 cells
   * - scan shift
     - 2 of 2, 18 of 18 chains
     - 2 of 2, 18 of 18 chains
   * - top's hand-off SDC read back alone: setup at SS, hold at FF
     - hold -3.75 ps at ``apb_pwdata[17]`` without drivers (``runs/recovery.rst``)
     - +73.16, +6.18 ps, equal to sign-off
   * - cells after synthesis (the patched RTL synthesized afresh, for ``equiv``)
     - 31,981
     - 32,309

What failed or went unchecked
-----------------------------

- Nothing failed in the release run or in either ``--release`` run.
- ``lock`` is not applicable in a clean clone, which holds no locked copy.
- ``drc`` ran the deck on a draw of windows: 45 of the partition's 225 and
  391 of the top's 1,952 (one seed each), not on the whole die.
- ``rtl`` of the partition rests 767 of 22,056 compare points on 20,000
  random cycles, not on a proof (770 in release 1.2).
- Macro timing, power and drop rest on the memories' typical-only views.
- The equivalence checker proves the ECO's routed netlist against the
  patched RTL only without synthesis hints; with them it gave no answer
  (see below). The placed netlist was not tried again.
- Sign-off's ``equiv`` compares the ECO's routed partition with the patched
  RTL synthesized afresh (32,309 cells), which differs in 328 cells from
  the netlist that the ECO edits.
- The top's ``[frozen]`` holds its netlist, not its DEF (see above).
- Release 1.2's two recovery goals (cells after synthesis and power) stay
  missed and stand in ``signoff/pending`` under release 1.2's
  configuration; they are not this ECO's goals.

Equivalence without hints
-------------------------

Before the release run the ECO's checks ran on the databases of release
1.2's own release run (commit 9cad361), in a clone of commit 3cede58 whose
``build/`` took those databases and the layout stage's output. Equivalence
of the ECO's routed partition against the patched RTL, by the equivalence
checker with scan held off and the scan outputs left out:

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
hints, and ``make equivalence-eco`` runs it. The same trial found that the
top's ``[frozen]`` could not start from release 1.2's top DEF, which the
release run's configuration mends, and that the partition's ``[frozen]``
failed on an exception for fill cells that matched no change (removed and
added fill is no change to ``frozen``); the exception was taken out.

Pictures of the routed levels of the release run (M2 to M6, and M7 at the
top; ``scripts/layout_picture.tcl``). The eight AND2 cells are too small to
show at this scale; the top is release 1.2's layout with the ECO's
partition:

.. image:: eco_smon_antenna_routed.png
   :alt: Routed partition of release 1.3

.. image:: eco_chios_smon_routed.png
   :alt: Routed top of release 1.3

Open points
-----------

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
