Closure of both levels
======================

This run took both levels from the first pass (partition signed off under
budget version 1, top at 28 of 29 checks) to the final databases. Five
changes went in: power judged over the sustained workload, the macro
estimates checked against Liberty, the 40 um bump plan, budget version 2
in use, and the fixes that the new databases called for. The final figures
come from the run of ``make signoff`` from a clean checkout
(``runs/release.rst``). Partition SIGNOFF PASS, top SIGNOFF OPEN with its
static drop open in ``signoff/pending``.

Power over the capture window
-----------------------------

Sign-off read power over the whole workload run, whose configuration phase
and idle tail diluted it to 29.3 mW a partition. The bench now prints the
capture window (``FIGURE capture_start_ns 36804.4`` and ``capture_end_ns
45674.4``: every antenna at full rate, valid 87.4%), and both levels'
``[power]`` tables count from and to those figures. On the same partition
database the power went from 29.3 to 77.9 mW and the drop from 0.58% to
1.56% (VDD) and 1.58% (VSS), over the partition's 1%::

    fail drop/VDD: 1.5576 % (at most 1), 10.9 mV at u_fft.u_stage3.g_span32.u_delay.u_macro (77.18, 135.36)

Macro power against the estimates
---------------------------------

Each macro's Liberty power over the capture window (``power/instances.tsv``
of the partition's sign-off run), against the requirements' estimate. All
figures are estimates, since the macros' views are typical only.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty in the window (mW each)
     - Estimate (mW)
     - Added by ``macro_mw``
   * - ``fakeregfile_128x64`` (two-port)
     - 3
     - 6.19 to 6.21
     - 2
     - none
   * - ``fakeregfile_64x64`` (two-port)
     - 1
     - 6.21
     - 2
     - none
   * - ``fakeregfile_32x46`` (two-port)
     - 1
     - 6.21
     - 2
     - none
   * - ``fakeram7_128x64``
     - 3
     - 3.18 to 3.19
     - 2
     - none
   * - ``fakeram_256x64``
     - 1
     - 3.18
     - 3
     - none
   * - ``fakeram_256x128``
     - 2
     - 3.16
     - 3
     - none

Every macro draws more than its estimate, so ``[power] macro_mw`` is not
set. The eleven macros draw 50.1 mW of the partition's 77.7 mW.

Partition grid
--------------

The worst drop sat on the 6 um wide register files of the FFT. Their supply
pins are M4 bars, and the core's M5 straps, a pair every 5.4 um, reached a
register file through one strap. The macro grids now lay their own M5
straps (0.216 um, a pair every 2.16 um) over every macro, joined to the bars
and to the M6 straps. The grid's own analysis read 0.47% (VDD) and 0.58%
(VSS) on the macros' power, and sign-off reads 0.80% with the cells.

The first layout with these straps passed the partition's drc check, which
runs the deck on a draw of 45 of its 225 windows, and failed the top's, on
a draw that covered the macros::

    fail rule/M4.W.3: 17154 of 'M4 vertical width may not be an even integer multiple of its minimum width'

The generated M4 to M5 vias filled the bar's 96 nm (four minimum widths),
and the macros have no layout, so each pad stood alone in the GDS. A pad
one minimum width taller than the bar broke the rect-only rule at the
router (34,573 markers). The vias now take one cut row with a 72 nm pad
inside the bar. The M4.W.3 rule alone, run on the whole partition GDS,
finds no marker, and finds the pads of the first layout.

Top grid and bumps
------------------

The feed points of the first pass (every 21.6 x 20 um) were denser than any
bump array. The top is now fed under the plan's 40 um array for each
supply, VSS offset by half a pitch in x and y, with 16 um pads over the M9
straps (``signoff/chios_smon.bumps.toml``, from ``scripts/bump_sources.py``).
At 625.7 mW the top's drop is 7.13% on VDD and 8.47% on VSS::

    fail drop/VDD: 7.134 % (at most 2), 49.9 mV at u_ant0 (74.52, 239.577)
    fail drop/VSS: 8.4749 % (at most 2), 59.3 mV at u_ant1 (229.176, 239.193)

