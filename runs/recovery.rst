Area and power recovery (release 1.2)
=====================================

Release 1.1's partition netlist spent about a fifth of its cells on
inverters behind QN-only flops and on hold multiplexers. Release 1.2 infers
clock gates in synthesis for register banks with a common enable, builds
the partition at the highest synthesis effort, re-derives both outlines
from the new netlist and runs sign-off on the result, which stays open
on two goals of this release (``Release run`` below). The RTL, the bench, the
reference model, the budgets (version 2) and every limit are those of
release 1.1.

Baseline figures of release 1.1 come from its run of record, ``make
signoff`` at commit 2c60fc1 (``runs/closure_run.rst``), and from the
census of its synthesized netlist. Figures of release 1.2 come from its
release run, ``make signoff`` at commit 9cad361 (``Release run``
below).

Census of the synthesized netlist
---------------------------------

``scripts/netlist_census.py`` reads the flat netlist and the Liberty files
and counts by unit: standard cells (macros apart), registers, clock gates,
standard-cell area from Liberty, the inverters whose input is a flop's QN by
what reads them, and the hold multiplexers (the cell that drives a
register's D and reads that register's own output back, through QN or an
inverter of QN). Synthesis runs it after each pass.

.. list-table:: Cells after synthesis, by unit
   :header-rows: 1

   * - Unit
     - Cells 1.1
     - Cells 1.2
     - Registers
     - Clock gates 1.1
     - Clock gates 1.2
     - Hold multiplexers 1.1
     - Hold multiplexers 1.2
   * - input stage
     - 390
     - 379
     - 119
     - 1
     - 1
     - 35
     - 33
   * - window
     - 7,619
     - 6,954
     - 1,461
     - 2
     - 6
     - 492
     - 216
   * - FFT
     - 20,087
     - 18,558
     - 3,521
     - 4
     - 7
     - 355
     - 180
   * - power and log
     - 1,904
     - 1,475
     - 277
     - 1
     - 7
     - 258
     - 0
   * - statistics
     - 1,609
     - 1,261
     - 455
     - 1
     - 8
     - 265
     - 17
   * - spectrogram
     - 2,454
     - 2,175
     - 748
     - 1
     - 5
     - 434
     - 178
   * - readout
     - 784
     - 707
     - 158
     - 1
     - 2
     - 83
     - 22
   * - control
     - 382
     - 383
     - 119
     - 0
     - 0
     - 118
     - 117
   * - partition level
     - 91
     - 89
     - 42
     - 0
     - 0
     - 0
     - 0
   * - **total**
     - **35,320**
     - **31,981**
     - **6,900**
     - **11**
     - **36**
     - **2,040**
     - **763**

Standard-cell area after synthesis fell from 4,968.1 to 4,728.2 um2
(Liberty areas). The 1,759 AO32 hold multiplexers of release 1.1 are 251
in release 1.2; the other hold multiplexers are other cells that also
reload a register (OAI22, AO22, AO33 and more).

.. list-table:: Inverters whose input is a flop's QN, by the first reader that needs the true value
   :header-rows: 1

   * - Reader
     - 1.1
     - 1.2
   * - output port
     - 89
     - 89
   * - macro input
     - 945
     - 945
   * - clock gate enable
     - 9
     - 28
   * - register delay line (the next register's D)
     - 1,880
     - 2,028
   * - hold multiplexer
     - 1,718
     - 206
   * - logic that could take the inverted form
     - 1,436
     - 1,774
   * - **total**
     - **6,077**
     - **5,070**

The two levers overlap as the plan expected. Where a hold multiplexer went,
the inversion that it absorbed moved to the next register's D (delay-line
inverters rose by 148) or to other logic. No register holds its
complement: the registers keep their stored value (``set_register_policy
keep``, same polarity), and a run without the same-polarity rule gave the
same netlist, because the kept registers already fix it. The 1,774
inverters into logic are those that synthesis leaves in the true form
where an inverting gate could take them; none of its settings moved them
(below).

