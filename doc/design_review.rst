Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. A second set of cases was later raised
by reading the plan against the requirements, and R15 to R18 by reading
the plan of release 1.2 (area and power recovery). R19 and R20 were found
in release 1.2's results after its release and are fixed in release 1.3.
R21 to R25 come from reading the plan of release 1.4 (the fix in the RTL,
and spare cells).
Every case below but C3
and R15 held for the plan as it then stood, and the plan was changed as the
fix column says. The last column names the test or run that covers the case, and
"open" where none exists yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Antenna 0 starts frame F at cycle T and antenna 5 at T + 4. A restart reaching both at T + 1 numbers antenna 0 from F + 1 and antenna 5 from F, so a freeze stops the buffers a frame apart under one sequence number.
     - serious
     - The top delivers the restart 128 cycles after a frame start of antenna 0, through equal pipeline depth, and each partition applies it at its next frame start. Frame starts must lie within the alignment window, and a violation is reported.
     - bench run ``test=restart``
   * - R2
     - After enable the window history and FFT delays hold power-up contents, a bin exceeds its mask in frame 0 and all buffers freeze on garbage.
     - serious
     - Good frames are counted; mask checks and trace updates wait for clean frames; the first clean frame loads the traces; slots carry written and clean flags.
     - bench run ``test=warmup``
   * - R3
     - Valid 1, 1, 0, 1: a register-file word sits on the macro output only in the gap cycle and the held register misses it.
     - serious
     - Fixed-latency macro reads into a two-entry buffer popped on valid.
     - bench run ``test=gaps``
   * - R4
     - With words shifting from one history macro to the next, a single-port macro would need a write and a read in one cycle.
     - serious
     - History macros never pass data. The new pair overwrites the oldest frame, and a frame pointer maps macros to coefficients.
     - bench runs ``test=workload`` and ``test=gaps``
   * - R5
     - At full scale, without rounding after the first W16 rotation, the stage 3 difference reaches 11.3 x 2^19, beyond a 23-bit delay word.
     - serious
     - Widths are tabulated stage by stage and the first rotation rounds one more bit, so the delays hold 2 x 21, 2 x 22 and 2 x 23 bits.
     - bench run ``test=full_scale``; the model's width check after every stage
   * - R6
     - The request rises, ``rst_n`` pulses for 3 ns, the main side leaves reset, sees the request and performs a write that the APB side has already refused.
     - serious
     - After reset the main side takes a request only after seeing it low. The APB side raises no request until the previous handshake is idle.
     - bench run ``test=resets``; the top's unit bench (a 1 ns pulse over 64 phases of a write)
   * - R7
     - An APB mask write to word j in the cycle the pipeline reads word j gives an undefined limit for one frame.
     - serious
     - The write is held one cycle and the read returns the old limits.
     - bench run ``test=mask``; assertion in the statistics unit
   * - R8
     - P = 32 makes the stop frame overwrite the trigger frame. P = 0 with a hit on the last bin lets a leading partition write the next frame's first word.
     - serious
     - P is limited to 0 to 31, stop frames are compared on 8 bits, and the trigger reaches every freeze register within 5 cycles.
     - bench run ``test=trigger`` (0, 50 and 100%, first and last slot)
   * - R9
     - Macro pin edges add up to 420 um against about 347 um of usable edge in a ring with pins toward the core.
     - serious
     - Macros stand unrotated in columns and facing pairs across shared pin channels.
     - partition placement run and the floorplan check
   * - R10
     - The top's tree clocks spine registers with the partition clock pin, one partition insertion delay early, and hold fails at every top-to-partition bit.
     - serious
     - The top's tree clocks the spine registers next to each partition at the partition's register arrival.
     - the top's clock tree stage, which stops if a spine register is more than 30 ps from the partition's register arrival (measured -15.5 to +1.7 ps); the top's sign-off timing with the partition's views (hold +5.1 ps at FF); flat timing of both levels per context is still open
   * - R11
     - The locked cell counts are twice the planned sizes.
     - none
     - No change. The locked figure is a ceiling; the planned sizes are tracked by the trial synthesis record.
     - trial synthesis record in ``runs/``
   * - R12
     - ``scan_out`` has no output delay and the resets no bound, so endpoints are unconstrained.
     - minor
     - Scan ports get delays in ``shift`` and resets get set_max_delay with hold false paths.
     - early sign-off run of both levels in CI
   * - R13
     - Full scan makes every flop SDFHx1, so about 690 ps of logic remain per cycle, not 740.
     - minor
     - Stages are sized to 690 ps and the flops' Vt is named (LVT).
     - placed timing of the partition at SS
   * - R14
     - A trace is 32 bits a bin, and its 128 words come from spare slots over about four frames, which a spectrogram packet cannot carry.
     - minor
     - A trace packet of its own, whose header and trailer give the first and last frame read.
     - bench run ``test=trace``
   * - R15
     - Taking the planned 130 x 125 um partition and at least one inverter per cell, release 1.1 would start at 56 to 60%, and release 1.2 at 53% would need about 17,750 um2, above the locked outline.
     - serious as raised; it did not hold
     - The plan's outline was stale. The floorplan stage takes the Liberty areas of the synthesized netlist and stops outside 50 to 56%. Release 1.1 is 144.72 um square at 52.9%; release 1.2's netlist (10,501.8 um2 of cells and macros) gives 142.992 x 142.83 um at 53.0%, inside the locked maximum.
     - the first floorplan of release 1.2 (``runs/recovery.rst``) and the floorplan check
   * - R16
     - An inferred clock gate whose enable comes from a port, or from deep logic, sees its clock one gated-branch insertion early, on a path that no port budget names.
     - serious
     - Banks whose enable cone reaches an input port or passes more than one gate after its registers keep their hold multiplexers. The census lists every inferred gate with its enable's start points and fails on such a gate; synthesis repeats with those banks excluded. Clock gating checks are timed at SS setup and FF hold.
     - the gate report of synthesis (first pass failed 49 of 74 gates, one on ``stop_valid``; second passed 25), the clock gating checks in sign-off timing and in flat timing per context (``runs/recovery.rst``)
   * - R17
     - Once a hold multiplexer goes, the inversion that it absorbed has no gate left, so the two levers count the same inverters.
     - minor
     - Inverters of QN are counted by reader class in the 1.1 netlist and after the recovery. Registers keep their stored value, so none is complemented.
     - the census table of inverters by reader class, before and after (``runs/recovery.rst``)
   * - R18
     - The SLVT share and the idle ratio have smaller denominators after the recovery, and idle power falls less than busy power.
     - minor
     - Both are checked at the first synthesis and placement of release 1.2 and in its release run.
     - ``make check-slvt`` and ``make idle-power`` in the release run (``runs/recovery.rst``)
   * - R19
     - A main reset pulse shorter than a ``pclk`` period gives the partition two reset clocks. Ten inferred clock gates take their enables from memory read flags without reset, which stay unknown until the first read.
     - serious
     - Release 1.3, a functional ECO of release 1.2: the request registers of the eight memory wrappers whose flags drive those enables are cleared in reset, one AND2 each in the routed partition.
     - ``make check-reset-x`` after a reset of 2 ``clk`` edges: fails on release 1.2's synthesized and routed partition, passes on the ECO's (``runs/eco.rst``)
   * - R20
     - The handed-over top SDC has no input drivers. Read back alone it gives -3.75 ps of FF hold at ``apb_pwdata[17]``, where sign-off gives +6.18 ps.
     - serious
     - ``make handoff`` writes each mode per corner with sign-off's input drivers and output loads, and its read-back must agree with sign-off within 1 ps.
     - the read-back of ``make handoff`` in release 1.3's run: setup +73.16 ps, hold +6.18 ps, equal to sign-off (``runs/eco.rst``)
   * - R21
     - Folding the ECO's patch into ``rtl/`` would fail ``signoff lock``, since the RTL is frozen.
     - none (the case does not hold)
     - None needed. The lock holds the two limits files alone, and the RTL freeze is the project's own rule. The fold is release 1.4's one RTL change, and the RTL is frozen again from it.
     - CI's lock check on the commit that folds the patch (``LOCK PASS``), and every sign-off run of release 1.4 (``runs/spares.rst``)
   * - R22
     - 1% of 32,309 cells in groups of 20 is 16 groups, a 4 x 4 grid at 35.2 um over a 141 um core, which leaves the centre of each grid square 24.9 um from every group, against the 20 um reach.
     - serious
     - The place stage takes the coarsest square grid within 28 um that brings every row site within reach. On the 140.8 x 140.9 um core that is 6 x 6 at 23.5 um (5 x 5 would need 28.2 um), 36 groups of 16 cells.
     - the floorplan check's spare reach rule on the placed and routed partition, and its failure on a layout with one group removed (``runs/spare_checks.rst``)
   * - R23
     - 75 top cells over seven spine groups and a ``pclk`` group give 9 to 11 cells a group, fewer than its 15 kinds, and a ``pclk`` group away from the APB registers invites an unsynchronized crossing.
     - minor
     - 16 cells a group, 128 at the top, and the ``pclk`` group stands at the centre of the bridge's APB half, ``irq`` included.
     - the spare list of ``make handoff`` with each group's clock, the floorplan check's spare clock rule, and sign-off's crossings check (``runs/spares.rst``)
   * - R24
     - A fix that takes a spare flop as a register leaves it exempt from the scan check if spares are told by name, so full scan is lost without a failing check, and dont_touch on a used spare blocks its rewiring.
     - minor
     - Spare flops are scan flops with D, SI and SE tied low. The scan checks tell an unused spare by its connections, so a used one must be on a chain. A fix clears dont_touch on the spares that it takes.
     - the floorplan and scan shift checks, seen to fail on a copy with one spare flop's D untied and the flop off every chain (``runs/spare_checks.rst``)
   * - R25
     - 328 more cells add about 48 um2 of cells and 90 um2 of core at 53%, about 0.3 um a side and not 0.5%; a die grown by 0.5% would start at 52.7%.
     - minor
     - The floorplan script derives the outline from the synthesized netlist at 53%.
     - the floorplan stage's outline line, 53.0% on a 140.8 x 140.9 um core (``runs/spares.rst``)
   * - C1
     - An APB access waits with its request up and ``rst_n`` pulses for 1 ns. A synchronizer of the main reset's state into ``pclk`` misses it, the APB side keeps waiting and the main side waits for the request to fall, so PREADY stays low for good.
     - serious
     - ``rst_n`` resets a synchronizer in the ``pclk`` domain asynchronously, and the APB side ends the waiting access with PSLVERR and lowers its request.
     - bench run ``test=resets``
   * - C2
     - After a freeze is released, the written flags still mean "written since enable", so frames from before the release are read out as new pre-trigger history. A release in mid-frame leaves a slot half old.
     - serious
     - A release is delivered like a restart and applied at the next frame start in every partition. Release and restart clear every written flag and cancel a pending stop.
     - bench run ``test=release``
   * - C3
     - Outputs launched from the spine cannot meet the north-edge output budgets across the upper row (trig_out has 373 ps for the clock, register, buffers and about 300 um of wire).
     - none (the case does not hold)
     - None needed. The port budgets count from the mean clock arrival at the registers, so the tree's insertion delay is not charged to the output paths. The output stage and ``trig_out`` stand at the north side of the spine, on the main tree.
     - the top's sign-off timing: every output meets its budget at SS (worst output +142 ps, ``trig_out`` +222 ps at TT)
   * - C4
     - A trace packet's header would need the last frame read before the words are sent, and ``axis_tready`` can stretch the readout without limit.
     - serious
     - The header carries the first frame read, and a trailer beat after the data carries the last, with ``axis_tlast`` on the trailer.
     - bench run ``test=trace``
   * - C5
     - One lost sample on antenna 3 leaves the effect of an early frame start undefined, and short frames can enter the traces and freeze all buffers.
     - serious
     - A misplaced frame start is reported. The cut frame is completed with zeros and marked not clean, the frame that cut it is dropped and its slot marked not written, and the warm-up restarts, so the affected frames are neither checked nor traced.
     - bench run ``test=release`` (a lost sample on antenna 3, a frame start without sof on antenna 6); unit benches of the input stage, window, writer and partition
