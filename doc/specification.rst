chios-smon specification
========================

chios-smon is the wideband spectrum monitor of a radio unit's receive path.
Eight antenna streams of 12-bit I/Q samples at 983.04 Msps enter on the
south edge. Each stream is windowed, transformed into 256 bins, converted to
log power, tracked per bin (average, max-hold, min-hold and a mask check)
and written into a 32-frame spectrogram buffer. A trigger from any antenna
freezes all eight buffers on the same frame, and the frozen frames are read
out over AXI4-Stream to the radio unit's DMA. Control is by APB on its own
200 MHz clock.

The design has two levels. ``smon_antenna`` is a hardened partition that
serves one antenna, with eleven SRAM macros. ``chios_smon`` is the top, with
eight placed copies of the partition and the top logic. The ports,
registers and packet formats are in ``interface.rst``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Domain
   * - main
     - ``clk``
     - 1.125 GHz (888.9 ps)
     - partitions, top datapath, registers, readout
   * - APB
     - ``pclk``
     - 200 MHz, asynchronous to ``clk``
     - APB side of the bridge, ``irq``
   * - scan shift
     - ``clk`` and ``pclk``
     - 100 MHz in mode ``shift``
     - every scan chain

- ``rst_n`` and ``presetn`` are asynchronous, active low. Each is
  synchronized in the top (asserted at once, released after two clock
  edges). The partitions get the synchronized main reset, registered again
  at the partition boundary. ASAP7 has no scan flop with an asynchronous
  reset, so every register other than the reset synchronizers uses a
  synchronous reset or none.
- The main reset is also synchronized into ``pclk`` through a flag that
  ``rst_n`` sets asynchronously, so the APB side sees a main reset of any
  length (see ``interface.rst``, Resets).
- Sign-off modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and
  ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns).
  Capture runs at speed and is timed by ``func``.
- Uncertainty is 27 ps for setup and 8 ps for hold on every clock, with 5%
  OCV derates. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

Datapath arithmetic
-------------------

The reference model (``model/smon_model_pkg.sv``) computes exactly what this
section defines, and the RTL must match it bit for bit.

Notation. All values are two's complement integers unless marked unsigned.
RNE_s(v) is v / 2^s rounded to the nearest integer, ties to the even
integer: with q = floor(v / 2^s) and r = v - q 2^s, the result is q + 1 if r
> 2^(s-1), or if r = 2^(s-1) and q is odd, and q otherwise. Complex values
are pairs of components of the stated width each.

Window and fold
~~~~~~~~~~~~~~~

For slot n (0 to 255) of the current frame, x3[n] is the current frame's
sample, x2[n] the previous frame's, x1[n] the one before and x0[n] the
oldest. The three past frames come from the window history, which after an
early frame start holds the dropped frame and part of the cut one (see
Early frame starts). Coefficient word n holds four signed 16-bit
coefficients, lane k in bits [16k+15:16k], with c_k[n] = h[n + 256k]. For I
and Q separately:

    y[n] = RNE_10( c0[n] x0[n] + c1[n] x1[n] + c2[n] x2[n] + c3[n] x3[n] )

The sum is at most 2^28 in magnitude, so y is a 20-bit value with no
saturation.

FFT
~~~

The 256-point FFT is decimation in frequency, radix 2^4, as eight radix-2
stages. Let a[p] (p = 0 to 255) be the frame in slot order, a[p] = y[p] at
the input. Stage s (1 to 8) has span D = 2^(8-s) and replaces every pair p,
p + D with p mod 2D < D by

    a[p] = a[p] + a[p + D]
    a[p + D] = a[p] - a[p + D]

and then multiplies every element by a factor that depends on p. Bits of p
are written p[i], with p[0] the least significant.

