# chios-smon

chios-smon is the wideband spectrum monitor of a radio unit's receive path.
Eight antenna streams of 12-bit I/Q samples at 983.04 Msps are windowed,
transformed into 256 bins, converted to log power, tracked per bin (average,
max-hold, min-hold and a mask check) and written into 32-frame spectrogram
buffers, which a trigger from any antenna freezes on one frame and AXI4-Stream
reads out. It is built in ASAP7 at 1.125 GHz as eight placed copies of one
hardened partition (`smon_antenna`, eleven SRAM macros) and the top
(`chios_smon`).

![Routed top: eight partitions in two rows of four around the spine](runs/chios_smon_routed.png)

**Status: signed off.** In one run of `make signoff` from a clean checkout
at commit 2c60fc1, the partition `smon_antenna` and the top `chios_smon` both
give SIGNOFF PASS, and every own check passes (`runs/closure_run.rst`).
Flat timing is met at both corners in all eight contexts from the one
partition database. The RTL is frozen at commit 2c9d219; later RTL commits
change only assertions.

## Targets

Measured figures come from the `make signoff` run at commit 2c60fc1
(`runs/closure_run.rst`) unless the row names another run. Its databases
and timing are those of the release run at commit 484f8fe
(`runs/release.rst`), whose layout it rebuilt unchanged. Power and drop
rest on the macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C) | 1.125 GHz | worst setup slack at sign-off: partition +31.0 ps, top +46.5 ps | `runs/closure_run.rst` |
| Hold at SS and FF | no violation | worst hold at FF: partition +8.8 ps, top +9.4 ps | `runs/closure_run.rst` |
| Flat timing, both corners, eight contexts | no violation | every context positive; least setup +34.8 ps and least FF hold +8.8 ps inside a partition, least boundary FF hold +37.3 ps (`u_ant2` scan input) | `runs/flat_timing.rst`, `runs/closure_run.rst` |
| Throughput | 1 bin per valid cycle per antenna | 1.0 | bench run `test=workload` |
| Trigger to freeze in all eight | at most 5 cycles | 4 | bench run `test=trigger` |
| Idle standard-cell power | at most 15% of the sustained workload's | 4.7% of the whole design (10.69 of 226.98 mW, typical); partitions 77% of the idle power, top 23% | `runs/closure_run.rst`, `runs/idle_power.rst` |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | partition 0.80% VDD, 0.73% VSS; top 1.01% VDD, 1.59% VSS at 40 um bumps | `runs/closure_run.rst`, `runs/top_drop.rst` |
| Power at the sustained workload | (input to the drop) | 77.7 mW per partition, 625.7 mW in all | `runs/closure_run.rst` |
| SLVT share | at most 25% of cells | partition 6.9%, top 5.5% (own cells) | `make check-slvt` in `runs/closure_run.rst` |
| Partition size | about 27,000 cells | 35,320 after synthesis | `runs/trial_synthesis.rst`, `runs/closure.rst` |
| Top size (own logic) | about 11,000 cells | 7,473 after synthesis | `runs/closure_run.rst` |
| Partition outline | rectangle, aspect at most 1.5, 53% start | 144.72 x 144.72 um (20,944 um2), aspect 1.00, 52.9% at floorplan | `runs/closure_run.rst` |
| Top outline | about 2:1, two rows of four, channels at most 10 um | 613.0 x 314.3 um (192,656 um2, 1.95), channels 9.94 um | `runs/closure_run.rst` |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | as specified (sign-off routing check) | `runs/closure_run.rst` |
| Scan | full scan, every chain shifts | 18 of 18 chains through the routed levels | `runs/closure_run.rst` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS, top PASS | `runs/closure_run.rst` |

## Releases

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
- The partition has 35,320 cells against the first estimate of 27,000
  (`runs/trial_synthesis.rst`).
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
| `make flat-timing`, `make idle-power`, `make check-reset-x`, `make check-scan-shift` | the project's own checks of what sign-off does not measure |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make bumps` | rewrites the top's feed points under the bump array from its power grid |

A stage is redone when the content of its inputs changes. An item that a
run leaves open stands in `signoff/pending`; at present there is none, and
the file is absent.
