Release 1.4: the fix in the RTL, and spare cells
================================================

Release 1.3 carried the reset of the memory wrappers' enables as a patch
beside the RTL and eight cells added to release 1.2's routed partition.
Release 1.4 is the next base. The patch is folded into ``rtl/`` as it stood
(commit 1934501), ``eco/``, the ECO stage and the ECO configurations leave
the head, and both levels are laid out again from the RTL with groups of
spare cells, so that a later fix can be made in the metal layers alone.
Release 1.3 rebuilds from its own commit.

Spare plan
----------

Each group holds two INVx2, BUFx2, BUFx8, NAND2x1, NOR2x1, AND2x2, OR2x2,
AOI21x1, OAI21x1, AOI22x1, XOR2x1 and two SDFHx1 flops (the levels' scan
flop), with its own TIEHIx1 and TIELOx1 cells, 16 cells in all. The place
stage inserts the groups after global placement (``flow/common/spares.tcl``),
and the detailed placement that follows legalizes them.

- Partition: the coarsest square grid over the core within 28 um that
  brings every row site within 19 um of a grid point (1 um kept for
  legalization), with a point inside a macro or its halo moved to the
  nearest row. The core is 140.832 x 140.94 um, so 5 x 5 would need a pitch
  of 28.2 um, and the stage takes 6 x 6 at 23.49 um. The points that fell
  into macros moved to the nearest row, where two pairs of groups now stand
  7.6 um apart (``spare_g10`` and ``g11``, ``g30`` and ``g31``).
- Top: seven groups along the spine at 86.0 um, on ``clk``, and one at the
  centre of the 90 cells of the register bridge's APB half on ``pclk``
  (``irq`` included), each at the least crowded point within 10 um of its
  place. The first top run dropped the groups exactly on their places. It
  routed, but a second run with the ``pclk`` group 6 um away put 12 gcell
  edges over capacity in the middle of the spine (x 315 to 391 um), next
  to the group at 389 um, and the route stage stopped. With the search the
  spine groups moved by up to 13 um. Global route then left 3 edges over
  by 1 track, and 6 by up to 2 after the timing repair, and detailed
  routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - groups, cells
     - 36, 576 (1.8% of 32,309 synthesized cells)
     - 8, 128 (1.7% of 7,473)
   * - worst distance from a row site to a group centre (limit 20 um)
     - 17.92 um placed, 17.96 um routed, at (76.17, 123.26) um
     - (no reach rule)
   * - flops and their clocks
     - 72 on ``clk``, no clock gate on the way
     - 14 on ``clk``, 2 on ``pclk``
   * - utilization of the core by cells and macros
     - 53.0% at the floorplan; placed 56.5% with spares, 56.1% without;
       routed 58.6% and 58.2%
     - (partitions cover most of the core)

Tie cells drive 14 to 17 pins each inside their group, and the timing
repair reports them as constant outputs that it leaves alone. The
scan stitcher leaves every flop with tied inputs and open outputs off the
chains: ``scan: 72 unused spare flops left off the chains``.

Sign-off and the spares
-----------------------

The first placed and routed run was judged at both levels by ``--only
logic,layout,timing`` and by ``decks``, and by every own check. Sign-off
read nothing in the spares that needed a listed entry: ``structure``,
``equiv``, ``rtl`` and ``crossings`` passed with the configurations as they
were, and the equivalence checker proved the routed partition equal to
the RTL in 1.5 minutes (``make equivalence-routed``).

One own check failed on them. Each spare's open output is a driver that
the timer lists as unannotated, which put flat timing over its bar of 1%
of drivers without parasitics (5,291 of 353,318 nets), although every net
with loads was annotated. Flat timing and idle power now count the listed
drivers that sit on a net, and name the outputs on no net beside them
(``scripts/unannotated_drivers.tcl``)::

    SS: drivers without parasitics: 1147 of 353318 nets, besides 4144 outputs on no net

The bar was seen to fail after the change on the same layout timed without
the top's parasitics::

    SS: drivers without parasitics: 15772 of 353318 nets, besides 4144 outputs on no net, more than 1%
    FAIL flat-timing: 2 problem(s)

The spare rules of the floorplan and scan shift checks, and their failures
on a layout with one group removed and on a netlist with one spare flop's D
untied, are in ``runs/spare_checks.rst``.

