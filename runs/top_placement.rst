Top placement
=============

``chios_smon`` (7,482 cells of its own) placed around eight copies of the
partition's abstract, at SS with 5% derates and ideal clocks
(``make build/phys/chios_smon/4_place.odb``, 8 s).

The die is 613.0 x 314.3 um (aspect 1.95): four partitions of 144.72 um and
three channels of 9.94 um across, and two rows with a 20.5 um spine between
them. The upper row stands R0 and the lower row MX, so both face the spine
with their pin edge. Sample ports lie on the south edge under each
partition's sample pins, and every other port on the north edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (ideal clocks, partition paths from its placed view)
     - +77.7 ps
   * - SLVT share
     - 1.2% (110 of 9,512 cells)
   * - Global route estimate
     - 255 gcell edges over capacity, 254 of them on M7 at the partition pin edges

The partition's timing view comes from its placed database with ideal clocks,
so the partition-to-top figures are estimates until the partition's clock tree
exists. The M7 overflow at the pin edges is the first thing for the top's
routing to address.
