Release run
===========

``make signoff`` from a clean checkout of commit 484f8fe ("README: open
items stand in signoff/pending") with an empty ``build/`` folder, at 8
threads: both levels from their sources to GDS, sign-off of each with
``--record``, and every own check. It took 79 minutes. The partition gives
SIGNOFF PASS and the top SIGNOFF OPEN, with its static drop open.

Verdict lines::

    SIGNOFF PASS smon_antenna: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN chios_smon (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's open item::

    FAIL  ir  0 of 2 items passed
        fail drop/VDD: 7.134 % (at most 2), 49.9 mV at u_ant0 (74.52, 239.577)
        fail drop/VSS: 8.4749 % (at most 2), 59.3 mV at u_ant1 (229.176, 239.193)

Own checks::

    PASS reset-x: 729 clk and 129 pclk samples, 8 accesses, no unknown output (seed 1)
    PASS slvt build/smon_antenna/final.def: 6.9% of 40947 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 5.5% of 14135 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3482 cycles at 100 MHz
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3482 cycles at 100 MHz
    PASS outline: rectangular die 144.720 x 144.720 um, core 142.560 x 142.560 um
    PASS utilization: cells, taps and macros 11867 um2 over core 20323 um2 = 58.4%, limit 70%
    PASS outline: rectangular die 613.008 x 314.280 um, core 608.688 x 309.960 um
    PASS partition rows: upper row 4 in ['R0'], lower row 4 in ['MX']
    PASS channels: 9.94 to 9.94 um between partitions, limit 10.0 um
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, FF hold
    PASS idle-power: ratio 3.8% (limit 15%)

The floorplan check passed every rule on both routed levels (26 lines, a
few shown). The idle check of this commit measured ``u_ant0`` alone inside
the top's RTL. Its successor, which measures the whole routed design, came
in at commit 42c2e4f and ran at commit 783e8cb in the same folder on these
databases (``make idle-power``, 23 minutes): 4.7% (``runs/idle_power.rst``).

Against the README
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - README
   * - Worst setup at SS, partition / top
     - +31.0 / +46.5 ps (``setup_slack_ns`` 0.030994 / 0.046518)
     - +31.0 / +46.5 ps
   * - Worst hold at FF, partition / top
     - +8.8 / +9.4 ps (``hold_slack_ns`` 0.008757 / 0.009392)
     - +8.8 / +9.4 ps
   * - Flat timing, least setup / FF hold / boundary FF hold
     - +34.8 / +8.8 / +37.3 ps
     - +34.8 / +8.8 / +37.3 ps
   * - Throughput, trigger to freeze
     - 1.0, 4 cycles (``bench_bins_per_valid_cycle``, ``bench_trigger_freeze_cycles``)
     - 1.0, 4
   * - Power, partition / all
     - 77.656 / 625.69 mW
     - 77.7 / 625.7 mW
   * - Drop, partition / top
     - 0.797% / 7.134% VDD, 8.475% VSS
     - 0.80% / 7.13%, 8.47%
   * - SLVT, partition / top
     - 6.9% / 5.5%
     - 6.9% / 5.5%
   * - Cells after synthesis, partition / top
     - 35,320 / 7,473
     - 35,320 / 7,473
   * - Die, partition / top
     - 20,944 / 192,656 um2
     - 20,944 / 192,656 um2
   * - Scan chains shifted
     - 18 of 18
     - 18 of 18
   * - Idle ratio
     - 3.8% (``u_ant0`` alone); 4.7% whole design at 783e8cb
     - 4.7% whole design

Release bars
------------

``signoff run --release`` ran on both levels in the same folder, each into
its own ``--out``. Under the release bars an open item fails::

    SIGNOFF PASS smon_antenna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL chios_smon (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Both passed their record check against the figures that ``make signoff``
wrote to ``runs/signoff.csv``. The top fails on its static drop alone.

Hand-off views
--------------

``make handoff`` at commit 783e8cb in the same folder built both levels'
views from these databases without rebuilding them, in 4 minutes, and read
each back (``Result: PASS``). The timer, on the top's netlist, functional
SDC and SPEF with the partition's Liberty, read +46.52 ps of setup at SS and
+8.97 ps of hold at FF with sign-off's drivers, against sign-off's +46.52
and +9.39 ps on the same layout. With the handed-over SDC alone, whose
inputs have no driving cell, hold at FF reads +0.35 ps. Not read back: the
README of the views folder, the timing models' delays against the
netlists, and the shift constraints and the typical corner, which are read
but not timed. The three SPEF files of a level hold one extraction, since
ASAP7 has one RC rule set.

Not run or not judged
---------------------

- ``lock`` is not applicable in a checkout that has no locked folder beside
  it. ``signoff lock`` in the working repository passes (2 of 2 locked files
  equal).
- The drc check runs the deck on a draw of windows (45 of 225 in the
  partition, 397 of 1,984 at the top).
- Power, drop and macro timing rest on typical-only macro views and are
  estimates.
