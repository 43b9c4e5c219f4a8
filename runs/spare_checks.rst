Spare cells in the floorplan and scan checks
============================================

Release 1.4 places spare groups at both levels: 36 groups on a 6 by 6 grid
over the partition's core, and 8 at the top (seven along the spine on
``clk``, one beside the APB bridge on ``pclk``). Each group holds the 14
spare cells of ``spare_kinds`` and its own tie-high and tie-low cell. The
spare flops are scan flops with SE tied low and no place on a chain, so the
scan rules of ``check_floorplan.py`` and ``check_scan_shift.py`` must leave
them out. The floorplan check also holds the groups to the plan in the
settings.

Unused spares
-------------

Both checks tell an unused spare by its connections and never by its name.
A cell is an unused spare when every input except the clock is on a net
driven by a ``TIEHI*`` or ``TIELO*`` cell, and every output is open or on a
net without loads. A spare that a fix takes into use no longer matches, so
it is held to the rules of a functional cell: a flop must reach ``scan_en``
and stand on a chain. Both checks print how many flops they exempted.

The group of a cell is its ``spare_gNN`` prefix. A used spare still counts
in its group's kinds and is listed as INFO, so a metal-only fix passes the
group rule while a missing or changed cell fails it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Level
     - Requirement
   * - scan enable, scan chains
     - both
     - every scan flop except the unused spares reaches ``scan_en`` and is
       on a chain
   * - spare groups
     - both
     - each group holds exactly the kinds and counts of ``spare_kinds``,
       used or not, one ``spare_tie_high`` and one ``spare_tie_low`` cell,
       and every spare input is on its own group's tie cell of the polarity
       that ``spare_tied_high`` gives
   * - spare group count
     - both
     - groups numbered from 00 without gaps, ``spare_spine_groups`` + 1 of
       them at the top
   * - spare reach
     - partition
     - the centre of every site of every row lies within ``spare_reach`` of
       a group centre (the centroid of the group's cells)
   * - spare clocks
     - both
     - the clock pin of every unused spare flop traces back through buffers
       and inverters to ``spare_clock`` with no clock gate on the way, and
       the last group at the top to ``spare_register_group_clock``
   * - scan shift
     - both
     - a scan flop on no chain fails unless it is an unused spare

The reach is computed for every site of the 1227 rows of the partition, so
no sampling is involved. A separate calculation from the DEF text gave the
same farthest site.

Results
-------

The layouts of the release 1.4 build pass every rule.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - placed partition, ``4_place.def``
     - 36 groups, farthest site 17.92 um from a group centre at
       (76.113, 123.255) um next to ``spare_g32``, 72 spare flops exempt
   * - routed partition, ``final.def``
     - 17.96 um at (76.167, 123.255) um next to ``spare_g33``, two chains
       of 3450 flops, 72 spare flops exempt
   * - routed top, ``final.def``
     - 8 groups, 7 on ``clk`` and 1 on ``pclk``, 16 spare flops exempt
   * - scan shift of the partition
     - 2 of 2 chains shift, 72 spare flops exempt
   * - scan shift of the top
     - 18 of 18 chains shift, 592 spare flops exempt (8 x 72 + 16)

Some lines of the placed partition's report::

    PASS scan enable: every SE reaches scan_en, 72 unused spare flops exempt
    SKIP scan chains: not stitched yet, all 6900 SI pins open, 72 unused spare flops exempt
    PASS spare groups: 36 groups, each with 14 unused spares of 12 kinds on its own TIEHIx1_ASAP7_75t_L and TIELOx1_ASAP7_75t_L
    PASS spare group count: 36 groups, spare_g00 to spare_g35
    PASS spare reach: farthest site of 1227 rows 17.92 um from a group centre, limit 20.0 um, at (76.113, 123.255) um next to spare_g32
    PASS spare clocks: groups by clock port: clk 36, no clock gate on the way
    INFO utilization: cells and macros cover 56.5% of the core with spares, 56.1% without; the outline was drawn for 53% of the synthesized netlist

The spares are placed, not fixed, and detailed placement after the clock
tree moved some of them by a few sites (``spare_g02_flop_1`` by 0.97 um).
That is why the farthest site moves from 17.92 to 17.96 um between the
placed and the routed partition.

Failing inputs
--------------

Each rule was shown to fail on a copy of a layout or netlist of the same
build, edited as below. The copies are kept out of the repository.

A group was removed with this script, run as
``LEVEL_SETTINGS=flow/smon_antenna/settings.tcl DEF_IN=build/phys/smon_antenna/4_place.def GROUP=14 DEF_OUT=build/spare_checks/drop_g14.def openroad -exit -no_init drop_group.tcl``
(and with group 35, and with group 03 of the routed top):

.. code-block:: tcl

   source $::env(LEVEL_SETTINGS)
   read_lef $tech_lef
   foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
   read_def $::env(DEF_IN)
   foreach inst [[ord::get_db_block] getInsts] {
     if {[string match spare_g$::env(GROUP)_* [$inst getName]]} { odb::dbInst_destroy $inst }
   }
   write_def $::env(DEF_OUT)

The D pin of ``spare_g20_flop_1`` in the routed partition was moved from
the group's tie-low net to a new undriven net, leaving the flop off every
chain:

.. code-block:: tcl

   source flow/smon_antenna/settings.tcl
   read_lef $tech_lef
   foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
   read_def build/smon_antenna/final.def
   set block [ord::get_db_block]
   set pin [[$block findInst spare_g20_flop_1] findITerm D]
   $pin disconnect
   $pin connect [odb::dbNet_create $block spare_g20_flop_1_d]
   write_def build/spare_checks/untie_g20.def

The same change was made in ``build/smon_antenna/final.v`` with ``sed`` on
the flop's ``.D(spare_g20_tielo)`` line. The DEFs were checked with
``openroad -python -exit scripts/check_floorplan.py`` and the level's
settings and limits (``--stitched`` for the routed ones), and the netlist
with ``make check-scan-shift SCAN_NETLIST=build/spare_checks/untie_g20.v``.

.. list-table::
   :header-rows: 1

   * - Change
     - Rule
     - Unchanged
     - Changed
   * - partition, group 14 removed
     - spare group count
     - pass
     - fail, ``missing ['14']``
   * -
     - spare reach
     - pass, 17.92 um
     - fail, 23.44 um at (59.535, 59.805) um
   * - partition, group 35 removed
     - spare group count
     - pass
     - pass (00 to 34)
   * -
     - spare reach
     - pass, 17.92 um
     - fail, 36.15 um at (141.885, 141.885) um
   * - top, group 03 removed
     - spare group count
     - pass
     - fail, ``missing ['03']``
   * - routed partition, D of ``spare_g20_flop_1`` untied
     - scan enable
     - pass
     - fail
   * -
     - scan chains
     - pass
     - fail, 1 flop off chain
   * -
     - spare groups
     - pass
     - pass, the flop counts as a used spare
   * - partition netlist, the same change
     - scan shift
     - pass
     - fail before simulation

The failing lines::

    FAIL spare group count: 35 groups, spare_g00 to spare_g35, missing ['14']
    FAIL spare reach: farthest site of 1227 rows 23.44 um from a group centre, limit 20.0 um, at (59.535, 59.805) um next to spare_g20
    FAIL spare reach: farthest site of 1227 rows 36.15 um from a group centre, limit 20.0 um, at (141.885, 141.885) um next to spare_g29
    FAIL spare group count: 7 groups, spare_g00 to spare_g07, missing ['03']
    FAIL scan enable: 1 SE pins do not, such as ['spare_g20_flop_1'], 71 unused spare flops exempt
    FAIL scan chains: 2 chains of 3450 to 3450 flops, 1 flops off chain such as ['spare_g20_flop_1'], 71 unused spare flops exempt
    INFO used spares: 1, ['spare_g20_flop_1']
    FAIL scan-shift: 1 scan flops are on no chain, first spare_g20_flop_1 (71 unused spare flops exempt)

The tie polarity and the clock rules were shown to fail on one more copy of
the placed partition, with input A of ``spare_g05_nand2_0`` moved to the
group's tie-low net and an ``ICGx1`` cell put between ``clk`` and
``spare_g09_flop_0`` (both edits by ``odb`` calls as above)::

    FAIL spare groups: 1 of 36 groups wrong, such as spare_g05: spare_g05_nand2_0/A on spare_g05_tielo_0, not the group's TIEHIx1_ASAP7_75t_L
    FAIL spare clocks: 1 faults, such as ['spare_g09_flop_0 on clk through spare_test_icg, wanted clk without a clock gate']

No fix has used a spare yet, so a used spare has only been seen on these
edits. A used spare logic cell is listed and still counted in its group, and its
timing and connections are left to sign-off.