The spares draw 0.84 mW in the whole design, in both windows, nearly all
of it the clocks of the 592 spare flops (their leakage is 0.007 mW):
0.38% of the 218.5 mW of standard cells at the sustained workload, and
7.1% of the 11.8 mW in idle (own idle record, ``build/idle_power``).

Release run
-----------

``make signoff THREADS=8`` ran from a clean clone of commit 73335e4, with
an empty ``build/`` and ``HOME``. The partition and the top were rebuilt
from the RTL to GDS in 4 minutes, and their DEFs were byte-identical to
those of the first placed and routed run above. Sign-off's verdicts::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clean clone, which holds no locked copy.
``--record`` wrote both levels' rows of ``runs/signoff.csv``.

The own checks of ``make signoff`` on the same databases::

    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA, GCLK or control output in 16 cycles after a reset of 2 clk edges and 40 idle cycles (seed 1, build/smon_antenna/final.v, 0 s)
    PASS slvt build/smon_antenna/final.def: 6.6% of 38578 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 6.3% of 15079 cells, limit 25%
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3482 cycles at 100 MHz, 592 unused spare flops exempt
    PASS spare reach: farthest site of 1227 rows 17.96 um from a group centre, limit 20.0 um, at (76.167, 123.255) um next to spare_g33
    PASS spare clocks: groups by clock port: clk 7, pclk 1, no clock gate on the way
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 5.4% (limit 15%)
    make signoff: no step failed; each level's verdict line says whether it is signed off or open

The equivalence checker proved the routed partition equal to the RTL
(``make equivalence-routed``, its log excerpt in ``tools/logs/`` as of
commit bef01ef). The whole run took 86 minutes.

``signoff run --release`` ran at both levels in the same checkout, each
with its own ``--out``, the partition's once its recorded run had ended
(4 cores) and the top's once its own had (5 cores)::

    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

They took 35 and 47 minutes. The mutant survivors are the configured
draws': partition 101, top 0, 24, 94, 104 and 110.

``make handoff`` in the same checkout read every view back with ``Result:
PASS``. The top's constraints read back alone give setup +28.80 ps at SS
and hold +8.84 ps at FF (``apb_pwdata[18]``), equal to sign-off. The spare
lists hold 504 unused spares of the partition and 112 of the top, each
with its cell, group, clock and place; the tie cells are not listed.

Before and after
----------------

