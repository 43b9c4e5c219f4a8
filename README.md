# chios-smon

chios-smon is the wideband spectrum monitor of a radio unit's receive path.
Eight antenna streams of 12-bit I/Q samples at 983.04 Msps are windowed,
transformed into 256 bins, converted to log power, tracked per bin (average,
max-hold, min-hold and a mask check) and written into 32-frame spectrogram
buffers, which a trigger from any antenna freezes on one frame and AXI4-Stream
reads out. It is built in ASAP7 at 1.125 GHz as eight placed copies of one
hardened partition (`smon_antenna`, eleven SRAM macros) and the top
(`chios_smon`).

![Routed top of release 1.2: eight partitions in two rows of four around the spine](runs/recovery_chios_smon_routed.png)

**Status.** Main holds release 1.2 (area and power recovery of the
partition, `runs/recovery.rst`), run of record `make signoff` at commit
9cad361 from a clean checkout. Its partition `smon_antenna` gives SIGNOFF
OPEN, open on two goals of the release alone: 31,981 cells after synthesis
against 30,000 and 76.29 mW at the sustained workload against 74.9 mW
(`signoff/pending`). The top `chios_smon` gives SIGNOFF OPEN on `levels`
alone, because the partition is open. Every other check of both levels
passes, and so does every own check. Release 1.1 (commit 94ce41f) remains
the last release signed off at both levels with SIGNOFF PASS. The RTL is
frozen at commit 2c9d219; later RTL commits change only assertions.

## Targets

Measured figures of release 1.2 come from its run of record, `make signoff`
at commit 9cad361 (`runs/recovery.rst`), unless the row names another run.
Power and drop rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C) | 1.125 GHz | worst setup slack at sign-off: partition +36.3 ps, top +73.2 ps | `runs/recovery.rst` |
| Hold at SS and FF | no violation | worst hold at FF: partition +8.8 ps, top +6.2 ps | `runs/recovery.rst` |
| Flat timing, both corners, eight contexts | no violation | every context positive at both corners; least inside a partition: setup +36.3 ps, SS hold +28.6 ps, FF hold +8.8 ps, clock gating setup +239.1 ps and FF hold +76.3 ps; least boundary FF hold +23.3 ps (`u_ant7` `rx7_sof`), least boundary setup +83.7 ps (`u_ant6` scan output) | `runs/recovery.rst` |
| Throughput | 1 bin per valid cycle per antenna | 1.0 | bench run `test=workload` |
| Trigger to freeze in all eight | at most 5 cycles | 4 | bench run `test=trigger` |
| Idle standard-cell power | at most 15% of the sustained workload's | 4.5% of the whole design (9.65 of 216.00 mW, typical); partitions 75% of the idle power, top 25% | `runs/recovery.rst` |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | partition 0.53% VDD, 0.59% VSS; top 1.05% VDD, 1.38% VSS at 40 um bumps | `runs/recovery.rst` |
| Power at the sustained workload | (input to the drop) | 76.3 mW per partition (26.2 mW of standard cells), 614.6 mW in all | `runs/recovery.rst` |
| Partition standard-cell power, release 1.2 | at least 10% below release 1.1's 27.59 mW (goal `power_mw` at most 74.9 mW) | 26.23 mW, 4.9% below; open in `signoff/pending` | `runs/recovery.rst` |
| SLVT share | at most 25% of cells | partition 6.3%, top 5.9% (own cells) | `make check-slvt` in `runs/recovery.rst` |
| Partition size | about 27,000 cells; release 1.2 at most 30,000 after synthesis | 31,981 after synthesis (35,320 in release 1.1); open in `signoff/pending` | `runs/recovery.rst` |
| Top size (own logic) | about 11,000 cells | 7,473 after synthesis | `runs/recovery.rst` |
| Partition outline | rectangle, aspect at most 1.5, 53% start | 142.992 x 142.83 um (20,424 um2), aspect 1.00, 53.0% at floorplan | `runs/recovery.rst` |
| Top outline | about 2:1, two rows of four, channels at most 10 um | 606.1 x 310.5 um (188,193 um2, 1.95), channels 9.94 um | `runs/recovery.rst` |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | as specified (sign-off routing check) | `runs/recovery.rst` |
| Scan | full scan, every chain shifts | 18 of 18 chains through the routed levels | `runs/recovery.rst` |
| Sign-off | SIGNOFF PASS at both levels | partition OPEN on the two goals above, top OPEN on `levels` (the partition open); release 1.1 PASS at both | `runs/recovery.rst`, `runs/closure_run.rst` |

## Releases

Release 1.2 is commit 9cad361 on branch main, with the databases of its
`make signoff` run from a clean checkout; later commits add only its run
record. It recovers area and power in the
partition: synthesis infers 25 clock gates over 1,198 register bits in
place of their hold multiplexers (banks whose enable comes from a port or
deep logic keep them), at the highest effort, and the partition has 31,981
cells after synthesis against 35,320. The partition's outline follows from
that netlist at 53% (142.992 x 142.83 um against 144.72 um square), the
top's from it, and the supply pin joints from the new width. The
partition's tree is built to a 40 ps skew limit, its core M5 straps stand
at a 2.7 um pitch, and the top's route stage leaves gcell edges one track
over the adjusted capacity to detailed routing. Standard-cell power at the
sustained workload fell by 4.9%, not by the 10% asked, and the cells stay
above 30,000: both goals stand open (`runs/recovery.rst`). Under `signoff
run --release` in the same checkout the partition gives SIGNOFF FAIL on
those two goals alone and the top SIGNOFF FAIL on `levels` alone; `make
handoff` wrote and read back the views of both levels.