.. list-table::
   :header-rows: 1

   * - After stage
     - Factor on a[p]
     - Rounding
     - Width out
   * - 1
     - (-j)^(p[7] p[6])
     - exact
     - 21
   * - 2
     - W16^e, e = p[5:4] x (p[7] + 2 p[6])
     - RNE_15
     - 22
   * - 3
     - (-j)^(p[5] p[4])
     - exact
     - 23
   * - 4
     - W256^e, e = p[3:0] x bitrev4(p[7:4])
     - RNE_15
     - 24
   * - 5
     - (-j)^(p[3] p[2])
     - exact
     - 25
   * - 6
     - W16^e, e = p[1:0] x (p[3] + 2 p[2])
     - RNE_15
     - 26
   * - 7
     - (-j)^(p[1] p[0])
     - exact
     - 27
   * - 8
     - 1
     - exact
     - 28

(-j) times (a + jb) is b - ja. A factor W_N^e is the coefficient pair c =
round(16384 cos(2 pi e / N)), s = round(-16384 sin(2 pi e / N)), rounded half
away from zero, and the product with a + jb is

    RNE_15(a c - b s) + j RNE_15(a s + b c)

so each rotation also halves the scale. Every multiplication by W, W^0
included, is done this way, so the three rotating stages scale the frame by
1/8 in all. The W16 exponents used are 0, 1, 2, 3, 4, 6 and 9.

After stage 8, slot p holds bin bitrev8(p). Its output is requantized to 18
bits:

    X[p] = sat18( RNE_10( a[p] ) )

where sat18 limits to -131072 to 131071.

The widths in the table hold at any input. A butterfly adds one bit. A
rotation grows a component by at most sqrt(2) and halves it, so it keeps the
width. The (-j) factors fall only on differences, whose range is symmetric,
so their negation cannot overflow.

In the single-path delay feedback pipeline the stages with spans 128, 64 and
32 hold their inputs and differences in the register-file macros. Their
words are 2 x 21, 2 x 22 and 2 x 23 bits (real part in the low half), which
is why the first rotation is placed after stage 2 and rounds by one more bit
than its coefficient scale.

Power and log
~~~~~~~~~~~~~

    P = I^2 + Q^2    (unsigned, at most 2^35)

For P = 0 the log power is 0. Otherwise let e = floor(log2 P) and f = the
four bits of P below its leading one, f = floor(16 P / 2^e) - 16. Then

    L = min(255, max(0, 8 e + T[f] - 32))

with T = 0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 8 for f = 0 to 15, so
L is log power in steps of 3/8 dB and is unsigned 8-bit.

Statistics
~~~~~~~~~~

For every slot p of a clean frame, with the trace entry (avg, max, min) of
slot p and the average shift a (0 to 7), where a is the value of
``CONTROL`` when the slot is updated:

- first clean frame: avg = 256 L, max = L, min = L.
- later clean frames: avg = avg + RNE_a(256 L - avg), max = max(max, L), min
  = min(min, L). For a = 0 the average is 256 L.
- mask hit when mask checking is enabled and L > upper or L < lower.

The first hit of a frame raises the partition's trigger with that frame's
sequence number. Frames that are not clean change no trace entry and raise
no trigger.

Sequence numbers and stop
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's frame counter is 32 bits wide and 0 after reset. It advances
at every frame start taken by the input stage, enabled or not, before the
frame takes its number, so the first frame after reset is frame 1. A
restart leaves it alone. Half a frame after each frame start of antenna 0
the top writes antenna 0's next frame number into every partition
(``FRAME_SYNC``), and a partition takes that number at its next frame start
if no frame start of its own came in the sync period before (or since
reset), or if it
applies a restart there, provided no frame start has followed the sync. A
partition without samples, or one that applies a held restart late,
therefore numbers its frames as antenna 0 does. ``FRAME_COUNT`` is antenna
0's count less its value at the restart's frame 0.