Release 1.3's figures are those of its run of record (``runs/eco.rst``).
Its hold buffers were counted in release 1.2's layout rebuilt from commit
86b7baf here, which the ECO left as it was. Release 1.4's come from the
run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells after synthesis, partition and top
     - 31,981 (the layout's netlist; 32,309 for the patched RTL), 7,473
     - 32,309, 7,473
   * - partition outline
     - 142.992 x 142.83 um (20,424 um2)
     - 142.992 x 143.10 um (20,462 um2)
   * - top outline
     - 606.1 x 310.5 um (188,193 um2)
     - 606.1 x 311.0 um (188,520 um2)
   * - spare cells, partition and top
     - none
     - 576 in 36 groups, 128 in 8 groups
   * - placed cells after routing, partition and top
     - 37,919, 14,206
     - 38,578, 15,079
   * - hold buffers in the final netlists, partition and top
     - 3,715, 1,808
     - 3,459, 2,922
   * - worst setup at SS, partition and top
     - +36.2, +73.2 ps
     - +36.8, +28.8 ps
   * - worst hold at FF, partition and top
     - +8.8, +6.2 ps
     - +8.2, +8.8 ps
   * - flat, inside a partition: SS setup, SS hold, FF hold, SS gating setup, SS gating hold, FF gating hold
     - +36.2, +28.6, +8.8, +240.2, +148.8, +76.3
     - +36.8, +26.8, +8.2, +269.7, +146.6, +75.4
   * - flat, top to partition: SS setup, SS hold, FF hold
     - +141.6, +64.9, +23.3
     - +152.1 (``u_ant2``), +67.3 (``u_ant1``), +13.9 (``u_ant1``)
   * - flat, partition to top: SS setup, SS hold, FF hold
     - +83.7, +96.8, +52.9
     - +12.6 (``u_ant1``, ``scan_out[3]``), +140.1 (``u_ant2``), +62.6 (``u_ant2``)
   * - static drop, partition VDD, VSS (limit 1%)
     - 0.53%, 0.59%
     - 0.51%, 0.54%
   * - static drop, top VDD, VSS at 40 um bumps (limit 2%)
     - 1.05%, 1.38%
     - 1.01%, 1.42%
   * - power at the sustained workload, partition and top
     - 76.29, 614.62 mW
     - 76.59, 617.07 mW
   * - standard cells of the whole design at the sustained workload, in idle; idle ratio (limit 15%)
     - 216.10, 9.66 mW; 4.5%
     - 218.52, 11.84 mW; 5.4%
   * - four-state reset check after the shortest main reset
     - PASS on the ECO's synthesized and routed partition
     - PASS on the synthesized and routed partition
   * - SLVT share, partition and top
     - 6.3%, 5.9%
     - 6.6%, 6.3%

The top's worst setup at sign-off fell from +73.2 to +28.8 ps, on a path
inside the readout control (``u_readout.state[1]`` to
``u_readout.header_seq[29]``), and the least boundary setup in flat timing
from +83.7 to +12.6 ps, from ``u_ant1``'s last scan flop to ``scan_out[3]``
in the functional mode, where the top's hold repair put five hold buffers
behind the partition's ``scan_out[1]``. The top's hold buffers rose by 1,114, most of
them in longer chains of hold buffers (1,935 driving another hold buffer,
against 943), while the partition's clock arrivals in its views moved by
less than 7 ps in its fast view. The cause was not found in this release, and the top's
figures meet every bar with the margin above.

Bench and CI
------------

The bench changes are in ``runs/bench_time.rst``. The eleven runs took
41.6 s before and 32.7 s after with the machine busy, and sign-off's bench
check 35.6 s and 24.0 s side by side. In the release run sign-off's
simulations of the eleven runs took 23.7 s (partition) and 22.9 s (top).
No check, test case or reset scenario was dropped, coverage is unchanged,
and every mutant of both draws at both levels has the same verdict:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules, before and after
     - Control, before and after
     - Survivors
   * - top, configured
     - 28 of 30, 28 of 30
     - 17 of 20, 17 of 20
     - 0, 24, 94, 104, 110
   * - top, seed 2
     - 28 of 30, 28 of 30
     - 19 of 20, 19 of 20
     - 3, 23, 103
   * - partition, configured
     - 30 of 30, 30 of 30
     - 19 of 20, 19 of 20
     - 101
   * - partition, seed 2
     - 30 of 30, 30 of 30
     - 17 of 20, 17 of 20
     - 92, 97, 102

CI (``.ci/run`` in a clean clone, empty ``HOME``) took 1,571 s at
e122074, with its ten steps one after another. The steps are the same now,
but run in three lanes side by side with the cores shared out: the top's
mutants (6 cores), the model check, both benches and the partition's
mutants (4), and the flow through the partition's placement with the
equivalence, floorplan and early checks (4).

.. list-table::
   :header-rows: 1

   * - Step
     - d10d0d3, lanes, bench before, machine busy (s)
     - 30858c4, lanes, bench after, machine idle (s)
   * - model
     - 18
     - 18
   * - bench_top, bench_partition
     - 112, 179
     - 80, 88
   * - mutants_top, mutants_partition
     - 1,041, 614
     - 562, 260
   * - synthesis, placement, equivalence
     - 201, 21, 148
     - 146, 9, 66
   * - floorplan, early
     - 7, 267
     - 4, 115
   * - whole run
     - 1,041
     - 562 (9 min 22 s with the tool check)

The first lanes run shared the machine with four other mutant runs of the
bench, so its figures are high. The top's mutants set the run's length, and
the other two lanes end within 446 s and 340 s.

What failed or went unchecked
-----------------------------

- Nothing failed in the release run or in either ``--release`` run.
- ``drc`` ran the deck on a draw of windows (45 of the partition's 225 and
  391 of the top's 1,952), one seed each, not on the whole die.
- ``rtl`` of the partition rests 772 of 22,056 compare points on random
  cycles, not on a proof.
- Macro timing, power and drop rest on the memories' typical-only views.
- No fix has used a spare yet, so a used spare has only been seen on the
  edited copies of ``runs/spare_checks.rst``. The metal-only flow of
  ``doc/integration.rst`` has not been run.
- The spare cells' own timing is not judged: their inputs are constant and
  their outputs open, so sign-off times nothing through them.
- The rise of the top's hold buffers is not explained (see above).
