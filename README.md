# chios-smon

chios-smon is the wideband spectrum monitor of a radio unit's receive path.
Eight antenna streams of 12-bit I/Q samples at 983.04 Msps are windowed,
transformed into 256 bins, converted to log power, tracked per bin (average,
max-hold, min-hold and a mask check) and written into 32-frame spectrogram
buffers, which a trigger from any antenna freezes on one frame and AXI4-Stream
reads out. It is built in ASAP7 at 1.125 GHz as eight placed copies of one
hardened partition (`smon_antenna`, eleven SRAM macros) and the top
(`chios_smon`).

![Routed top of release 1.3: eight partitions in two rows of four around the spine](runs/eco_chios_smon_routed.png)

**Status.** Release 1.3 (commit 86b7baf) is signed off: SIGNOFF PASS at
both levels, in its run of record and in `signoff run --release`
(`runs/eco.rst`). It is a functional ECO of release 1.2: eight AND2 cells
in the routed partition clear the read requests of eight memory wrappers
in reset, so that every clock gate enable is known after the shortest main
reset (`eco/`, `flow/smon_antenna/eco.tcl`). The top's layout is release
1.2's, with the ECO's partition views and GDS. Sign-off judges the ECO's
configurations, `signoff/smon_antenna_eco.toml` and
`signoff/chios_smon_eco.toml`; release 1.2's own configurations stay, with
its two missed recovery goals in `signoff/pending`.

## Targets