Inferred clock gates
--------------------

Synthesis gates banks of 4 to 64 registers with a common enable, with the
kit's ICGx1, below the unit gates. A bank whose enable cone reaches an
input port of the partition, or passes more than one gate after its
registers, keeps its hold multiplexers (design review R16). The census
lists each inferred gate with its bank, its bit count, the start points of
its enable and the depth of its enable logic, and fails on a gate that
breaks the rule; an inverter on a register's QN counts as part of the
register. Synthesis then runs again with the registers of every failing
bank excluded.

The first pass inferred 74 gates over 2,110 bits and the check failed on
49 of them, among them the bank fed from a port::

    FAIL gate u_spectrogram.clockgate$_1: enable reaches stop_valid
    gate check: FAIL, 49 of 74 inferred gates

The second pass, with 38 register names excluded, kept 25 gates over
1,198 bits, and the check passed::

    gate check: PASS, 25 inferred gates, no enable from a port or deeper than 1 cells

.. list-table:: Inferred gates of release 1.2
   :header-rows: 1

   * - Unit
     - Gates
     - Bits
     - Enable from
   * - FFT
     - 3
     - 132
     - the read-return flag of each memory stage's delay memory
   * - power and log
     - 6
     - 272
     - the valid flags of its pipeline and of the FFT output
   * - statistics
     - 7
     - 266
     - its read valid flags, the log valid flag and the memories' read-return flags
   * - spectrogram
     - 4
     - 256
     - the two buffers' read-return flags
   * - readout
     - 1
     - 64
     - its data delay register
   * - window
     - 4
     - 208
     - the history and coefficient memories' read-return flags

The scan swap connects each inferred gate's test enable to ``scan_en``
(synthesis ties it low), and the tree stage leaves the inferred gates
where placement put them, beside their banks. The four-state reset check
runs on the synthesized netlist too and finds no unknown enable or gated
clock at any of the 36 gates after reset::

    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA or GCLK in 16 cycles after 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 1 s)

That check fails on a netlist with one inferred gate's enable left open.
With the reset held for two clocks instead of four, ten inferred gates keep
an unknown enable, because the read-return flags that drive them have no
reset and are loaded only once a read starts; their gated clocks stay low
because the unit gate above each is shut.

The clock gating checks are timed by sign-off in every mode and corner,
and flat timing gives them columns of their own per instance. No gate
enable is reached from the top through a partition input.

Equivalence
-----------

``make equivalence``, run in the release run's checkout on its
synthesized netlists, proved both levels equal to the RTL (115 s at 4
threads): the partition with its 25 inferred and 11 instantiated clock
gates each taken as the enable of its registers and its 11 macros compared
at their pins, the top with its eight partitions compared at their pins.
Both proofs hold ``scan_en`` at 0, leave the registers free of a one-to-one
pairing and let the power-up state be any; the top's leaves glitches on
clocks and resets unexamined, since it has two clocks. No register holds
its complement, so none is listed. CI proves the placed partition in the
same way. Sign-off's ``equiv`` and ``rtl`` checks pass with no new
``[[retimed]]`` entry. The verdict lines stand with the tools
(``tools/README.rst``).

Outline
-------

The partition's outline comes from the synthesized netlist at 53%:
10,501.8 um2 of cells and macros (4,728.2 of cells, 5,773.6 of macros). A
square 142.83 um outline moved ``u_ant1`` off its place at the top by
18 nm, because its width was no multiple of 0.432 um, the common step of
the sites and of the M5 tracks of the partition's pins. The partition is
therefore 142.992 um wide (2,608 sites in the core) and 142.83 um tall
(521 rows), with a starting utilization of 53.0%. The macros keep the
arrangement of release 1.1 (north row channels of 22.50 um). The top
follows from it: two rows of four, the lower row mirrored, channels of
9.936 um and a spine of 20.52 um, 606.096 x 310.5 um, aspect 1.95.

