Top clock tree, routing and sign-off
====================================

``chios_smon`` on the partition's final views: scan chains 16 and 17 by
location, the clock tree, routing to M7 with M8 and M9 power, and the GDS
with eight copies of the partition (``make route``; the top's stages take
about 35 s and the GDS 7 s).

.. image:: chios_smon_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup / TNS (ps)
     - Worst hold SS / FF (ps)
   * - placement (ideal clocks)
     - +32.7 / 0
     - not timed
   * - clock tree, before repair
     - -28.6 / -52.4
     - -13.3 / -18.8
   * - clock tree, after repair
     - +28.1 / 0
     - +29.3 / +10.1
   * - global route, after repair
     - +95.6 / 0
     - +32.8 / +10.1
   * - routed, extracted
     - +85.3 / 0
     - +22.5 / +6.5

The clock tree clocks the spine registers beside each partition at the
partition's register arrival (its pin arrival plus the view's clock tree
delay): they stand within -15.5 to +1.7 ps of it, and the stage stops beyond
30 ps (design review R10). The top carries about 1,640 hold buffers, mostly
on the readout paths from the partitions, whose earliest registers launch
ahead of the spine's gated readout registers.

Congestion
----------

The first placement on the final views had 264 gcell edges over capacity,
all on M7: the sample pins sat under the M9 straps, where the via stacks down
to the partitions cut the M7 tracks. After the clock tree, 135 to 313 edges
overflowed in the spine, from logic packed into its middle third, double
spacing on every clock level, and a low layer adjustment. The fixes:

- every port pin stands off the strap columns, and the route stage checks it;
- each partition's scan ports stand above its scan pins;
- spine placement density 0.25, clock non-default rule on half the levels,
  and a global-route adjustment of 0.15 on M3 to M7.

Global routing now ends with no edge over capacity (7.2% of tracks used),
and detailed routing with no violation.

Sign-off
--------

The first full run found 15,972 DRC errors in the power grid (V6.S.1-2-3
14,668, M7.W.2 1,061, M6.W.2 235, V7.M7.EN.1 8). The grid script now splits
those via stacks into single cuts, and the next run passed DRC. That run
failed four checks: ``structure`` (the unread byte-offset bits
``apb_paddr[1:0]``, now allowed with their reason), ``crossings`` (89
crossings without an entry; the bridge's synchronizers, held access fields
and resets are now listed), ``gatesim`` (partition assertions firing at time
0 from random starts, now armed only once reset has acted) and ``levels``
(no partition run on the current GDS). A later run passed ``structure``,
``crossings``, ``slack`` (setup +104 ps at SS, hold +5.1 ps at FF),
``clocks`` (latency 449 ps, skew 22 ps), ``bench`` and ``coverage``, and
failed ``gatesim`` again from the all-ones start on the register files'
collision check, now armed once both requests have been low.

Final run
---------

The run on the final partition (``signoff run signoff/chios_smon.toml
--record``, 30 minutes) passed 28 checks and failed one::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.929 % (at most 2), 27.5 mV at u_ant0 (74.52, 239.577)
            fail drop/VSS: 3.6497 % (at most 2), 25.5 mV at u_ant2 (383.832, 239.193)
    SIGNOFF FAIL chios_smon (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / shift SS
     - +119.6 ps / +4.38 ns
   * - hold slack, func SS / FF
     - +21.1 / +6.2 ps
   * - clock latency, skew, port skew
     - 436 ps, 25 ps, 8.8 ps
   * - power on the workload (TT, eight partitions)
     - 238 mW
   * - coverage, lines and branches
     - 99.3%, 98.7%
   * - mutants, all and control
     - 93.3%, 75%
   * - cells at both levels
     - 292,301

The drop was fed from single points 40 um apart on M9. Its worst points lie
over the partitions' middle: the M8 and M9 straps (1.6 um on a 10.8 um
pitch, M9 at 0.4 ohm a square) carry the current between bumps. Modelling
each bump as a 16 um pad that feeds its strap at five points brought VDD to
3.46%. Bumps at 21.6 um across and 20 um down for each supply (within the
plan's "40 um or less"), each pad feeding its strap over 12 um, give::

    PASS  ir           2 of 2 items passed
    drop/VDD 1.8374 % (at most 2), 12.9 mV at u_ant2 (383.832, 239.577)
    drop/VSS 1.4994 % (at most 2), 10.5 mV at u_ant3 (538.488, 239.193)

from ``--only power,ir`` runs with the new sources. A full run of the top
with them has not been made, so the top is not signed off. Wider M8 and M9
straps would allow the 40 um bump pitch again; they were not tried.