A frame keeps the number that it had when its first sample entered, and
every stage after the input stage carries its low 8 bits with the data. The
input stage keeps bits 31 to 8 of each sent frame's number in a table
indexed by the frame tag, from which the statistics unit completes the
number of the frame that it takes for the trace header and trailer. The
spectrogram slot of frame f is f mod 32. With each slot the writer keeps
bits 7 to 5 of the frame last written into it. The readout numbers its
slots from the last stop frame that the partition received (0 after
reset), as the top numbers the headers from ``STOP_FRAME``, and reads a
slot as written only if its written flag is set and those bits match the
frame that it reads.

The partition writes every frame up to and including the stop frame and none
after it. A stop frame received while the frame just finished is the stop
frame, and before the first word of the next frame has been written, stops
the writer before that word. A stop frame that a partition's own count has
already passed stops its writer before the next frame's first word, and the
slots of frames written after the stop frame read as not written. Stop
frames are compared on all 8 bits. Whenever the input stage's count enters
a new group of 32 frames (its own count at its frame starts, or antenna 0's
from the syncs in a period without frame starts), the slots whose frame
bits belong to the next two groups modulo 8, 161 to 224 frames back, lose
their written flags. No stop frame lies that far from the count, so a slot
never matches a frame 256 away from the one that it holds. From the arrival
of a stop until the next restart, release or enable no slot ages, so a
frozen buffer stays as it was.

Memories
--------

Each partition has eleven macros. Every macro input is driven by a register
and every macro output is registered before use.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Words x bits
     - Content and access
   * - Window history (3)
     - ``fakeram7_128x64``
     - 128 x 64
     - One past frame each. Word n/2 holds slots n and n+1, 24 bits each (I in the low 12 bits). All three are read at even slots, and the macro with the oldest frame is written with the new pair at the following odd slot.
   * - Window coefficients
     - ``fakeram_256x64``
     - 256 x 64
     - Word n as above. One read per valid slot, APB writes in other cycles.
   * - FFT delay 128
     - ``fakeregfile_128x64``
     - 128 x 64
     - 2 x 21 bits. One read and one write per valid slot.
   * - FFT delay 64
     - ``fakeregfile_64x64``
     - 64 x 64
     - 2 x 22 bits
   * - FFT delay 32
     - ``fakeregfile_32x46``
     - 32 x 46
     - 2 x 23 bits
   * - Traces
     - ``fakeregfile_128x64``
     - 128 x 64
     - Trace word j (slots j and j+128). Read at slot j, written back a few cycles later.
   * - Mask limits
     - ``fakeregfile_128x64``
     - 128 x 64
     - Mask word j. Pipeline reads, APB writes on the write port.
   * - Spectrogram (2)
     - ``fakeram_256x128``
     - 256 x 128
     - Frame slots 0 to 15 and 16 to 31. Word 16 (s mod 16) + w of macro s / 16 holds slots 16w to 16w+15 of frame slot s, slot 16w + i in byte i.

A macro read has a fixed latency whatever valid does. Its data goes into a
two-entry buffer that the held pipeline pops on valid, so a gap in valid
never loses a read word. Accesses that use cycles without a valid sample
(trace readout, coefficient writes) take only cycles with no pipeline read
pending.

The window history macros never pass data to each other. A frame pointer
maps the three macros to coefficient lanes 0 to 2, and the new pair
overwrites the macro that holds the oldest frame. The trace and mask
memories pair slot j with slot j + 128, so the two entries that share a word
are 128 valid slots apart, and the read, update and write-back of one slot
never meets the pipeline's own write.

The macros have typical-only Liberty views (218 ps clock to output,
50 ps setup and hold), timed with a 10% derate. Figures that rest on them
are estimates.

Partition units
---------------

