# chios-smon

chios-smon is the wideband spectrum monitor of a radio unit's receive path.
Eight antenna streams of 12-bit I/Q samples at 983.04 Msps are windowed,
transformed into 256 bins, converted to log power, tracked per bin (average,
max-hold, min-hold and a mask check) and written into 32-frame spectrogram
buffers, which a trigger from any antenna freezes on one frame and AXI4-Stream
reads out. It is built in ASAP7 at 1.125 GHz as eight placed copies of one
hardened partition (`smon_antenna`, eleven SRAM macros) and the top
(`chios_smon`).

![Routed top of release 1.8: eight partitions in two rows of four around the spine, with the spare groups](runs/numbers_chios_smon_routed.png)

**Status.** Release 1.8 (commit ab36670) is signed off: SIGNOFF PASS at
both levels, in its run of record and in `signoff run --release`, and every
own check passes (`runs/frame_numbers.rst`). It repairs three faults of
frame numbering that release 1.7 left: a slot that held a frame 256 older
than the one read read as written, trace frames were wrong after an enable
and after a restart, and a partition that applied a held restart late
numbered its frames apart from the others. Each partition now counts its
own frames in 32 bits, takes antenna 0's number from a frame sync after a
time without frame starts and at a restart, completes its trace frames
exactly, and ages old slots by groups of 32 frames. `FRAME_COUNT` counts
from antenna 0's count at the restart's frame 0. Both levels were laid out
again from the RTL. Release 1.3's ECO files are kept in `eco/` and run at
its commit 86b7baf.

## Targets

Measured figures come from release 1.8's run of record, `make signoff` from
a clean checkout of commit ab36670 (`runs/frame_numbers.rst`), unless the
row names another run. Power and drop rest on the macros' typical-only views
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS (0.63 V, 100 C) | 1.125 GHz | worst setup slack at sign-off: partition +21.4 ps, top +55.4 ps | `runs/frame_numbers.rst` |
| Hold at SS and FF | no violation | worst hold at FF: partition +9.0 ps, top +6.9 ps | `runs/frame_numbers.rst` |
| Flat timing, both corners, eight contexts | no violation | every context positive at both corners; least inside a partition: setup +31.4 ps, SS hold +30.1 ps, FF hold +9.0 ps, clock gating setup +281.8 ps and FF hold +76.4 ps; least boundary FF hold +35.2 ps (`u_ant3` and `u_ant6` scan inputs), least boundary setup +101.8 ps (`u_ant6` `scan_out[12]`) | `runs/frame_numbers.rst` |
| Clock gate enables after reset | known after every main reset that the interface allows | no unknown enable, gated clock or control output at any of the 36 gates after a reset of 2 clk edges, synthesized and routed partition | `make check-reset-x` in `runs/frame_numbers.rst` |
| Throughput | 1 bin per valid cycle per antenna | 1.0 | bench run `test=workload` |
| Trigger to freeze in all eight | at most 5 cycles | 4 | bench run `test=trigger` |
| Idle standard-cell power | at most 15% of the sustained workload's | 7.1% of the whole design (15.89 of 224.08 mW, typical) | `runs/frame_numbers.rst` |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | partition 0.51% VDD, 0.61% VSS; top 1.21% VDD, 1.49% VSS at 40 um bumps | `runs/frame_numbers.rst` |
| Power at the sustained workload | (input to the drop) | 77.3 mW per partition, 622.7 mW in all | `runs/frame_numbers.rst` |
| SLVT share | at most 25% of cells | partition 7.2%, top 7.7% (own cells) | `make check-slvt` in `runs/frame_numbers.rst` |
| Partition size | about 27,000 cells | 33,596 after synthesis | `runs/frame_numbers.rst` |
| Top size (own logic) | about 11,000 cells | 8,158 after synthesis | `runs/frame_numbers.rst` |
| Partition outline | rectangle, aspect at most 1.5, 53% start | 144.288 x 144.72 um (20,881 um2), aspect 1.00, 53.0% at floorplan | `runs/frame_numbers.rst` |
| Top outline | about 2:1, two rows of four, channels at most 10 um | 611.3 x 314.3 um (192,110 um2, 1.95), channels 9.94 um | `runs/frame_numbers.rst` |
| Spare cells | partition: every row site within 20 um of a group | partition 36 groups, 576 cells, farthest site 17.94 um; top 8 groups, 128 cells (7 on `clk`, 1 on `pclk`) | own floorplan check in `runs/frame_numbers.rst` |
| Routing layers | partitions to M6, top to M7, M8 and M9 power | as specified (sign-off routing check) | `runs/frame_numbers.rst` |
| Scan | full scan, every chain shifts | 18 of 18 chains through the routed levels; 592 unused spare flops on no chain | `runs/frame_numbers.rst` |
| Sign-off | SIGNOFF PASS at both levels and every own check | SIGNOFF PASS at both, also with `--release`; every own check passes, the routed partition's equivalence included | `runs/frame_numbers.rst` |

## Releases

| Release | Commit | What changed | Run of record |
|---|---|---|---|
| 1.8 | ab36670 | repairs of frame numbering in the RTL (a frame sync from the top and 32-bit partition counts that a restart leaves alone, `FRAME_COUNT` from antenna 0's count at the restart's frame 0, exact trace frames from the partition, old slots aged by groups of 32 frames); a bench case for each fault; both levels laid out again; SIGNOFF PASS at both levels and every own check | `make signoff` at ab36670, `runs/frame_numbers.rst` |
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
- The configured draws of release 1.8's run leave survivors (top 25, 94,
  104, 106; partition 92, 104) whose reasons are in `runs/mutants.rst`.
  Partition 92 moves the end of a pending restart or release by one cycle,
  which the interface does not fix; only the partition's capture unit bench
  fails it. Top survivor 97 of that run is caught by bench case 7f, added
  after it (commit 369e3aa).
- The frame-number rules have limits that no bench run reaches, listed in
  `runs/frame_numbers.rst`: chiefly a partition whose count runs ahead of
  antenna 0's after early frame starts, which keeps its own numbering, and
  so its own stop frame, until its next restart.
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