Release 1.1 is commit 94ce41f on branch main. Its partition abstract gives
the supply straps in pieces between the top's via stacks, so that the top's
drop analysis draws each partition's current where the top feeds it
(`runs/top_drop.rst`). The layout of both levels is that of release 1.0:
the routed DEFs, netlists and the partition's GDS came out unchanged. The
bench gained checks that catch three mutants which survived the release
run (`runs/mutants.rst`). Its run of record is `make signoff` at commit
2c60fc1, with both levels at SIGNOFF PASS. Under `signoff run --release`
both levels give SIGNOFF PASS, in runs at commit d8e279f on the same
layout, before those bench checks (`runs/closure_run.rst`).

Release 1.0 is commit e117d30 on branch main, with the databases of the
`make signoff` run at commit 484f8fe (`runs/release.rst`). Under `--release`
its partition gave SIGNOFF PASS and its top SIGNOFF FAIL on the static drop
alone.

`make handoff` writes the hand-off views of both levels into
`build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and
SDC by mode, with both budget versions of the partition and version 2 in
use) and reads each back (`doc/integration.rst`).

Known limitations:

- The drop along M6 inside one piece of the partition's supply pins is in
  neither level's drop figure. It is estimated at 0.08% of the supply
  (`runs/top_drop.rst`).
- A top that moves the partitions or its M9 straps must keep the pieces'
  joints clear of its stacks. The top's grid stage stops otherwise
  (`doc/integration.rst`).
- The kit's SRAM and register-file macros have typical-only Liberty views
  and no layout, so macro timing, power and drop are estimates, and the
  macros stand as empty cells in the GDS.
- The partition has 31,981 cells after synthesis, against the first
  estimate of 27,000 (`runs/trial_synthesis.rst`) and release 1.2's goal of
  30,000, and its standard-cell power fell by 4.9% where 10% was asked
  (`runs/recovery.rst`); both goals stand in `signoff/pending`.
- The top's placement is not repeatable to the bit: two runs from the same
  inputs gave different timing-driven buffering at placement (183.0 and
  182.7 um2 added) and different routed DEFs, both routing with no
  violation. Figures name the run that made them.
- Release 1.2's hand-off wrote one SDC per mode, without input drivers and
  with the port budgets on the register that SS chooses, so read back alone
  it gave -3.75 ps of FF hold at `apb_pwdata[17]` against sign-off's
  +6.18 ps. `make handoff` now writes each mode for each corner with
  sign-off's drivers and loads; on release 1.2's databases the read-back
  gives +73.16 ps setup and +6.18 ps hold, equal to sign-off
  (`doc/integration.rst`).
- Ten inferred clock gates of the partition take their enable from
  read-return flags that have no reset. The four-state reset check of the
  synthesized partition holds its reset for four clocks and passes; a
  short `rst_n` pulse gives the partition a reset of two clocks, and with
  two those enables stay unknown after reset until the first read (their
  gated clocks stay low, since the unit gate above each is shut). This is
  a weakness of release 1.2 that no run has cleared.
- The DRC check runs the deck on a draw of windows, not the whole die (a
  fifth of each level's windows in each draw; three draws of the partition
  and two of the top passed, `runs/closure_run.rst`).
- Mutant 100 of the partition's draw is left as a survivor. It changes no
  output by the reasoning in `runs/mutants.rst`, but sign-off's proof did
  not finish.
- The top's draw leaves three mutants with no better test
  (`runs/mutants.rst`). Mutant 102 holds `apb_pslverr` at 0 on a refused
  access, so no bench run checks the APB error response. Mutant 95 changes
  a window history read around a cut frame, and most likely only the three
  frames after a dropped frame, which the model does not compute exactly.
  Mutant 104 changes the warm-up restart on an inactive frame, and no port
  difference was found for it. Their tests come after release 1.2, since
  the bench stays as in release 1.1 until then.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification with floorplan and clocking, the interface (ports, registers, packets), the design review, integration notes |
| `rtl/` | SystemVerilog: `common/` (clock gate and synchronizers), `memory/` (SRAM wrappers), `antenna/` (the partition), `top/` |
| `model/` | the bit-exact reference model, simulation models of the kit macros and the clock gate cell |
| `tb/` | the self-checking top-level testbench; `tests/unit/` holds unit benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, scan swap, power grid and placement scripts for each level |
| `signoff/` | sign-off configurations, locked limits and the bump feed points |
| `scripts/` | the project's own checks and the CI driver |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform
under `$FLOW_HOME`, Verilator, OpenROAD and the `signoff` command, which
judges every level. `build/` holds all results.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, bench and mutants of both levels, synthesis and placement of the partition with its fault checks, equivalence of the placed netlist, the floorplan check and early sign-off of both levels |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make equivalence` | equivalence of both synthesized netlists with the RTL |
| `make bench`, `make unit`, `make model-check` | the top-level bench, the unit benches, the model's self-check |
| `make early`, `make floorplan-check` | early sign-off of both levels, the floorplan and scan rules |
| `make route` | both levels to their routed databases, GDS and the partition's views |
| `make signoff` | rebuilds every level to GDS, runs sign-off of each (recording its figures) and every own check |
| `make flat-timing`, `make idle-power`, `make check-reset-x`, `make check-scan-shift` | the project's own checks of what sign-off does not measure; `check-reset-x` runs on the RTL and on the partition's synthesized netlist with its inferred clock gates |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make bumps` | rewrites the top's feed points under the bump array from its power grid |

A stage is redone when the content of its inputs changes. An item that a
run leaves open stands in `signoff/pending`. Two items stand there: the
partition's two goals of release 1.2, cells after synthesis and power at
the sustained workload (`runs/recovery.rst`).