Every unit advances one slot per valid input cycle and holds otherwise.
Between units a stream carries ``valid``, the slot number, the frame's
sequence number and the data, all from registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Input
     - Output
   * - input stage
     - ``smon_input_stage``
     - partition sample ports, commands
     - ``in_valid``, ``in_slot[7:0]``, ``in_seq[7:0]``, ``in_i[11:0]``, ``in_q[11:0]``, frame table
   * - window and fold
     - ``smon_window``
     - input stage stream
     - ``win_valid``, ``win_slot``, ``win_seq``, ``win_i[19:0]``, ``win_q[19:0]``
   * - FFT
     - ``smon_fft``
     - window stream
     - ``fft_valid``, ``fft_slot``, ``fft_seq``, ``fft_i[17:0]``, ``fft_q[17:0]``
   * - power and log
     - ``smon_power_log``
     - FFT stream
     - ``log_valid``, ``log_slot``, ``log_seq``, ``log_power[7:0]``
   * - statistics
     - ``smon_statistics``
     - log stream, mask writes, trace readout requests
     - trigger, trace words
   * - spectrogram writer
     - ``smon_spectrogram``
     - log stream, stop frame
     - ``stop_armed``, ``stopped``, ``cmd_pending``, spectrogram words
   * - readout
     - ``smon_readout``
     - readout start and credits
     - readout beats
   * - control
     - ``smon_control``
     - configuration port
     - configuration, memory write requests, ``cfg_done``, frame sync

The input stage decides for every frame whether it is good and clean. Every
frame that it sends to the window carries a 3-bit tag next to its sequence
number, which counts the frames that leave the window (sent and not
dropped) and is not reset by a restart, so that the frame before a
restart's frame 0 never shares its entry in the clean table (four entries,
indexed by the tag). A dropped frame carries the tag of the frame that it
cut and clears no entry. Tagged frames therefore start at least 256 valid
samples apart, and neither the table nor the tag comparison comes round
while a frame is in flight. A frame's clean flag is taken by
the statistics unit and the writer when its slot 0 arrives. A restart or
release applied at a frame start, and the first frame sent after a frame
that was not sent throughout (an enable), reach the writer as an event with
the tag that the next tagged frame takes, since the frame at which they apply may be
dropped or not sent at all. The writer takes the event at the first slot 0
whose tag is not behind it, when the frames from before have been written,
or at once while its antenna is disabled. The partition reports
``cmd_pending`` from the command's arrival until its writer has taken it.

Clock gates near the partition's clock root serve each unit. Every gate
enable comes from a register in the partition, never straight from a port,
and every gate takes ``scan_en`` on its test enable. With valid low only the
input stage, the control unit and the gate enables' own registers are
clocked.

Below the unit gates, synthesis gates register banks of 4 to 64 bits that
load on a common enable, in place of each bit's hold multiplexer, with the
kit's integrated clock gate. Such a gate sees its clock one gated-branch
insertion (50 to 70 ps at SS) before its registers, a time that no port
budget names. A bank therefore keeps its multiplexers when its enable cone
reaches an input port of the partition or passes more than one gate after
its registers; an inverter on a register's QN counts as part of the
register, since the scan flops have QN only. Each inferred gate takes
``scan_en`` on its test enable from the scan swap on, is placed beside its
bank, and is timed by the clock gating checks at SS setup and FF hold. The
census of the synthesized netlist (``scripts/netlist_census.py``) lists
every inferred gate with its bank, bit count and the start points of its
enable, and fails on a gate that breaks the rule.

Every gate enable must be known after the shortest main reset, in which the
partition sees two ``clk`` edges of reset. A memory wrapper's read flag
follows its request register and enables the gate of its output register,
so the request of every wrapper whose flag enables a gate is cleared in
reset. Release 1.2 lacks this for eight wrappers and ten gates; the
release 1.3 ECO adds it (``runs/eco.rst``).

Early frame starts
~~~~~~~~~~~~~~~~~~

