# chios-smon

chios-smon is the wideband spectrum monitor of a radio unit's receive path.
Eight antenna streams of 12-bit I/Q samples at 983.04 Msps are windowed,
transformed into 256 bins, converted to log power, tracked per bin (average,
max-hold, min-hold and a mask check) and written into 32-frame spectrogram
buffers, which a trigger from any antenna freezes on one frame and AXI4-Stream
reads out. It is built in ASAP7 at 1.125 GHz as eight placed copies of one
hardened partition (`smon_antenna`, eleven SRAM macros) and the top
(`chios_smon`).

![Routed top of releases 1.6 and 1.7 (one layout): eight partitions in two rows of four around the spine, with the spare groups](runs/capture_chios_smon_routed.png)

**Status.** Release 1.7 (commit cca6746) is signed off: SIGNOFF PASS at
both levels, in its run of record and in `signoff run --release`, and every
own check passes (`runs/equivalence.rst`). Its RTL and layout are release
1.6's; it changes only the search of the routed partition's equivalence
check, which now starts from the synthesis hints and proves the routed
netlist equal to the RTL, where the unguided search of release 1.6's run
ended inconclusive. Release 1.6 repaired six faults that release 1.5 left in
captures, pending commands and frame numbers: every partition numbers its
readout from the last stop frame broadcast, a slot reads as written only
while it holds the very frame read, a command held by an idle partition
shows as pending once the partition is enabled, dropped frames keep the
frame tag of the frame that they cut, and a trace frame extends near its
antenna's own record of `FRAME_COUNT`. A trigger while every antenna is
disabled sets no frozen (`runs/capture.rst`). Release 1.3's ECO files are
kept in `eco/` and run at its commit 86b7baf.

## Targets

Measured figures come from release 1.7's run of record, `make signoff` from
a clean checkout of commit cca6746 (`runs/equivalence.rst`), unless the row
names another run. Every figure it recorded equals release 1.6's, whose
record (`runs/capture.rst`) holds the details. Power and drop rest on the macros' typical-only views
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C) | 1.125 GHz | worst setup slack at sign-off: partition +27.6 ps, top +84.4 ps | `runs/capture.rst` |
| Hold at SS and FF | no violation | worst hold at FF: partition +8.8 ps, top +12.0 ps | `runs/capture.rst` |
| Flat timing, both corners, eight contexts | no violation | every context positive at both corners; least inside a partition: setup +33.2 ps, SS hold +27.9 ps, FF hold +8.8 ps, clock gating setup +355.6 ps and FF hold +75.2 ps; least boundary FF hold +22.8 ps (`u_ant0` scan input), least boundary setup +89.3 ps (`u_ant6` `scan_out[12]`) | `runs/capture.rst` |
| Clock gate enables after reset | known after every main reset that the interface allows | no unknown enable, gated clock or control output at any of the 36 gates after a reset of 2 clk edges, synthesized and routed partition | `make check-reset-x` in `runs/capture.rst` |
| Throughput | 1 bin per valid cycle per antenna | 1.0 | bench run `test=workload` |
| Trigger to freeze in all eight | at most 5 cycles | 4 | bench run `test=trigger` |
| Idle standard-cell power | at most 15% of the sustained workload's | 5.5% of the whole design (12.19 of 221.62 mW, typical) | `runs/capture.rst` |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | partition 0.51% VDD, 0.54% VSS; top 1.12% VDD, 1.42% VSS at 40 um bumps | `runs/capture.rst` |
| Power at the sustained workload | (input to the drop) | 77.0 mW per partition, 620.4 mW in all | `runs/capture.rst` |
| SLVT share | at most 25% of cells | partition 7.4%, top 6.5% (own cells) | `make check-slvt` in `runs/capture.rst` |
| Partition size | about 27,000 cells | 32,473 after synthesis | `runs/capture.rst` |
| Top size (own logic) | about 11,000 cells | 8,211 after synthesis | `runs/capture.rst` |
| Partition outline | rectangle, aspect at most 1.5, 53% start | 143.424 x 143.1 um (20,524 um2), aspect 1.00, 53.0% at floorplan | `runs/capture.rst` |
| Top outline | about 2:1, two rows of four, channels at most 10 um | 607.8 x 311.0 um (189,058 um2, 1.95), channels 9.94 um | `runs/capture.rst` |
| Spare cells | partition: every row site within 20 um of a group | partition 36 groups, 576 cells, farthest site 18.01 um; top 8 groups, 128 cells (7 on `clk`, 1 on `pclk`) | own floorplan check in `runs/capture.rst` |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | as specified (sign-off routing check) | `runs/capture.rst` |
| Scan | full scan, every chain shifts | 18 of 18 chains through the routed levels; 592 unused spare flops on no chain | `runs/capture.rst` |
| Sign-off | SIGNOFF PASS at both levels and every own check | SIGNOFF PASS at both, also with `--release`; every own check passes, the routed partition's equivalence included (65 s) | `runs/equivalence.rst` |

## Releases

