Top static drop: the partition's supply pins
============================================

At the sustained workload (625.7 mW, 77.7 mW per partition) the top's
static drop at the 40 um bump pitch was 7.13% on VDD and 8.47% on VSS,
against its 2% share (``runs/release.rst``). Denser and wider M8 and M9
straps had brought it to 5.2% at best (``runs/closure.rst``).

Cause
-----

The drop analysis models a hardened block as one current source joined to
the centre of each of its supply pin shapes. The partition's abstract gave
each M6 strap (0.288 um wide, 143 um long) as one pin shape, so each
partition's 111 mA entered the top's grid at 27 points on the partition's
north-south centre line. The top's stacks feed the straps every 10.8 um,
and the current then ran up to 72 um along the narrow M6 straps to that
line (0.38 ohm/sq, 95 ohm over half a strap). Most of the drop sat there,
which is why the top's own straps changed it so little. In the partition
the cells draw their current along the whole strap, through the M5 straps
every 5.4 um.

Fix
---

The abstract now gives each M6 supply strap in pieces of 10.8 um, the top's
M9 pitch. The metal is the same, and only the LEF changes: the partition's
database and GDS are not touched, and the top's routed DEF and netlist came
out identical to the release run's. Each piece holds one of the top's
stacks of its net, so the analysis draws a partition's current where the
top feeds it. A piece's joint must not lie under a stack, because the grid
generator then splits the stack (a first try with 5.4 um pieces cut 10,368
of them). The partitions' columns sit at different offsets to the M9
pitch, so the joints stand in the gaps that all four columns leave between
the stacks of each net:

.. list-table::
   :header-rows: 1

   * - Net
     - Stacks over the four columns (um past the west edge, modulo 10.8)
     - Joint
   * - VDD
     - 0.34 to 1.94, 3.80 to 5.83, 7.69 to 9.29
     - 2.872
   * - VSS
     - 1.20 to 3.23, 5.09 to 6.69, 8.54 to 10.14
     - 4.160

The top's grid stage stops if any joint lies under a strap of its net. With
the VDD joint moved to 4.6 um it stopped on 1,404 joints in the two columns
whose stacks cover that offset. With the joints above, the top's grid came
out identical to the grid built on whole straps (same special wiring).

Probes
------

Each probe ran sign-off's own drop script of the release run (its instance
powers, layer resistances and the bump feed points) on a database rebuilt
from the release run's routed top DEF with a changed partition abstract.
The script with the release abstract reproduced sign-off's 7.13%.

.. list-table::
   :header-rows: 1

   * - Partition abstract
     - VDD
     - VSS
   * - whole straps (release)
     - 7.13%
     - 8.47%
   * - pieces of 5.4 um, joints anywhere
     - 0.95%
     - 1.32%
   * - pieces of 10.8 um, joints between the stacks (in use)
     - 1.01% (7.1 mV, ``u_ant7``)
     - 1.59% (11.1 mV, ``u_ant0``)

Halving the pieces changed the drop by a fifth at most, so the figure
rests on the top's grid and bumps rather than on the pieces. The VSS
figure is worst in the west column, where the VSS bump array, offset by
half a pitch, leaves the partition's edge farther from a bump.

What neither figure counts
--------------------------

The analysis ties a partition's pin pieces together ideally, and the
partition's own analysis feeds every M6 strap at its full length. The drop
along M6 from a stack to the cells within 5.4 um of it is therefore in
neither level's figure. A piece carries about 0.31 mA (4.1 mA a strap over
13.4 pieces), drawn evenly and fed at its stack, which gives about 0.5 mV
(0.08%) over 7.1 ohm of half a piece. With the partition's own 0.80% (VDD)
and 0.73% (VSS), the two levels and this term add to about 1.9% on VDD and
2.4% on VSS, inside the 3% per rail.