The analysis draws each partition's 111 mA on one line, at the partition's
centre on each of its 27 M6 supply straps (seen in the current file of the
solver). The drop is the spreading in M8 and M9 (0.4 ohm/sq at sign-off)
from the bumps to those lines. Three grids were built and analysed with the
same solver, sources and layer resistances as sign-off, at 77.9 mW a
partition. The solver reproduced sign-off's 1.837% on the first-pass grid
and feeds.

.. list-table::
   :header-rows: 1

   * - Grid (M8 and M9 straps)
     - VDD
     - VSS
     - Why it is not in use
   * - 1.6 um, a pair every 10.8 um (in use)
     - 7.2%
     - 8.5%
     -
   * - M8 at a pair every 5.4 um
     - 7.0%
     - 8.5%
     - no gain
   * - M8 and M9 at a pair every 5.4 um
     - 5.2%
     - 6.0%
     - the stacks down to the partitions cut M7 under every M9 strap every
       2.7 um, and the sample pins' groups no longer fit beside their
       partitions (the floorplan stopped)
   * - 2 um straps (the rules' widest), a pair every 10.8 um
     - 6.9%
     - 8.1%
     - small gain for straps at the width limit
   * - M9 3 um, M8 2 um every 6 um
     - 6.0%
     - 6.7%
     - M9 over the rules' 2 um width

Wider pads (16 against 12 um) and feed points every 1.6 um changed the
drop by less than 0.3 points. The drop stays open in ``signoff/pending``.
The two levels add to about 8 to 9%, over the requirements' 3% per rail,
so the split between them is not what blocks closure.

The cause was found afterwards in the partition's abstract, whose whole M6
straps put each partition's current on its centre line. The abstract now
gives the straps in pieces (``runs/top_drop.rst``).

Budget version 2
----------------

The partition's constraints default to version 2 and its sign-off port
budget is 68.75% of the period outside the partition. The partition was
synthesized again (35,320 cells, 52.9% in the frozen outline), and both
levels were rebuilt. The partition's port paths no longer bind.

Top hold
--------

The first top on the new partition views held +10.1 ps at FF after global
routing and -3.3 ps after detailed routing, from ``axis_tready`` to
``u_north.axis_tvalid``. Detailed routing took 13 ps from that path, whose
capture register sits 42 ps later in the tree than the port's reference
register. The top now repairs hold to 15 ps at global routing, and the
routed top holds +10.5 ps in the flow and +9.4 ps at sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Final (``runs/release.rst``)
   * - Partition power (sign-off)
     - 29.3 mW, whole run
     - 77.7 mW, capture window
   * - Top power (sign-off)
     - 238 mW
     - 625.7 mW
   * - Partition drop
     - 0.58%
     - 0.80%
   * - Top drop
     - 1.84% at 21.6 x 20 um feeds; 3.93% at 40 um, 238 mW
     - 7.13% VDD, 8.47% VSS at 40 um, 625.7 mW (open)
   * - Partition worst setup / hold (sign-off)
     - +1.3 ps SS / +1.0 ps FF (budget version 1)
     - +31.0 ps / +8.8 ps (version 2)
   * - Top worst setup / hold (sign-off)
     - +119.6 ps / +6.2 ps
     - +46.5 ps / +9.4 ps
   * - Flat timing, inside a partition (SS setup, SS hold, FF hold)
     - +22.5, +29.7, +9.1 ps
     - +34.8, +30.0, +8.8 ps
   * - Flat timing, into a partition
     - +160, not recorded, +24.7 ps
     - +123.8, +82.3, +37.3 ps
   * - Flat timing, out of a partition
     - +116, not recorded, +57.4 ps
     - +92.2, +107.7, +52.6 ps
   * - Partition cells after synthesis
     - 35,612
     - 35,320

The first flat-timing record kept only part of its table, so its least
SS hold on the boundaries is not known. The top's worst setup fell from +119.6 to +46.5 ps: version 2 moves 100 ps
of every boundary path from the top to the partition, as intended.

Not done
--------

- The top's drop at the 40 um bump pitch was open here and was closed
  later (``runs/top_drop.rst``).
- The partition's drc check draws 45 of 225 windows, so a rule broken only
  in part of the die can pass it; the M4 fix was confirmed with that one
  rule on the whole GDS, not with the whole deck.
- No ECO stage was needed: the last hold miss was mended at its cause in
  the routing stage.