Every frame that leaves the window is whole, with slots 0 to 255 in order.
After an early frame start the window fills the cut frame with zero slots
in the cycles of the next frame, which it drops. The FFT therefore never
sees a short frame, and frames already in flight are computed correctly.
The slot of a dropped frame keeps what it held. It reads as not written
unless it still holds the capture's frame of that number, whether the stop
arrives before or after the skip. A stop frame that has passed unwritten
stops the writer before the next frame's first word.

The window history is not cleared around a cut. Every frame that the input
stage sends to the window, cut and dropped frames included, takes the lane
that held the oldest frame, and the lanes move on by one at its slot 0. The
pair of slots 2m and 2m+1 is written when slot 2m+1 arrives, so a frame of
n samples writes its first k = 2 floor(n/2) samples. The words past them
keep the frame that the lane held before, and with an odd n the last
sample is not written. A dropped frame is written like any other. Only the
history read for its first pair is left out, because with an odd n that
read would follow the cut frame's last read in the next valid cycle, and
the frame is not sent on.

For a frame C cut after n samples behind whole frames, a whole dropped
frame D and the next three frames:

.. list-table::
   :header-rows: 1

   * - Frame
     - x0
     - x1
     - x2
   * - C, slots 0 to n-1 (slots n to 255 are zero)
     - C-3
     - C-2
     - C-1
   * - E, the frame after D
     - C-1
     - C below slot k, C-3 from slot k
     - D
   * - E+1
     - C below slot k, C-3 from slot k
     - D
     - E
   * - E+2
     - D
     - E
     - E+1

A dropped frame that is cut in turn leaves its lane by the same rule, and
the frame begun inside it is dropped and written like D.

The stale words are kept on purpose. Clearing the rest of the cut frame's
lane would need writes into a second macro during the dropped frame, with
their own data and a stored cut position, and they could not finish when
the dropped frame is cut in turn. E to E+2 are the first three good frames
of the new warm-up, so they are written not clean and change no trace.
Their values are deterministic, and the reference model computes them bit
for bit, but they carry no meaning. E+3, the first clean frame, folds E to
E+2 only.

Top logic
---------

- APB bridge. A four-phase request and acknowledge handshake carries each
  access from ``pclk`` to ``clk``. Address, write data and direction are
  held while the request is up. Every register lives in the ``clk`` domain.
  A reset synchronizer of ``rst_n`` into ``pclk`` tells the APB side that
  the main domain is in reset.
- Register file and a configuration bus along the spine. The bus is
  pipelined, shared by all partitions, with a select line for each.
- Capture control. Trigger combining, stop frame computation and broadcast,
  the frame counter and frame sync, restart and release delivery, the alignment check and
  interrupt status. A restart or release stays pending, and triggers are
  ignored, until no enabled partition reports ``cmd_pending``, at the
  earliest 10 cycles after the command went out, since ``cmd_pending`` comes
  back over five register stages. A flag for each partition and command,
  set at the issue and cleared once that partition's ``cmd_pending`` is
  low, keeps a command pending again when a partition that still holds it
  is enabled.
- Readout. Credit-based requests to one partition at a time, a pipelined
  collection path along the spine, header completion, and a FIFO in front
  of the AXI4-Stream output sized for the round trip. A trace frame comes
  from the partition in its own 32-bit count and takes ``FRAME_COUNT``'s
  numbering by subtracting antenna 0's count at the restart's frame 0.
- North-edge outputs. The AXI4-Stream output stage (a two-entry skid
  buffer, so that ``axis_tready`` feeds only register enables) and the
  ``trig_out`` register stand at the north side of the spine. Port budgets
  count from the mean clock arrival at the registers, so the tree's
  insertion delay is not charged to these outputs, and the wire across the
  upper row fits in the budget.

Freeze path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - partition trigger register (``trig``)
   * - 1
     - top register next to the partition
   * - 2
     - combine and stop-frame register at the spine centre
   * - 3
     - top register next to each partition
   * - 4
     - partition freeze input register (``stop_armed``)

The limit is 5 cycles. ``stop_armed`` returns to the centre over two
registers, so ``FREEZE_LATENCY`` reads the register-to-register count.

