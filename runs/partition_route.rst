Partition clock tree, routing and first full sign-off
=====================================================

``smon_antenna`` from its placement through scan stitching, the clock tree
with timing repair at SS and FF, routing to M6 with fill, GDS and the views
of each corner (``make route``: stages ``scan_stitch``, ``cts``, ``route``,
``views``; 4 threads, the router at 8; a rebuild from the floorplan gave a
byte-identical final DEF).

.. image:: smon_antenna_routed.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Worst setup / TNS (ps)
     - Worst hold SS / FF (ps)
   * - placement (ideal clocks)
     - 21 s with synthesis
     - +21.0 / 0
     - not timed
   * - scan stitch
     - 4 s
     - -13.1 / -13.1
     - not timed
   * - clock tree, before repair
     -
     - -58.7 / -198
     - -35.6 / -37.3
   * - clock tree, after repair
     - 40 s
     - 0.0 / 0
     - +1.9 / -4.4
   * - global route, after repair
     -
     - -1.0 / -1.0
     - +1.5 / -6.1
   * - routed, extracted
     - 42 s
     - -0.7 / -1.2
     - +8.0 / -1.8

Scan stitching made two chains of 3,448 flops by location. The clock tree has
a latency of 232 to 239 ps and 7 ps of skew, and repair added about 3,000
hold buffers, most of them for the 50 ps hold of the macros' inputs. Global
routing had no overflow (tightest area 91%), and detailed routing ended with
no violation.

What the flow needed
--------------------

- Every port gets a buffer, as sign-off's electrical check requires.
- ``scan_en`` is left free in the flow's sessions, because the constraints
  hold it at 0 and the scan paths would otherwise get no hold repair.
- Each macro clock pin hangs on a buffer of its own. Joining them to register
  leaves added 50 fF to a leaf and broke a hold path after routing.
- The router dropped vias through the mask macro's pins that broke corner
  spacing (351 violations). Temporary M5 blockages over those tracks during
  routing brought them to 0.
- Fill and decaps go in before detailed routing.
- The register-file macros have no GDS and stay empty cells, as the kit
  allows.

Sign-off
--------

The first full run (24 minutes) failed three checks::

    structure    fail  unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    drc          fail  gds/cells: 103120 cells differ between the GDS and the database
    lvs          fail  gds/cells: 103120 cells differ between the GDS and the database
    record       error runs/signoff.csv has no row for smon_antenna

The GDS merge had placed the cells of flipped rows wrongly, because it did
not read the cell LEFs. With the merge fixed, ``--only drc,lvs`` on the same
DEF passed both. ``test_mode`` is read nowhere in the partition (scan needs
only ``scan_en``) and is now listed as an allowed unread input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / TT / FF
     - +0.24 / +45.1 / +67.9 ps
   * - hold slack, func SS / TT / FF
     - +10.3 / +3.9 / +0.26 ps
   * - setup slack, shift SS
     - +4.82 ns
   * - clock latency, skew, slew (TT)
     - 215 ps, 16 ps, 27 ps
   * - port skew
     - 9.7 ps
   * - IR drop
     - 0.58% (limit 1%)
   * - power on the workload (TT)
     - 29.2 mW, of which 18.7 mW macros
   * - coverage
     - 99.8% of lines, 98.9% of branches
   * - mutants
     - 96.7% of all, 80% of control
   * - die, utilization
     - 144.72 x 144.72 um, 58.5%

Setup at SS and hold at FF pass by a quarter of a picosecond. The input port
paths have only 10 to 20 ps between their hold and setup windows, because
of the 5% derates on a 235 ps tree and the 178 ps port budget, so budget
version 2 has to look at them first.

Later runs
----------

After the last RTL change (written flags cleared at the first frame after an
enable) the partition was rebuilt and its second full run failed hold at FF::

    fail hold/func/FF: -0.002237 ns (at least 0), rx_valid to u_input_stage.sample_valid$_SDFF_PP0_/D; 6 of 14665 endpoints miss

The flow's own estimate showed -4.2 ps at FF on ``stop_valid`` to the stop
frame register: detailed routing takes a few picoseconds from these input
port paths, and the hold pads had no margin and needed 25 ps of setup room.
The pads now go to a 6 ps margin where a pin has 12 ps of setup room. The
flow then ended at +0.7 ps hold at FF and +1.5 ps setup at SS, and the third
run gave SIGNOFF PASS. A fourth run, after the assertions were armed only
once reset has acted (no netlist change), gave SIGNOFF PASS again:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Final run
   * - setup slack, func SS
     - +0.24 ps
     - +1.3 ps
   * - hold slack, func FF
     - +0.26 ps
     - +1.0 ps
   * - clock latency, skew
     - 215 ps, 16 ps
     - 221 ps, 12 ps
   * - IR drop
     - 0.58%
     - 0.58%
   * - power (TT workload)
     - 29.2 mW
     - 29.3 mW
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 99.5%
   * - mutants, all and control
     - 96.7%, 80%
     - 96.7%, 85%
   * - verdict
     - FAIL (structure, drc, lvs, record)
     - PASS
