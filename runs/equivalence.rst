Release 1.7: routed partition equivalence from the synthesis hints
==================================================================

Release 1.6's RTL and layout passed sign-off at both levels, but the
project's own equivalence check of the routed partition against its RTL
ended inconclusive, so that release was not signed off
(``runs/capture.rst``). Release 1.7 changes only how that check searches;
the RTL, constraints, layout scripts and sign-off configurations are
release 1.6's, and the layout repeats it.

Cause
-----

The routed check ran the equivalence checker with no guidance, while the
checks of the synthesized and placed netlists start from the hints that
synthesis writes. The routed check had been left unguided because, on
release 1.3's ECO, whose netlist was patched after synthesis, the hints of
a fresh synthesis found no relation between the registers (``runs/eco.rst``).

Runs on release 1.6's layout, rebuilt from commit 5dacf88 at 8 threads,
outside a release run (the synthesized netlist and the routed DEF and
netlist were the same to the byte in the release run below):

.. list-table::
   :header-rows: 1

   * - Netlist
     - Search
     - Result
   * - synthesized
     - unguided
     - equivalent, about 2.5 minutes
   * - stitched (after placement and scan stitching)
     - unguided, 1,200 s budget
     - inconclusive (exit 2) after 821 s of search: no relation between the
       registers found
   * - routed
     - unguided, as in release 1.6's run
     - inconclusive (exit 2) after about 600 s, the same verdict as in that
       run
   * - routed
     - guided by the hints of its own synthesis
     - equivalent in about 70 s

So the unguided search loses the register relation once placement and
scan stitching have changed the netlist; which change does it was not
isolated (the placed netlist before stitching was stopped unfinished). The
96 slot frame-bit registers without a reset, the first suspect named in
release 1.6's record, were not shown to be the cause. Hints guide the
search only: the checker believes nothing in them, and the pass line of a
guided run makes the same claim as an unguided one.

Change
------

The routed check now starts from the synthesis hints. Where that run ends
with no answer (exit 2), the same job runs again without hints, so that a
netlist patched after synthesis, as in release 1.3, is still searched the
way that proved it then. A difference (exit 1) fails at once, and only exit
0 passes (``tools/``). The check also reruns when the synthesis changes.

Two bad copies of the routed netlist failed the guided check: with the
output buffer of ``rd_data[0]`` turned into an inverter, the checker found
the difference at that port (exit 1); with one AND2 gate of the logic turned
into an OR2, it ended with no answer (exit 2). The second run of the
fallback, without hints, was not exercised on either.

Release run
-----------

A script cloned commit cca6746 into a fresh folder with an empty
``build/`` and ``HOME`` and ran ``make signoff THREADS=8``, then
``signoff run --release`` at each level with its own ``--out`` once that
level's recorded run had ended (partition 4 cores, top 5), then
``make handoff``. The whole run took 107 minutes (``make signoff`` 82).

::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    --release:
    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every own check of ``make signoff`` passed, and it ended with "no step
failed"::

    PASS reset-x: 749 clk and 129 pclk samples, 8 accesses, no unknown output after a main reset of 2 clk edges (seed 1, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), ... (seed 1, build/synth/smon_antenna/synth.v, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), ... (seed 1, build/smon_antenna/final.v, 1 s)
    PASS slvt build/smon_antenna/final.def: 7.4% of 38863 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 6.5% of 15513 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3546 cycles at 100 MHz, 72 unused spare flops exempt
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3546 cycles at 100 MHz, 592 unused spare flops exempt
    PASS spare reach: farthest site of 1227 rows 18.01 um from a group centre, limit 20.0 um, at (76.167, 123.255) um next to spare_g32
    PASS channels: 9.94 to 9.94 um between partitions, limit 10.0 um
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 5.5% (limit 15%)
    equivalence-routed: EQUIVALENT (exit 0), guided by the synthesis hints, 65 s

The floorplan, scan and spare rules passed on both routed levels (the lines
above are a few of them). ``make handoff`` gave ``Result: PASS``: the
top's read-back of setup +84.36 ps and FF hold +12.01 ps equals sign-off,
and the spare lists hold 504 (partition) and 112 (top) cells.

Every figure that ``--record`` wrote into ``runs/signoff.csv`` came out
equal to release 1.6's, so the tables of ``runs/capture.rst`` hold for
this release too: setup +27.6 / +84.4 ps and FF hold +8.8 / +12.0 ps
(partition / top), power 76.97 / 620.37 mW, idle 5.5% (12.19 of
221.62 mW), synthesis 32,473 / 8,211 cells. The mutant survivors are
release 1.6's (partition 92 and 103; top 25, 94, 104 and 106), argued in
``runs/mutants.rst``.

What failed or went unchecked
-----------------------------

- The cause of the unguided search's failure is not isolated, and the
  fallback without hints was not run in this release.
- ``drc`` ran the deck on a draw of windows, not on the whole die.
- Macro timing, power and drop rest on the memories' typical-only views.
- The unit benches are not part of CI. ``.ci/run`` passed (10 steps, 618 s,
  empty ``HOME``) on a clean clone of this record's parent commit, which
  differs from the release commit only in records, tool notes and log
  excerpts; it was not run on the release commit itself.
- The limits of the capture repairs listed in ``runs/capture.rst`` stand.
