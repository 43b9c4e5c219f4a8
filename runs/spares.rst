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
  spine groups moved by up to 13 um, and global route left 3 edges over by 1
  track.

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

Tie cells drive 14 to 17 pins each inside their group, and the repair
reports them as constant outputs that it leaves alone (``RSZ-9918``). The
scan stitcher leaves every flop with tied inputs and open outputs off the
chains: ``scan: 72 unused spare flops left off the chains``.

Sign-off and the spares
-----------------------

The first placed and routed run was judged at both levels by ``--only
logic,layout,timing`` and by ``decks``, and by every own check. Sign-off
read nothing in the spares that needed a listed entry: ``structure``,
``equiv``, ``rtl`` and ``crossings`` passed with the configurations as they
were, and eqcheck proved the routed partition equal to the RTL
(``EQUIVALENT``, with registers free, in 1.5 minutes).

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
