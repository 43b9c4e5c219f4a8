Closure run
===========

``make signoff`` from a clean checkout of commit 2c60fc1 ("Specification,
integration notes and runs/: the partition's abstract gives its supply
straps in pieces") with an empty ``build/`` folder and an empty ``HOME``,
at 8 threads: both levels from their sources to GDS, sign-off of each with
``--record``, and every own check. It took 90 minutes, while release runs
of the sign-off command shared the machine. Both levels give SIGNOFF PASS,
and every own check passes.

An earlier run of the same command at commit d8e279f, before the bench
gained the checks of ``runs/mutants.rst``, took 93 minutes and gave the
same verdicts, the same figures and the same own-check lines, on
byte-identical routed DEFs and GDS.

Verdict lines::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS chios_smon: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clean checkout has no locked folder beside it, so ``lock`` is not
applicable there; ``signoff lock`` passes in the repository. ``record``
wrote its 40 figures to ``runs/signoff.csv``, which they left unchanged.

Static drop, the item that was open::

    pass drop/VDD: 1.0133 % (at most 2), 7.09 mV at u_ant7 (539.152, 74.703)
    pass drop/VSS: 1.5893 % (at most 2), 11.1 mV at u_ant0 (71.362, 239.193)
    pass drop/VDD: 0.79729 % (at most 1), 5.58 mV at clkbuf_leaf_8_u_fft__03697_ (53.784, 132.57)
    pass drop/VSS: 0.72857 % (at most 1), 5.1 mV at clkbuf_0_u_statistics__0584_ (90.936, 89.64)

The first two lines are the top's, at 625.7 mW, and the last two the
partition's, at 77.7 mW. Only the partition's abstract changed since the
release run (``runs/top_drop.rst``): the top's routed DEF and netlist, the
partition's database and GDS, and therefore every timing figure are the
same as there.

Own checks::

    PASS reset-x: 729 clk and 129 pclk samples, 8 accesses, no unknown output (seed 1)
    PASS slvt build/smon_antenna/final.def: 6.9% of 40947 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 5.5% of 14135 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3482 cycles at 100 MHz
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3482 cycles at 100 MHz
    PASS utilization: cells, taps and macros 169841 um2 over core 188669 um2 = 90.0%, limit 95%
    PASS partition rows: upper row 4 in ['R0'], lower row 4 in ['MX']
    PASS channels: 9.94 to 9.94 um between partitions, limit 10.0 um
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, FF hold
    PASS idle-power: ratio 4.7% (limit 15%)

The floorplan check passed every rule on both routed levels (26 lines, a
few shown). The flat-timing tables at SS and FF are the same as the release
run's (``runs/flat_timing.rst``). The idle check read 10.689 of 226.980 mW
of standard-cell power, as in ``runs/idle_power.rst``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Release run (``runs/release.rst``)
     - This run
   * - Partition power at sign-off
     - 29.3 mW, whole run
     - 77.7 mW, capture window
     - 77.7 mW
   * - Top power at sign-off
     - 238 mW
     - 625.7 mW
     - 625.7 mW
   * - Partition drop (1%)
     - 0.58%
     - 0.80%
     - 0.80% VDD, 0.73% VSS
   * - Top drop at 40 um bumps (2%)
     - 3.93% at 238 mW
     - 7.13% VDD, 8.47% VSS
     - 1.01% VDD, 1.59% VSS
   * - Partition worst setup / FF hold
     - +1.3 / +1.0 ps (budgets version 1)
     - +31.0 / +8.8 ps (version 2)
     - +31.0 / +8.8 ps
   * - Top worst setup / FF hold
     - +119.6 / +6.2 ps
     - +46.5 / +9.4 ps
     - +46.5 / +9.4 ps
   * - Flat timing inside a partition (SS setup, SS hold, FF hold)
     - +22.5, +29.7, +9.1 ps
     - +34.8, +30.0, +8.8 ps
     - same
   * - Flat timing into a partition
     - +160, not recorded, +24.7 ps
     - +123.8, +82.3, +37.3 ps
     - same
   * - Flat timing out of a partition
     - +116, not recorded, +57.4 ps
     - +92.2, +107.7, +52.6 ps
     - same
   * - Verdicts
     - partition PASS, top 28 of 29
     - partition PASS, top OPEN (ir)
     - both PASS
   * - Partition mutants caught (all, control)
     - ``runs/mutants.rst``
     - 29 of 30, 17 of 20
     - 30 of 30, 19 of 20

Release bars
------------

``signoff run --release`` ran on each level in the checkout of commit
d8e279f after its ``make signoff``, at 4 threads and with an output folder
of its own. That commit has the same layout and RTL, and the bench before
the checks of ``runs/mutants.rst``::

    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chios_smon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Mutants
-------

The top's draw caught 28 of 30 and 15 of 20, leaving the seven survivors
listed in ``runs/mutants.rst``. Of those, 95, 102 and 104 are not shown to
change nothing, and no better test for them has been written yet.

Not checked
-----------

- The drop along M6 inside a piece of the partition's supply pins is in
  neither level's figure. It is estimated at 0.08% (``runs/top_drop.rst``).
- The drc check runs the deck on a draw of windows, not the whole die: 45
  of 225 in the partition and 397 of 1984 in the top. Two more draws of
  the partition (``--seed 2`` and ``--seed 3``) and one of the top
  (``--seed 2``) on these layouts, each with ``--only drc``, also passed.
- Macro power and drop rest on the macros' typical-only views.