Measured figures come from release 1.3's run of record, `make signoff` from
a clean checkout of commit 86b7baf (`runs/eco.rst`), unless the row names
another run. Power and drop rest on the macros' typical-only views and are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C) | 1.125 GHz | worst setup slack at sign-off: partition +36.2 ps, top +73.2 ps | `runs/eco.rst` |
| Hold at SS and FF | no violation | worst hold at FF: partition +8.8 ps, top +6.2 ps | `runs/eco.rst` |
| Flat timing, both corners, eight contexts | no violation | every context positive at both corners; least inside a partition: setup +36.2 ps, SS hold +28.6 ps, FF hold +8.8 ps, clock gating setup +240.2 ps and FF hold +76.3 ps; least boundary FF hold +23.3 ps (`u_ant7` `rx7_sof`), least boundary setup +83.7 ps (`u_ant6` scan output) | `runs/eco.rst` |
| Clock gate enables after reset | known after every main reset that the interface allows | no unknown enable, gated clock or control output at any of the 36 gates after a reset of 2 clk edges, synthesized and routed partition | `make check-reset-x` in `runs/eco.rst` |
| Throughput | 1 bin per valid cycle per antenna | 1.0 | bench run `test=workload` |
| Trigger to freeze in all eight | at most 5 cycles | 4 | bench run `test=trigger` |
| Idle standard-cell power | at most 15% of the sustained workload's | 4.5% of the whole design (9.66 of 216.10 mW, typical); partitions 75% of the idle power, top 25% | `runs/eco.rst` |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | partition 0.53% VDD, 0.59% VSS; top 1.05% VDD, 1.38% VSS at 40 um bumps | `runs/eco.rst` |
| Power at the sustained workload | (input to the drop) | 76.3 mW per partition, 614.6 mW in all | `runs/eco.rst` |
| SLVT share | at most 25% of cells | partition 6.3%, top 5.9% (own cells) | `make check-slvt` in `runs/eco.rst` |
| Partition size | about 27,000 cells | 32,309 after synthesis of the patched RTL; the ECO adds 8 cells to release 1.2's 31,981 | `runs/eco.rst` |
| Top size (own logic) | about 11,000 cells | 7,473 after synthesis | `runs/eco.rst` |
| Partition outline | rectangle, aspect at most 1.5, 53% start | 142.992 x 142.83 um (20,424 um2), aspect 1.00, 53.0% at floorplan (release 1.2, rebuilt to the byte in release 1.3's run) | `runs/recovery.rst` |
| Top outline | about 2:1, two rows of four, channels at most 10 um | 606.1 x 310.5 um (188,193 um2, 1.95), channels 9.94 um | `runs/eco.rst` |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | as specified (sign-off routing check) | `runs/eco.rst` |
| Scan | full scan, every chain shifts | 18 of 18 chains through the routed levels | `runs/eco.rst` |
| Sign-off | SIGNOFF PASS at both levels | PASS at both, also with `--release` | `runs/eco.rst` |

## Releases

| Release | Commit | What changed | Run of record |
|---|---|---|---|
| 1.3 | 86b7baf | functional ECO of release 1.2's routed partition: every clock gate enable known after the shortest main reset; hand-off SDC per mode and corner with sign-off's drivers and loads; SIGNOFF PASS at both levels | `make signoff` at 86b7baf, `runs/eco.rst` |
| 1.2 | 9cad361 | area and power recovery of the partition: 25 inferred clock gates, highest synthesis effort, outline from the new netlist; both recovery goals missed | `make signoff` at 9cad361, `runs/recovery.rst` |
| 1.1 | 94ce41f | partition supply pins in pieces, so that the top's drop analysis draws each partition's current where the top feeds it; SIGNOFF PASS at both levels | `make signoff` at 2c60fc1, `runs/closure_run.rst`, `runs/top_drop.rst` |
| 1.0 | e117d30 | first release; the top failed the static drop alone | `make signoff` at 484f8fe, `runs/release.rst` |

`make handoff` writes the hand-off views of both levels into
`build/handoff/` and reads each back (`doc/integration.rst`).

Known limitations:

- Release 1.2's partition leaves ten clock gate enables unknown after the
  shortest main reset (two `clk` edges in the partition) until the first
  read; the four-state check fails on its netlists. Release 1.3 mends it
  and supersedes it (`runs/eco.rst`).
- The top's `[frozen]` table in the ECO configuration starts from release
  1.2's top netlist, not its DEF, because the ECO leaves that DEF unchanged
  and sign-off refuses a start that equals the final layout. It holds
  ports, netlist, clock tree and logic.
- The equivalence checker proves the ECO's routed partition against the
  patched RTL only without synthesis hints (5 minutes at 8 threads in the
  release run); with them it gives no answer.
- Release 1.2 missed its two recovery goals (`signoff/pending`,
  `runs/recovery.rst`).
- The kit's memories have typical-only Liberty views and no layout, so
  macro timing, power and drop are estimates and the macros are empty cells
  in the GDS. The drop along M6 inside one piece of the partition's supply
  pins, about 0.08%, is in neither level's figure (`runs/top_drop.rst`).
- A top that moves the partitions or its M9 straps must keep the supply pin
  joints clear of its stacks; the grid stage stops otherwise.
- The top's placement was once seen not to repeat to the bit, so figures
  name the run that made them. Release 1.3's run rebuilt release 1.2's
  DEFs, netlists and GDS of both levels to the byte.
- The DRC check runs the deck on a draw of windows, not the whole die
  (`runs/closure_run.rst`).
- The bench's eleven runs take 42 to 50 s in sign-off's runs on this
  machine, over the 40 s that it asks for. Mutants 104 (top) and 100
  (partition; 101 in the ECO's draw) are argued equivalent but sign-off's
  proof does not finish, and the second draw leaves survivors whose reasons
  are in `runs/mutants.rst`.
- Release 1.2's hand-off SDC had no input drivers and one reference
  register for every corner; `make handoff` now writes each mode per corner
  with sign-off's drivers and loads (`doc/integration.rst`).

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
| `make signoff` | rebuilds release 1.2 to GDS, applies the ECO, runs sign-off of the ECO configuration of each level (recording its figures) and every own check on the ECO's databases |
| `make flat-timing`, `make idle-power`, `make check-reset-x`, `make check-scan-shift` | the project's own checks of what sign-off does not measure; `check-reset-x` runs on the RTL and on the partition's synthesized netlist with its inferred clock gates, after the shortest main reset |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make bumps` | rewrites the top's feed points under the bump array from its power grid |
| `make eco` | the ECO of release 1.2's routed partition (`eco/`), its GDS and views, and the top's GDS with it, under `build/eco/` |

A stage is redone when the content of its inputs changes. An item that a
run leaves open stands in `signoff/pending`. Two items stand there: the
partition's two goals of release 1.2, cells after synthesis and power at
the sustained workload (`runs/recovery.rst`), which release 1.2's own
configuration judges. The ECO's configurations have none open.