The supply pin pieces keep the top's M9 pitch of 10.8 um. With the new
width the columns start 2.16, 3.888, 5.616 and 7.344 um past a multiple of
that pitch, so the joints moved to 7.408 um (VDD) and 4.808 um (VSS) past
the partition's west edge, centred in the gaps between the top's stacks
that all four columns share; the top's grid stage confirmed that no joint
lies under a stack of its net.

Judged at placement
-------------------

The first placement of the partition in its new outline (before any
routing) came to 57% placed utilization with a worst setup slack of
-4.9 ps at ideal clocks, no overflow at the estimate of global routing,
and the macros as in release 1.1. The top's first placement reached 90%
of the core with 8.9 ps of setup slack at ideal clocks (the known
``axis_tready`` input path).

Two things had to change after that:

- Top global routing left three to six gcell edges one track over the
  adjusted capacity, at the rx pins of ``u_ant6`` where its rx nets come
  down on M7 between the M9 stacks. The router reported free tracks on
  each. A spine two rows taller gave five edges instead, so it was not
  kept. The route stage now leaves up to ten edges that are at most one
  track over to detailed routing, whose violations stop the stage; it
  routed with none.
- The partition's drop rose to 1.23% VDD and 1.33% VSS (limit 1%): rows
  stop 2.16 um short of a macro, and in the new outline the rails west of
  the 32-entry register file ended 4.6 um past their last M5 strap. The
  core's M5 straps went from a 5.4 um to a 2.7 um pitch, and the drop
  fell to 0.53% and 0.59%.

Clock tree
----------

An inferred gate adds a gated-branch insertion to its bank's path, and at
the skew limit of release 1.1 (20 ps) the tree builder padded every other
branch to match: the partition's tree latency rose from 221 to 231 ps to
269 to 281 ps, with 397 tree buffers against 273 and 5.60 mW of tree power
against 4.88 mW, and the top's tree, balanced to the partitions, took about
100 more buffers. At a limit of 40 ps the builder pads less: latency 220 to
240 ps, 259 tree buffers and 4.48 mW, with the routed hold slack of the
partition unchanged (+9.1 ps at FF). The release keeps 40 ps.

Power
-----

Power is sign-off's, over the capture window of the workload run at the
typical corner, with the same macro figures as release 1.1.
``scripts/power_by_unit.py`` sums sign-off's instance table by unit.

.. list-table:: Partition power at the sustained workload (mW)
   :header-rows: 1

   * - Group
     - 1.1
     - 1.2
   * - input stage
     - 0.262
     - 0.259
   * - window
     - 4.808
     - 4.538
   * - FFT
     - 13.142
     - 12.781
   * - power and log
     - 0.720
     - 0.634
   * - statistics
     - 0.932
     - 0.859
   * - spectrogram
     - 1.075
     - 0.708
   * - readout
     - 0.029
     - 0.021
   * - control
     - 0.168
     - 0.169
   * - clock gates
     - 0.030
     - 0.084
   * - clock tree
     - 4.876
     - 4.480
   * - port buffers, hold pads, taps and the rest
     - 1.547
     - 1.694
   * - **standard cells**
     - **27.591**
     - **26.227**
   * - macros
     - 50.065
     - 50.060
   * - **all**
     - **77.656**
     - **76.287**

The units fell by 1.17 mW and the clock tree by 0.40 mW, and the buffers,
hold pads and the rest rose by 0.15 mW, so standard-cell power fell by
1.36 mW, 4.9%, against the 10% asked.

In the capture window nearly every bank that may take a gate loads in most
cycles, so the gates save little there; most of the power is the FFT's
datapath and registers, which run every valid cycle. Four builds of the
partition were measured with sign-off's power check alone, each from its
own clone of commit 002669c with one change, in place of the release's
layout:

