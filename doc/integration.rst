Integration notes
=================

These notes are for the team that places ``chios_smon`` in the radio unit's
chip, and for the top's own integration of the eight ``smon_antenna``
partitions. Both levels are signed off (see the README). Figures that rest
on the macros' typical-only views are estimates.

Top-level block
---------------

- Outline 611.3 x 314.3 um, about twice as wide as tall. Sample ports
  (``rx0`` to ``rx7``) lie on the south edge, every other port on the north
  edge, on M7.
- Signals route up to M7. M8 and M9 carry power, and M9 is the supply pin
  layer. The top's M9 straps are 1.6 um wide, a VDD and VSS pair every 10.8
  um. The bump plan is a 40 um array for each supply, the VSS array offset
  by half a pitch in x and y, each 16 um pad over the M9 straps of its
  supply. ``signoff/chios_smon.bumps.toml`` lists the feed points (written
  by ``make bumps``).
- At the sustained workload the design draws about 623 mW (77.3 mW per
  partition, estimates, release 1.8).
- Input and output delays are the specification's shares of the period:
  samples 45% of ``clk``, AXI4-Stream 50%, triggers 55%, APB 40% of
  ``pclk``. Every output comes straight from a register, and every top
  input goes into a register after at most a buffer, except three that
  reach clock gate enables through logic: ``apb_psel`` and ``apb_penable``
  (through the APB bridge's start term) and ``axis_tready`` (through the
  output stage's advance term). The clock gating checks time their paths.
- ``clk`` enters at the north edge centre. The top's tree clocks the spine
  registers beside each partition at the partition's register arrival, not
  at its clock pin.
- ``rst_n`` and ``presetn`` are asynchronous and may be asserted alone. The
  interface document gives what each does.
- Scan: 18 chains, ``scan_in[17:0]`` to ``scan_out[17:0]``, shifted at 100
  MHz with ``scan_en`` and ``test_mode`` high. Chains 2p and 2p+1 run through
  antenna p, chain 16 through the top's ``clk`` registers and chain 17
  through its ``pclk`` registers.

Partition in its contexts
-------------------------

The one partition database is placed eight times: ``u_ant0`` to ``u_ant3``
in the upper row in R0 (N in DEF) and ``u_ant4`` to ``u_ant7`` in the lower
row in MX (FS in DEF), so that every copy faces the spine with its south
edge. MX keeps x, so the pin order along the spine is the same for all
eight.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Position along the south edge (share of the width)
   * - samples ``rx_*``
     - 16%
   * - scan
     - 25%
   * - configuration ``cfg_*``
     - 37%
   * - ``clk``, ``rst_n``
     - 50%
   * - commands and status (``cmd_*``, ``stop_*``, ``frame_*``, ``trig*``, ``stopped``)
     - 61%
   * - readout ``rd_*``
     - 80%

- Every partition input is registered inside the partition and every output
  (``scan_out`` aside) comes from a partition register.
- The partition's registers are clocked 165 to 238 ps after its clock pin
  at SS (104 to 153 ps at FF), the macros last, in the final database's
  timing views. Port budgets count from the mean register arrival.
- The partition's supply pins are its M6 straps (VDD and VSS, 0.288 um, a
  pair every 5.4 um). M6 and M8 both run horizontally, so the top reaches
  them with M6 to M9 via stacks from M9.