Floorplan
---------

The partition is a near-square rectangle, because the top's 2:1 outline
needs a partition about as tall as it is wide. Every macro has all its
pins on one M4 edge, so macros stand unrotated (R0 or MY) with a pin edge
facing west or east. The pin edges add up to 420 um, more than the
partition's perimeter can carry, so macros stand in columns and facing
pairs across shared pin channels that hold the logic they serve:

- the window history and coefficient macros in a column on the west edge,
  facing east;
- the FFT and statistics register files along the north edge, with a
  channel at each pin edge;
- the two spectrogram macros facing each other across the writer and
  readout logic in the east.

The south edge stays free for the signal pins and the input and readout
logic. The floorplan script derives the outline from the synthesized
netlist at 53% starting utilization of cells and macros over the core,
taken square, with the die width a multiple of 0.432 um (the top's M5 pin
and site grid) and the core a whole number of rows. The netlist of release
1.8 gives

    (4,958.6 um2 of cells + 5,773.6 um2 of macros) / 0.53 = 20,249 um2

a core of 142.128 x 142.56 um and a die of 144.288 x 144.72 um. The first
synthesis gave 144.72 um square (``runs/trial_synthesis.rst``), and the
plan's 130 x 125 um assumed about 2,900 um2 of cells.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later fix can be made
in the metal layers alone. A group holds the functions that a fix in this
design most often needs, with its own tie cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter
     - INVx2
     - 2
   * - buffer
     - BUFx2, BUFx8
     - 1 each
   * - NAND2, NOR2, AND2, OR2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 1 each
   * - AOI21, OAI21, AOI22, XOR2
     - AOI21x1, OAI21x1, AOI22x1, XOR2x1
     - 1 each
   * - flop
     - SDFHx1 (the levels' scan flop)
     - 2
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1
     - 1 each

Every row site of the partition must lie within 20 um of a group's centre.
The place stage takes the coarsest square grid over the core whose pitch
is at most 28 um and that meets this reach, with a point inside a macro or
its halo moved to the nearest row. Over the 140.9 um core, 5 x 5 would
need a pitch of 28.2 um, so the grid is 6 x 6 at 23.5 um: 36 groups and
576 cells, 1.8% of the synthesized cells. The top has seven groups along
the spine at 86 um on ``clk`` and one at the centre of the register
bridge's APB half on ``pclk``, the only registers of that domain (128
cells). Each top group stands at the least crowded point within 10 um of
its place, because the spine's middle is the top's most crowded routing.

Spare flops have D, SI and SE tied low and QN open, and their clock joins
the level's clock ahead of any clock gate before the tree is built, so the
tree balances them. They are not dont_touch, because the tree builder
stops on a dont_touch flop, and they are on no chain. Spare logic cells
are dont_touch. Checks tell an unused spare by its connections (every
input on a tie cell, every output open), never by its ``spare_gNN`` name,
so a spare that a fix takes is held to the rules of a functional cell.
The spares' leakage and the flops' clock load count in the power figures.

The top is about twice as wide as tall, with the partitions in two rows of
four and plain channels of at most 10 um between them. Four partitions,
three channels of 9.94 um and margins of 2.16 um give 611.3 um, and two rows
with a 20.5 um spine give 314.3 um (aspect 1.95). The upper row is
placed R0 and the lower row MX, so every partition faces the central
horizontal spine with the same edge and the same pin order. The top logic
sits in the spine. Samples cross the lower row on M7 to reach the spine,
so the sample wires of both rows are about equally long. North-edge ports
cross the upper row on M7.

Layers: partitions route signals up to M6 and the top up to M7. M8 and M9
carry the top's power, fed from bumps on M9.

Power
-----