.. list-table:: Power attempts (standard cells at the sustained workload)
   :header-rows: 1

   * - Build
     - Cells after synthesis
     - Inferred gates (bits)
     - Tree buffers
     - Tree mW
     - Standard cells mW
     - Against 1.1
   * - gates under the design rules, tree skew limit 20 ps
     - 31,981
     - 25 (1,198)
     - 397
     - 5.600
     - 27.321
     - -1.0%
   * - the same, skew limit 40 ps (kept)
     - 31,981
     - 25 (1,198)
     - 259
     - 4.480
     - 26.227
     - -4.9%
   * - synthesis for power (``-goal power``), skew limit 20 ps
     - 33,511
     - 101 (1,172)
     - 461
     - 6.360
     - 28.402
     - +2.9%
   * - every bank gated, against rule R16 (a bound, not a design)
     - 31,830
     - 74 (2,110)
     - 357
     - 4.844
     - 25.629
     - -7.1%

Synthesis for power splits the banks into more and smaller gates, which
deepens the tree; it also gave 1,530 more cells and the least routed setup
slack (+20.4 ps). Even every bank gated, which R16 forbids, misses the
goal by 0.8 mW at a 20 ps limit. The goal stands in ``signoff/pending``
with the best figure. The repair and hold buffers of the partition draw
about 1.4 mW and were not worked on.

Release run
-----------

