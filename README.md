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

**Status: not signed off.** The partition `smon_antenna` gives SIGNOFF PASS
(`runs/partition_route.rst`). The top `chios_smon` passed 28 of its 29
sign-off checks in its last full run and failed the static drop at a 40 um
bump pitch; with the bump plan now in its configuration the drop check
passes (1.84%) in a run of the power and drop checks alone, and no full run
has been made since (`runs/top_route.rst`). The RTL is frozen
at commit 2c9d219 ("Writer clears the written flags again at the first frame
processed after an enable"); later RTL commits change only assertions, each
with the report that called for it.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C) | 1.125 GHz | partition +1.3 ps, top +119.6 ps worst setup slack at sign-off | `runs/partition_route.rst`, `runs/top_route.rst` |
| Hold at SS and FF | no violation | partition +1.0 ps at FF, top +6.2 ps at FF | `runs/partition_route.rst`, `runs/top_route.rst` |
| Flat timing, both corners, eight contexts | no violation | every context positive; least FF hold +9.1 ps inside a partition, +24.7 ps on a boundary (u_ant3 scan input) | `runs/flat_timing.rst` |
| Throughput | 1 bin per valid cycle per antenna | 1.0 | bench run `test=workload` |
| Trigger to freeze in all eight | at most 5 cycles | 4 | bench run `test=trigger` |
| Idle standard-cell power | at most 15% of the workload's | 4.2% (1.16 of 27.5 mW, u_ant0, typical) | `runs/idle_power.rst` |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | partition 0.58%, top 1.84% from bumps at 21.6 x 20 um (estimates: macro power from their typical views) | `runs/partition_route.rst`, `runs/top_route.rst` |
| SLVT share | at most 25% of cells | partition 6.0%, top 4.4% (own cells) | `make check-slvt` on both routed levels |
| Partition size | about 27,000 cells | 35,612 | `runs/trial_synthesis.rst` |
| Top size (own logic) | about 11,000 cells | 7,482 | `runs/trial_synthesis.rst` |
| Partition outline | rectangle, aspect at most 1.5, 53% start | 144.72 x 144.72 um, aspect 1.00, 52.9% at floorplan | `runs/partition_placement.rst` |
| Top outline | about 2:1, two rows of four, channels at most 10 um | 613.0 x 314.3 um (1.95), channels 9.94 um | `runs/top_placement.rst` |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | as specified (sign-off routing check) | `runs/partition_route.rst`, `runs/top_route.rst` |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top 28 of 29 checks in its last full run, the drop check passing since in a run of its own | `runs/partition_route.rst`, `runs/top_route.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification with floorplan and clocking, the interface (ports, registers, packets), the design review, integration notes |
| `rtl/` | SystemVerilog: `common/` (clock gate and synchronizers), `memory/` (SRAM wrappers), `antenna/` (the partition), `top/` |
| `model/` | the bit-exact reference model, simulation models of the kit macros and the clock gate cell |
| `tb/` | the self-checking top-level testbench; `tests/unit/` holds unit benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, scan swap, power grid and placement scripts for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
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
| `make signoff` | rebuilds every level to GDS and runs sign-off and the project's own checks |
| `make flat-timing`, `make idle-power`, `make check-reset-x`, `make check-scan-shift` | the project's own checks of what sign-off does not measure |

A stage is redone when the content of its inputs changes. Open items stand
in `signoff/pending`.