Partitions have M1 rails and M5/M6 straps, and their supply pins are the M6
straps. The macros' supply pins are M4 bars across their width, and a
register file is only 6 um wide, so macro grids lay their own M5 straps
(0.216 um, a VDD and VSS pair every 2.16 um) over every macro, joined to the
bars below and to the M6 straps above. M6 and M8 both run horizontally, so
the top joins the partitions' M6 straps with via stacks from M9. The top's
M8 and M9 straps are 1.6 um wide, a pair every 10.8 um.

The static IR drop limit of 3% per rail is shared as 1% in the partition
and 2% at the top, because the drops of the two levels add. Drop is judged
at the power of the sustained workload, the capture window of the workload
run in which every antenna runs at full rate. There a partition draws 77.6
mW (27.5 mW of cells, 50.1 mW of macros) and the whole design about 625 mW,
3.2 W/mm2. The macros' figures come from their typical-only Liberty views
and are estimates. Each lies above the estimate that the requirements give
(2 mW per two-port or 128x64 macro, 3 mW per 256-word macro), so nothing is
added to them.

Bumps stand every 40 um for each supply, the VSS array offset from the VDD
array by half a pitch in x and in y, and each 16 um pad feeds the M9 straps
of its supply under it.

The drop analysis joins a hardened block's current to the centre of each of
its supply pin shapes. The partition's abstract therefore gives each M6
strap in pieces of 10.8 um, the top's M9 pitch, with one of the top's stacks
of its net in each piece, so that each partition's current enters the top's
grid where the top feeds it. The joints stand 7.408 um (VDD) and 4.808 um
(VSS) past the partition's west edge, modulo 10.8 um, in the gaps that the
stacks leave over all four columns, and the top's grid stage stops if a
joint lies under a stack. The partition's drop is 0.51% (VDD) and 0.61%
(VSS) of its 1%, and the top's 1.21% and 1.49% of its 2%, in release 1.8
(``runs/frame_numbers.rst``). The drop along M6 within a piece, about 0.08%,
is in neither figure (``runs/top_drop.rst``), and the sum of all three stays
under 3% per rail.

Clock
-----

``clk`` enters at the north edge centre, runs down the middle channel to
the spine centre, and an H-tree along the spine reaches each partition's
clock pin (the centre of its spine-facing edge) and the spine registers. A
partition's registers are clocked one internal insertion delay after its
clock pin, so the top's tree clocks the spine registers next to each
partition at the partition's register arrival, taken from the partition's
timing view, and not at the clock pin. Inside a partition, clock gates near
the root serve each unit. Flops and clock buffers are LVT.

Scan
----

Each partition has two chains, wired to top ports 2p and 2p+1. The top's own
``clk`` and ``pclk`` registers form chains 16 and 17. Clock gates take
``scan_en`` on their test enable. The reset synchronizers stay off the
chains. Chains are stitched by location after a first global placement.

Timing budgets
--------------

Full scan makes every flop an SDFHx1 (QN output only), so the logic that
fits in one cycle at SS is

    888.9 - 27 (uncertainty) - 45 (OCV) - 95 (clock to QN) - 30 (setup) = about 690 ps

Stages are sized to about 690 ps. Multipliers take two stages, and adders
wider than 24 bits one stage each.

Partition ports are registered inside the partition. Budget version 1
gives the partition 20% of the period (178 ps) on each port path and the
top the rest, both counted from the partition's register clock arrival,
which the top's tree matches at the spine registers. Version 2 comes from
the first flat timing with extracted parasitics, which left at least 160 ps
of setup slack on every path into a partition and 116 ps out of one. It
moves 100 ps of each to the partition (278 ps on each port path). Both stay
in the partition's constraint set. Version 2 is in use: the partition's
constraints default to it, its sign-off port budget is 68.75% of the period
outside the partition, and the final databases of both levels were built
with it. The budgets are revised this once. The samples have 489 ps inside
the design (55% of the period), of which 278 ps in the partition and the
rest for the top's input buffer and the wire across the lower row.