``make signoff`` ran once from a clean checkout of commit 9cad361 with an
empty ``build/`` folder and an empty ``HOME``, at 8 threads: both levels
from their sources to GDS, sign-off of each with ``--record``, and every
own check. It took 172 minutes, while the CI run (32 minutes) and the
partition's ``--release`` run (72 minutes) shared the machine, and it
ended with ``make signoff: no step failed``. Verdict lines::

    SIGNOFF OPEN smon_antenna (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN chios_smon (not signed off): 27 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition is open on the two goals of this release alone, which stand
in ``signoff/pending``::

    fail synth_cells: 31981 (at most 30000) [open: ...]
    fail power_mw: 76.287 (at most 74.9) [open: ...]

The top is open on ``levels`` alone, because the partition's report says
OPEN. Every other check of both levels passed. The clean checkout has no
locked folder beside it, so ``lock`` is not applicable there. ``record``
wrote 19 figures of each level to ``runs/signoff.csv``.

Own checks::

    PASS reset-x: 729 clk and 129 pclk samples, 8 accesses, no unknown output (seed 1, 0 s)
    PASS reset-x netlist: 36 clock gates (25 inferred, 11 instantiated), no unknown ENA or GCLK in 16 cycles after 40 idle cycles (seed 1, build/synth/smon_antenna/synth.v, 1 s)
    PASS slvt build/smon_antenna/final.def: 6.3% of 37911 cells, limit 25%
    PASS slvt build/chios_smon/final.def: 5.9% of 14206 cells, limit 25%
    PASS scan-shift build/smon_antenna/final.v: 2 of 2 chains shift, 3482 cycles at 100 MHz
    PASS scan-shift build/chios_smon/final.v: 18 of 18 chains shift, 3482 cycles at 100 MHz
    PASS utilization: cells, taps and macros 165706 um2 over core 184252 um2 = 89.9%, limit 95%
    PASS channels: 9.94 to 9.94 um between partitions, limit 10.0 um
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, SS gating_setup, SS gating_hold, FF hold, FF gating_hold
    PASS idle-power: ratio 4.5% (limit 15%)

The floorplan check passed every rule on both routed levels (a few of its
lines shown). An earlier run of the same command at commit 9d8949b gave
the same verdicts and the same sign-off figures, and stopped only in the
flat-timing table's script, which commit 9cad361 mended; this run's
``runs/signoff.csv`` is byte for byte that run's.

Least flat-timing slack of any of the eight instances, by context (ps):

.. list-table::
   :header-rows: 1

   * - Context
     - SS setup
     - SS hold
     - FF hold
     - SS gating setup
     - SS gating hold
     - FF gating hold
   * - inside a partition
     - +36.3
     - +28.6
     - +8.8
     - +239.1
     - +148.8
     - +76.3
   * - top to partition
     - +141.6 (``u_ant5``)
     - +64.9 (``u_ant7``)
     - +23.3 (``u_ant7``, ``rx7_sof``)
     - no path
     - no path
     - no path
   * - partition to top
     - +83.7 (``u_ant6``, ``scan_out[13]``)
     - +96.8 (``u_ant0``)
     - +52.9 (``u_ant0``)
     - no path
     - no path
     - no path

No clock gate enable of a partition is reached from the top, and none
drives a partition output, so the gating columns have paths inside the
partition alone.

Pictures of the routed levels of this run (M2 to M6, and M7 at the top;
``scripts/layout_picture.tcl``):

.. image:: recovery_smon_antenna_routed.png
   :alt: Routed partition of release 1.2

.. image:: recovery_chios_smon_routed.png
   :alt: Routed top of release 1.2

Release bars
------------

After ``make signoff``, ``signoff run --release`` ran on each level in the
same checkout, each with an output folder of its own (the partition at 4
threads while the top's sign-off ran, the top at 8)::

    SIGNOFF FAIL smon_antenna (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL chios_smon (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item counts as failed, so the partition
fails on the same two goals, and the top on ``levels`` alone, because the
partition's release report says FAIL; every other check of both levels
passes. The partition's run took 72 minutes and the top's 59.

``make handoff`` then wrote the hand-off views of both levels from the
same databases, without rebuilding them, in 9 minutes, and read each back
(``Result: PASS``). The timer, on the top's netlist, functional SDC and
SPEF with the partition's Liberty views, read +73.16 ps of setup at SS and
+4.92 ps of hold at FF with sign-off's drivers, against sign-off's +73.16
and +6.18 ps on the same layout (1.26 ps less hold through the views).
With the handed-over SDC alone, whose inputs have no driving cell, hold at
FF reads -3.75 ps, from ``apb_pwdata[17]`` to its register in the APB
bridge (release 1.0: +0.35 ps): the integrator's own drivers and input
delays must be applied before the top's input hold is judged
(``doc/integration.rst``). Not read back: the README of the views folder,
the timing models' delays against the netlists, and the shift constraints
and the typical corner, which are read but not timed. The three SPEF files
of a level hold one extraction, since ASAP7 has one RC rule set.

Before and after
----------------

Release 1.1 is its run of record at commit 2c60fc1 (``runs/closure_run.rst``)
with the idle check of ``runs/idle_power.rst`` on the same databases;
release 1.2 is the release run above at commit 9cad361.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Partition cells after synthesis
     - 35,320
     - 31,981 (-9.5%)
   * - Partition registers
     - 6,900
     - 6,900
   * - Partition clock gates
     - 11
     - 36 (25 inferred over 1,198 bits)
   * - Hold multiplexers
     - 2,040
     - 763
   * - Inverters on a flop's QN
     - 6,077
     - 5,070
   * - Partition standard-cell area after synthesis
     - 4,968.1 um2
     - 4,728.2 um2
   * - Partition placed cells and cell area at sign-off
     - 40,947, 6,004.7 um2
     - 37,911, 5,771.3 um2
   * - Partition outline
     - 144.72 x 144.72 um (20,944 um2), 52.9% at floorplan
     - 142.992 x 142.83 um (20,424 um2), 53.0%
   * - Top outline
     - 613.0 x 314.3 um (192,656 um2)
     - 606.096 x 310.5 um (188,193 um2)
   * - Partition power at the sustained workload, standard cells / macros / all
     - 27.591 / 50.065 / 77.656 mW
     - 26.227 / 50.060 / 76.287 mW (cells -4.9%)
   * - Partition clock tree
     - 273 buffers, 4.876 mW
     - 259 buffers, 4.480 mW
   * - Top power at the sustained workload (sign-off, eight partitions included)
     - 625.7 mW
     - 614.6 mW
   * - Standard cells at the sustained workload, whole design (idle check): top's own / eight partitions
     - 4.487 / 222.494 mW
     - 4.333 / 211.664 mW
   * - Standard cells in idle (idle check): top's own / eight partitions
     - 2.436 / 8.253 mW
     - 2.367 / 7.287 mW
   * - Macros at the sustained workload / in idle, 88 (estimate)
     - 399.989 / 11.343 mW
     - 399.989 / 11.343 mW
   * - Idle ratio (limit 15%)
     - 4.7%
     - 4.5%
   * - Partition worst setup / FF hold at sign-off
     - +31.0 / +8.8 ps
     - +36.3 / +8.8 ps
   * - Top worst setup / FF hold at sign-off
     - +46.5 / +9.4 ps
     - +73.2 / +6.2 ps
   * - Flat timing inside a partition, SS setup / SS hold / FF hold
     - +34.8 / +30.0 / +8.8 ps
     - +36.3 / +28.6 / +8.8 ps
   * - Flat timing inside a partition, clock gating SS setup / SS hold / FF hold
     - no columns of their own
     - +239.1 / +148.8 / +76.3 ps
   * - Flat timing top to partition, SS setup / SS hold / FF hold
     - +123.8 / +82.3 / +37.3 ps
     - +141.6 / +64.9 / +23.3 ps
   * - Flat timing partition to top, SS setup / SS hold / FF hold
     - +92.2 / +107.7 / +52.6 ps
     - +83.7 / +96.8 / +52.9 ps
   * - Partition static drop (limit 1%)
     - 0.80% VDD, 0.73% VSS
     - 0.53% VDD, 0.59% VSS
   * - Top static drop at 40 um bumps (limit 2%)
     - 1.01% VDD, 1.59% VSS
     - 1.05% VDD, 1.38% VSS
   * - SLVT share (limit 25%)
     - partition 6.9%, top 5.5%
     - partition 6.3%, top 5.9%
   * - Wire length
     - partition 191.1 mm, top 308.2 mm
     - partition 187.5 mm, top 310.2 mm
   * - Verdicts
     - both SIGNOFF PASS
     - partition OPEN (goals), top OPEN (levels)
   * - make signoff run time
     - 90 min (release runs sharing the machine)
     - 172 min (CI and a release run sharing the machine)

Cells, clock gates and hold multiplexers by unit, and the inverters by
reader, are in the census tables above. The whole-design power of the idle
check is measured on the flat routed design with the bench's activity, so
its partition figure (26.46 mW an instance at the sustained workload)
differs a little from sign-off's on the partition alone (26.23 mW).

Not checked
-----------

- The drc check ran the deck on a draw of windows, not the whole die: 45 of
  the partition's 225 windows and 391 of the top's 1,952, one draw each
  (no other ``--seed``). Markers in the rules that the kit's stock blocks
  break too are not judged by sign-off.
- Sign-off's rtl check of the partition rests 770 of 22,056 compare points
  on 20,000 random cycles (the FFT rotators' cosine registers), as in
  release 1.1; the check passes, but those points are not proved.
- Both rtl and equiv compare with ``scan_en`` and ``test_mode`` at 0 and
  leave the scan outputs out; shift is judged by the scan shift check.
- Macro timing, power and drop rest on the macros' typical-only views and
  are estimates. The power check's activity comes from a run without cell
  delays, so glitch power is left out.
- The drop along M6 inside a piece of the partition's supply pins is in
  neither level's figure (estimated at 0.08%, ``runs/top_drop.rst``).
- The partition's repair and hold buffers (about 1.4 mW) were not worked
  on for power.
- The four-state reset check of the synthesized netlist passes with the
  reset held for four clocks; with two, ten inferred gates keep an unknown
  enable (above), which the check does not cover.