| Release | Commit | What changed | Run of record |
|---|---|---|---|
| 1.7 | cca6746 | the routed partition's equivalence check starts from the synthesis hints, and searches again without them only after no answer; RTL and layout as 1.6; SIGNOFF PASS at both levels and every own check | `make signoff` at cca6746, `runs/equivalence.rst` |
| 1.6 | 3c528a6 | repairs of captures, pending commands and frame numbers in the RTL (readout numbered from the last stop frame, frame bits kept with each slot, held commands shown as pending, tags only for frames that leave the window, trace frames near each antenna's record, no frozen after a trigger with every antenna disabled); a bench case for each fault; SIGNOFF PASS at both levels, routed equivalence inconclusive (pending) | `make signoff` at 3c528a6, `runs/capture.rst` |
| 1.5 | 2e02158 | repairs of captures, restarts and frame numbers in the RTL (writer events with frame tags, `cmd_pending` from each partition, no stop while every antenna is disabled, slot flags after the stop frame, nearest-value frame numbers); a bench case for each fault; SIGNOFF PASS at both levels | `make signoff` at 2e02158, `runs/repair.rst` |
| 1.4 | 73335e4 | release 1.3's fix folded into the RTL; spare cells at both levels; outline derived at 53% from the new netlist; bench under 40 s; SIGNOFF PASS at both levels | `make signoff` at 73335e4, `runs/spares.rst` |
| 1.3 | 86b7baf | functional ECO of release 1.2's routed partition: every clock gate enable known after the shortest main reset; hand-off SDC per mode and corner with sign-off's drivers and loads; SIGNOFF PASS at both levels. Its patch, scripts and configurations are kept in `eco/` and run at 86b7baf, from which it rebuilds | `make signoff` at 86b7baf, `runs/eco.rst` |
| 1.2 | 9cad361 | area and power recovery of the partition: 25 inferred clock gates, highest synthesis effort, outline from the new netlist; both recovery goals missed | `make signoff` at 9cad361, `runs/recovery.rst` |
| 1.1 | 94ce41f | partition supply pins in pieces, so that the top's drop analysis draws each partition's current where the top feeds it; SIGNOFF PASS at both levels | `make signoff` at 2c60fc1, `runs/closure_run.rst`, `runs/top_drop.rst` |
| 1.0 | e117d30 | first release; the top failed the static drop alone | `make signoff` at 484f8fe, `runs/release.rst` |

`make handoff` writes the hand-off views of both levels into
`build/handoff/`, with each level's list of unused spare cells, and reads
each back (`doc/integration.rst`).

Known limitations:

- The kit's memories have typical-only Liberty views and no layout, so
  macro timing, power and drop are estimates and the macros are empty cells
  in the GDS. The drop along M6 inside one piece of the partition's supply
  pins, about 0.08%, is in neither level's figure (`runs/top_drop.rst`).
- A top that moves the partitions or its M9 straps must keep the supply pin
  joints clear of its stacks; the grid stage stops otherwise.
- The top's placement was once seen not to repeat to the bit, so figures
  name the run that made them.
- The DRC check runs the deck on a draw of windows, not the whole die.
- Sign-off's `rtl` check rests 795 of the partition's 22,189 compare
  points on random cycles, not on a proof.
- The configured draws leave survivors (top 25, 94, 104, 106;
  partition 92, 103) whose reasons are in `runs/mutants.rst`. Partition 92
  moves the end of a pending restart or release by one cycle, which the
  interface does not fix; only the partition's capture unit bench fails it.
- The capture and frame-number rules have limits that no bench run
  reaches, listed in `runs/capture.rst`: chiefly an antenna without
  samples, whose old frames can match the 8-bit numbers of a much later
  stop frame, and a partition that applies a held restart late and then
  runs behind the others.
- The spare flops' clocks draw 0.84 mW in the whole design, 7% of the idle
  standard-cell power (`runs/spares.rst`).
- Release 1.2 missed its two recovery goals, cells after synthesis and
  power at the sustained workload (`runs/recovery.rst`).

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
| `make ci` | the test command: model check, bench and mutants of both levels, synthesis and placement of the partition with its fault checks, equivalence of the placed netlist, the floorplan, scan and spare check and early sign-off of both levels, in three lanes side by side |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make equivalence` | equivalence of both synthesized netlists with the RTL |
| `make bench`, `make unit`, `make model-check` | the top-level bench, the unit benches, the model's self-check |
| `make early`, `make floorplan-check` | early sign-off of both levels, the floorplan and scan rules |
| `make route` | both levels to their routed databases, GDS and the partition's views |
| `make signoff` | rebuilds both levels to GDS, runs sign-off of each level (recording its figures) and every own check on the final databases, the floorplan, scan and spare rules and the equivalence of the routed partition included |
| `make flat-timing`, `make idle-power`, `make check-reset-x`, `make check-scan-shift` | the project's own checks of what sign-off does not measure; `check-reset-x` runs on the RTL and on the partition's synthesized and routed netlists with their inferred clock gates, after the shortest main reset |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, each read back |
| `make bumps` | rewrites the top's feed points under the bump array from its power grid |

A stage is redone when the content of its inputs changes. An item that a
run leaves open stands in `signoff/pending`.