- The abstract gives each supply strap in pieces of 10.8 um, so that the
  drop analysis draws a partition's current where the top feeds it. The
  joints stand 7.408 um (VDD) and 4.808 um (VSS) past the west edge, modulo
  10.8 um, between the top's stacks in all four columns. A top that moves
  the partitions or its M9 straps must keep every joint clear of its
  stacks (the top's grid stage stops otherwise), or the grid generator
  splits the stacks at the joints.
- Partition signals route up to M6, so the top may route M7 over it.
- The partition's static IR drop share is 1% of the supply and the top's 2%.

Partition constraint set
------------------------

The partition has one constraint set, by mode, in ``constraints/``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Clock and case analysis
   * - functional (``func``)
     - ``smon_antenna_func.sdc``, ``smon_antenna_drivers.sdc``
     - ``clk`` 888.9 ps, ``scan_en`` = 0, ``test_mode`` = 0
   * - scan shift (``shift``)
     - ``smon_antenna_shift.sdc``, ``smon_antenna_drivers.sdc``
     - ``clk`` 10 ns, ``scan_en`` = 1, ``test_mode`` = 1

Both modes have 27 ps of setup and 8 ps of hold uncertainty, derates of
0.95 and 1.05 (0.90 and 1.10 on the macros, whose views are typical only), 5
fF on every output, and every input driven by a BUFx4. In shift every port
has half the period outside the partition.

In the functional mode the port budgets come in two versions, by port
group. Each gives the share of the period outside the partition, counted
from the mean clock arrival at the partition's registers, with no minimum
delay. Version 2 is in use.

.. list-table::
   :header-rows: 1

   * - Port group
     - Ports
     - Version 1 (outside / inside)
     - Version 2 (outside / inside)
   * - samples
     - ``rx_i``, ``rx_q``, ``rx_valid``, ``rx_sof``
     - 80% / 178 ps
     - 68.75% / 278 ps
   * - control
     - ``rst_n``, ``cmd_restart``, ``cmd_release``, ``stop_valid``, ``stop_seq``
     - 80% / 178 ps
     - 68.75% / 278 ps
   * - configuration
     - ``cfg_*`` in, ``cfg_done`` out
     - 80% / 178 ps
     - 68.75% / 278 ps
   * - frames
     - ``frame_*``, ``trig``, ``trig_seq``, ``stop_armed``, ``stopped``, ``cmd_pending`` out
     - 80% / 178 ps
     - 68.75% / 278 ps
   * - readout
     - ``rd_start``, ``rd_kind``, ``rd_credit`` in, ``rd_*`` out
     - 80% / 178 ps
     - 68.75% / 278 ps
   * - scan
     - ``scan_in``, ``scan_out``
     - 80% / 178 ps
     - 68.75% / 278 ps

Version 2 comes from the first flat timing with extracted parasitics across
both levels (``runs/flat_timing.rst``). It left at least 160 ps of setup
slack on every path from the top into a partition and 116 ps on every path
out, while the partition's own port paths were the tightest of the design
(setup +1.3 ps, hold +1.0 ps at sign-off under version 1). Version 2 moves
100 ps of each boundary path to the partition, which leaves the top at
least 60 ps of setup slack into a partition and 16 ps out of one. Release
1.8 measured +115.7 ps into a partition and +101.8 ps out of one
(``u_ant6``, ``scan_out[12]``, timed in the functional mode, below). The
functional boundary margin out of a partition is not reported apart from
the scan outputs. The budgets are
revised this once.
``set budget_version 1`` before the functional SDC is read selects version 1.

Worst slack per context
-----------------------

``make flat-timing`` on the final databases of both levels (the
``make signoff`` run of ``runs/frame_numbers.rst``, release 1.8) times each of the
eight instances through the one partition netlist, with extracted
parasitics of both levels, at SS (setup, hold and the clock gating checks)
and FF (hold and gating hold). The contexts are the paths inside the
partition, from the top into it, and from it to the top. Every figure is
met, and no gating check crosses the boundary ("none"). None of the worst
paths touches a macro; paths through the macros rest on their typical-only
views, are estimates, and have more slack than these. N is R0 and FS is MX.

::

    instance  orient  context                SS setup    SS hold  SS gating_setup  SS gating_hold    FF hold  FF gating_hold
    u_ant0    N       inside                     31.4       30.1            281.8           145.9        9.0            76.4
    u_ant0    N       top_to_partition          143.1       84.6             none            none       35.3            none
    u_ant0    N       partition_to_top          193.0      143.3             none            none       62.9            none
    u_ant1    N       inside                     31.4       30.1            281.9           145.9        9.0            76.4
    u_ant1    N       top_to_partition          130.3       99.6             none            none       49.5            none
    u_ant1    N       partition_to_top          183.5      169.2             none            none       67.3            none
    u_ant2    N       inside                     31.4       30.1            281.8           145.9        9.0            76.4
    u_ant2    N       top_to_partition          121.1       85.5             none            none       36.6            none
    u_ant2    N       partition_to_top          102.0      153.1             none            none       68.5            none
    u_ant3    N       inside                     31.4       30.1            281.8           145.9        9.0            76.4
    u_ant3    N       top_to_partition          132.7       83.7             none            none       35.2            none
    u_ant3    N       partition_to_top          112.6      171.2             none            none       76.4            none
    u_ant4    FS      inside                     31.4       30.1            281.8           145.9        9.0            76.4
    u_ant4    FS      top_to_partition          139.5       88.8             none            none       37.9            none
    u_ant4    FS      partition_to_top          187.1      140.0             none            none       61.6            none
    u_ant5    FS      inside                     31.4       30.1            281.9           145.9        9.0            76.4
    u_ant5    FS      top_to_partition          127.5      103.3             none            none       52.1            none
    u_ant5    FS      partition_to_top          190.0      149.4             none            none       68.4            none
    u_ant6    FS      inside                     31.4       30.1            281.8           145.9        9.0            76.4
    u_ant6    FS      top_to_partition          120.3       87.0             none            none       35.2            none
    u_ant6    FS      partition_to_top          101.8      156.8             none            none       68.7            none
    u_ant7    FS      inside                     31.4       30.1            281.8           145.9        9.0            76.4
    u_ant7    FS      top_to_partition          115.7       90.5             none            none       39.2            none
    u_ant7    FS      partition_to_top          104.9      143.8             none            none       69.2            none

    Worst boundary path of each instance and check

    u_ant0    SS setup     143.1  scan_in[0] -> u_ant0/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant0    SS hold       84.6  scan_in[1] -> u_ant0/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant0    FF hold       35.3  scan_in[1] -> u_ant0/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant1    SS setup     130.3  scan_in[2] -> u_ant1/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant1    SS hold       99.6  scan_in[3] -> u_ant1/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant1    FF hold       49.5  scan_in[3] -> u_ant1/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant2    SS setup     102.0  u_ant2/u_fft.u_rotate6.y_re[0]$_DFF_P_/QN -> scan_out[4]
    u_ant2    SS hold       85.5  scan_in[5] -> u_ant2/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant2    FF hold       36.6  scan_in[5] -> u_ant2/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant3    SS setup     112.6  u_ant3/u_fft.u_stage8.y_im[5]$_DFF_P_/QN -> scan_out[7]
    u_ant3    SS hold       83.7  scan_in[7] -> u_ant3/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant3    FF hold       35.2  scan_in[7] -> u_ant3/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant4    SS setup     139.5  scan_in[8] -> u_ant4/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant4    SS hold       88.8  scan_in[9] -> u_ant4/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant4    FF hold       37.9  scan_in[9] -> u_ant4/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant5    SS setup     127.5  scan_in[10] -> u_ant5/u_input_stage.in_q[11]$_DFF_P_/SI
    u_ant5    SS hold      103.3  scan_in[11] -> u_ant5/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant5    FF hold       52.1  scan_in[11] -> u_ant5/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant6    SS setup     101.8  u_ant6/u_fft.u_rotate6.y_re[0]$_DFF_P_/QN -> scan_out[12]
    u_ant6    SS hold       87.0  scan_in[13] -> u_ant6/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant6    FF hold       35.2  scan_in[13] -> u_ant6/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant7    SS setup     104.9  u_ant7/u_fft.u_rotate6.y_re[0]$_DFF_P_/QN -> scan_out[14]
    u_ant7    SS hold       90.5  scan_in[15] -> u_ant7/u_power_log.i_cross[8]$_DFFE_PP_/SI
    u_ant7    FF hold       39.2  scan_in[15] -> u_ant7/u_power_log.i_cross[8]$_DFFE_PP_/SI

    Worst path of each context and check

    SS setup         inside                 31.4  u_ant0/u_fft.u_stage4.delay_re[15][0]$_DFF_P_/QN -> u_ant0/u_fft.u_stage4.delay_re[0][22]$_DFF_P_/D
    SS hold          inside                 30.1  u_ant0/u_fft.u_stage4.delay_im[6][8]$_DFF_P_/QN -> u_ant0/u_fft.u_stage4.delay_im[6][13]$_DFF_P_/SI
    SS gating_setup  inside                281.8  u_ant0/u_input_stage.in_valid$_SDFF_PP0_/QN -> u_ant0/u_window.u_memory_gate.u_icg/ENA
    SS gating_hold   inside                145.9  u_ant0/u_window.u_coefficients.read_returning$_SDFF_PP0_/QN -> u_ant0/u_window.clockgate$_4/ENA
    FF hold          inside                  9.0  u_ant0/u_fft.u_stage4.delay_im[3][18]$_DFF_P_/QN -> u_ant0/u_fft.u_stage4.delay_im[3][17]$_DFF_P_/SI
    FF gating_hold   inside                 76.4  u_ant0/u_statistics.u_mask.read_returning$_DFF_P_/QN -> u_ant0/u_statistics.clockgate$_7/ENA
    SS setup         top_to_partition      115.7  rx7_i[5] -> u_ant7/u_input_stage.sample_i[5]$_DFF_P_/D
    SS hold          top_to_partition       83.7  scan_in[7] -> u_ant3/u_power_log.i_cross[8]$_DFFE_PP_/SI
    FF hold          top_to_partition       35.2  scan_in[13] -> u_ant6/u_power_log.i_cross[8]$_DFFE_PP_/SI
    SS setup         partition_to_top      101.8  u_ant6/u_fft.u_rotate6.y_re[0]$_DFF_P_/QN -> scan_out[12]
    SS hold          partition_to_top      140.0  u_ant4/u_statistics.trig_seq[2]$_SDFFE_PP0P_/QN -> u_port4.trig_seq_out[2]$_DFF_P_/D
    FF hold          partition_to_top       61.6  u_ant4/u_statistics.trig_seq[2]$_SDFFE_PP0P_/QN -> u_port4.trig_seq_out[2]$_DFF_P_/D

    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold

The least setup slack is +31.4 ps, inside the partition, and the least
boundary setup +101.8 ps, from ``u_ant6``'s last scan flop to
``scan_out[12]`` in the functional mode. The least FF hold is +9.0 ps,
inside the partition.

Hand-off views
--------------

``make handoff`` builds each level's views from its final database into
``build/handoff/``, reads each one back with the tool that would use it,
and writes ``build/handoff/readback.txt``. Nothing there is committed.
The views come from the final databases of ``make route``, and the
read-back compares with the sign-off runs of ``signoff/smon_antenna.toml``
and ``signoff/chios_smon.toml``.

.. list-table::
   :header-rows: 1

   * - View
     - Files (per level)
     - Made by
     - Use
   * - GDS
     - ``smon_antenna.gds``, ``chios_smon.gds``
     - the GDS merge of ``make route``
     - layout for the chip merge; the top holds the eight partitions, and
       the kit's memories are empty cells
   * - LEF
     - ``smon_antenna.lef``, ``chios_smon.lef``
     - the views stage of ``make route`` (partition), ``flow/chios_smon/views.tcl`` (top)
     - abstract with signal pins, VDD and VSS (M6 in the partition, M9 at
       the top) and obstructions up to that layer
   * - Liberty
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the same views scripts, one corner in a session of its own, from the
       functional SDC without driving cells
     - timing model of the level at SS, TT and FF
   * - netlist
     - ``LEVEL.v``
     - the routing stage
     - Verilog with scan and the clock tree; the top keeps ``u_ant0`` to
       ``u_ant7`` as instances
   * - SPEF
     - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``scripts/extract_parasitics.tcl`` on the final DEF
     - the level's own nets; ASAP7 has one RC rule set, so the three files
       hold the same extraction
   * - SDC
     - ``smon_antenna_func_v1_CORNER.sdc``, ``_func_v2_CORNER.sdc`` (in
       use), ``_shift_CORNER.sdc``; ``chios_smon_func_CORNER.sdc``,
       ``_shift_CORNER.sdc``, with CORNER ``ss``, ``tt`` or ``ff``
     - ``scripts/handoff_sdc.tcl``, written by the timer from the routed
       design, one corner in a session of its own
     - self-contained, in ps and fF, with propagated clocks, the port
       budgets on the ``-reference_pin`` register nearest the mean clock
       arrival at that corner, and sign-off's input drivers and output loads

   * - spare list
     - ``smon_antenna_spares.tsv``, ``chios_smon_spares.tsv``
     - ``scripts/check_floorplan.py --spare-list`` on the final DEF
     - the unused spare cells: instance, cell, group, clock and place in um

The register nearest the mean arrival differs between corners, so a
single file would move the port budgets by a few picoseconds at the
corners that did not choose it. Setup is timed with the ``_ss`` file and
hold with the ``_ff`` file. An integrator who drives the inputs with other
cells replaces the ``set_driving_cell`` lines.

The read-back loads the top's netlist, the functional SDC of the corner
alone and the SPEF with the partition's Liberty, and compares the worst
setup (SS) and hold (FF) slack with the top's sign-off run on the same
layout. They must agree within 1 ps. The views of the timing
models are read for their cells, pins and arcs, and their delays are not
compared with the netlists' timing.

Spare cells and metal-only fixes
--------------------------------

Both levels carry groups of spare cells, so that a later fix can be made
in the metal layers alone. A group holds two INVx2, BUFx2, BUFx8, NAND2x1,
NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, XOR2x1 and two SDFHx1
flops, with its own TIEHIx1 and TIELOx1 cells that drive every input of
the group. The partition has 36 groups on a 6 x 6 grid at 23.5 um, so that
every row site lies within 20 um of a group's centre, and the top has 8,
seven along the spine on ``clk`` and one beside the APB half of the
register bridge on ``pclk``. The spare flops are the levels' scan flop
with D, SI and SE tied low and QN open, clocked from the level's clock
ahead of any clock gate, and on no chain. The logic cells are dont_touch,
and the flops are not, because the tree builder stops on a dont_touch
flop.

A metal-only fix proceeds as follows:

- Its ECO configuration keeps ``base_layers`` under ``[frozen]`` against
  this release's routed DEF, with ``cells_added`` at most 0.
- It takes spares from the level's spare list near the logic that it
  changes, and a flop from a group on the register's own clock.
- It clears dont_touch on the spare cells that it takes, and rewires their
  inputs off the tie nets and their outputs onto the fixed logic.
- A spare flop that it takes becomes a functional register, so it must be
  stitched into a chain by metal. The floorplan and scan shift checks tell
  an unused spare by its connections (every input on a tie cell, every
  output open), so a taken flop that is left off the chains fails them.

A taken spare still counts in its group for the floorplan check, and the
hand-off's spare list leaves it out.
