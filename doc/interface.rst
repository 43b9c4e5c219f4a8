chios-smon interface
====================

chios-smon is a spectrum monitor for eight antenna streams. This document
gives what can be seen at the ports and through the registers, in enough
detail to verify the design from it. The arithmetic of the datapath is in
the specification (``specification.rst``, section Datapath arithmetic).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk``
     - in
     -
     - Main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - async
     - Main reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``rxN_i[11:0]``, ``rxN_q[11:0]`` (N = 0 to 7)
     - in
     - ``clk``
     - Antenna N sample, two's complement
   * - ``rxN_valid``
     - in
     - ``clk``
     - Sample present. There is no backpressure.
   * - ``rxN_sof``
     - in
     - ``clk``
     - Sample is the first of a frame (bin slot 0). Ignored when ``rxN_valid`` is low.
   * - ``axis_tdata[63:0]``
     - out
     - ``clk``
     - Readout data
   * - ``axis_tvalid``, ``axis_tready``
     - out, in
     - ``clk``
     - AXI4-Stream handshake
   * - ``axis_tlast``
     - out
     - ``clk``
     - Last beat of a packet
   * - ``axis_tuser``
     - out
     - ``clk``
     - Beat is a header or trailer beat
   * - ``trig_in``
     - in
     - ``clk``
     - External trigger, level sampled every cycle, acts on a rising edge
   * - ``trig_out``
     - out
     - ``clk``
     - One-cycle pulse when an armed capture triggers
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - ``pclk``
     - APB4 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB4 response
   * - ``irq``
     - out
     - ``pclk``
     - Level interrupt. High while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, within four ``pclk`` cycles. Low from the first ``pclk`` edge of an APB reset to the fifth ``pclk`` edge after ``presetn`` rises.
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode. Both low in functional operation.
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     -
     - Scan chains. Chains 2p and 2p+1 run through antenna p, chain 16 through the top's ``clk`` registers and chain 17 through its ``pclk`` registers.

Samples are taken in the cycle in which ``rxN_valid`` is high. The eight
streams come from one receive chain, so their frame starts must lie within
4 ``clk`` cycles of each other (see Frame alignment).

Antenna partition ports
-----------------------

Each antenna is processed by one instance of ``smon_antenna`` (``u_ant0`` to
``u_ant7``). Every input is registered inside the partition and every output
comes from a partition register, except ``scan_out``. All ports are on
``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Clock and the top's synchronized main reset (active low, synchronous to ``clk``)
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``
     - in
     - Scan controls and chain inputs
   * - ``scan_out[1:0]``
     - out
     - Chain outputs
   * - ``rx_i[11:0]``, ``rx_q[11:0]``, ``rx_valid``, ``rx_sof``
     - in
     - Sample input, straight from the top ports
   * - ``cfg_valid``
     - in
     - Configuration write strobe, one cycle
   * - ``cfg_select``
     - in
     - This partition takes part in the write
   * - ``cfg_addr[2:0]``, ``cfg_data[31:0]``
     - in
     - Partition register address and data
   * - ``cfg_done``
     - out
     - One-cycle pulse when a selected write has been carried out
   * - ``cmd_restart``, ``cmd_release``
     - in
     - One-cycle command pulses, applied at the next frame start
   * - ``stop_valid``, ``stop_seq[7:0]``
     - in
     - Stop frame broadcast (freeze), in the partition's own count
   * - ``frame_start``, ``frame_seq[7:0]``
     - out
     - One-cycle pulse for every frame start taken by the input stage, with the low byte of the frame's number in the partition's own count
   * - ``frame_error``
     - out
     - One-cycle pulse for a misplaced frame start
   * - ``trig``, ``trig_seq[7:0]``
     - out
     - One-cycle pulse for the first mask hit of a frame, with that frame's sequence number
   * - ``stop_armed``
     - out
     - A stop frame is held in the freeze register and not yet reached
   * - ``stopped``
     - out
     - The spectrogram buffer is frozen (always high while disabled)
   * - ``cmd_pending``
     - out
     - A restart or release has been received and the spectrogram writer has not yet taken it. Falls on the edge at which the writer takes it, which also clears ``stopped`` and ``stop_armed``.
   * - ``rd_start``, ``rd_kind``
     - in
     - One-cycle readout start, kind 0 spectrogram, 1 trace
   * - ``rd_credit``
     - in
     - One-cycle pulse granting one readout beat
   * - ``rd_valid``, ``rd_data[63:0]``, ``rd_header``, ``rd_last``
     - out
     - Readout beat, whether it is a header or trailer beat, and whether it is the last beat of this readout

The partition's registers, written over the configuration port:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Fields
     - Done
   * - 0
     - ``CONTROL``
     - [0] enable, [1] mask enable, [6:4] average shift
     - next cycle
   * - 1
     - ``COEF_LO``
     - coefficient word bits [31:0]
     - next cycle
   * - 2
     - ``COEF_HI``
     - coefficient word bits [63:32]
     - next cycle
   * - 3
     - ``COEF_WRITE``
     - [7:0] word index. Writes {``COEF_HI``, ``COEF_LO``} into the coefficient memory.
     - first cycle without a pipeline read of the coefficient memory
   * - 4
     - ``MASK_DATA``
     - mask word bits [31:0]
     - next cycle
   * - 5
     - ``MASK_WRITE``
     - [6:0] word index. Writes ``MASK_DATA`` into the mask memory.
     - next cycle, or one later on a collision (see Collisions)
   * - 6
     - ``FRAME_SYNC``
     - [31:0] antenna 0's next frame number (see Sequence numbers), written by the top into every partition once a frame
     - none

``cfg_done`` follows within 4 cycles for a write marked "next cycle". A
``COEF_WRITE`` waits while every cycle carries a valid sample, so it
completes only in a valid gap or while the antenna is disabled.

Register map
------------

All registers are 32 bits wide, on word addresses, in the ``clk`` domain.
``PADDR[1:0]`` is ignored. Byte strobes apply to read-write and W1C
registers. Write-only registers act on any write, whatever the strobes. A
read of an unmapped address or a write to one ends with PSLVERR and read
data 0. A write to a read-only register is ignored without error. A read of
a write-only register returns 0 without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534D4F4E
     - Constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [7:0] antenna enable, [15:8] mask enable, [18:16] average shift
   * - 0x008
     - ``POST_TRIGGER``
     - RW
     - 0
     - [6:0] post-trigger share in percent. Values above 100 act as 100.
   * - 0x00C
     - ``COMMAND``
     - WO
     -
     - [0] restart, [1] arm, [2] release, [3] software trigger
   * - 0x010
     - ``READOUT``
     - WO
     -
     - [7:0] antenna mask, [8] kind (0 spectrogram, 1 trace)
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0000FF00
     - [0] armed, [1] stop pending, [2] frozen, [3] readout busy, [4] restart pending, [5] release pending, [15:8] partition stopped
   * - 0x018
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] frozen, [1] readout done, [2] alignment error, [3] frame error, [4] command error
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - Sequence number of the latest frame started on antenna 0 (0 after reset, 1 at its first frame start)
   * - 0x024
     - ``TRIGGER_FRAME``
     - RO
     - 0
     - Sequence number S of the trigger frame
   * - 0x028
     - ``STOP_FRAME``
     - RO
     - 0
     - Sequence number S + P of the last frame written
   * - 0x02C
     - ``TRIGGER_SOURCE``
     - RO
     - 0
     - [7:0] antennas that hit in the trigger cycle, [8] ``trig_in``, [9] software
   * - 0x030
     - ``ERROR_DETAIL``
     - W1C
     - 0
     - [7:0] antennas with a misplaced frame start, [15:8] antennas outside the alignment window
   * - 0x034
     - ``FREEZE_LATENCY``
     - RO
     - 0
     - [3:0] cycles from the first partition trigger register to the last partition freeze register, for the last trigger
   * - 0x040
     - ``COEF_LO``
     - RW
     - 0
     - Coefficient word bits [31:0]: h[n] in [15:0], h[n+256] in [31:16]
   * - 0x044
     - ``COEF_HI``
     - RW
     - 0
     - Coefficient word bits [63:32]: h[n+512] in [15:0], h[n+768] in [31:16]
   * - 0x048
     - ``COEF_WRITE``
     - WO
     -
     - [7:0] word index n. Writes the word into every partition.
   * - 0x050
     - ``MASK_DATA``
     - RW
     - 0
     - Mask word (see Mask and trace words)
   * - 0x054
     - ``MASK_WRITE``
     - WO
     -
     - [6:0] word index j, [15:8] antenna mask

An APB write to ``CONTROL``, ``COEF_WRITE`` or ``MASK_WRITE`` ends when every
partition that it addresses has reported the write done, so PREADY can stay
low for as long as valid samples leave no gap (``COEF_WRITE``). A
``CONTROL`` write goes to all eight partitions.

Outside the access phase, PREADY and PSLVERR keep the values with which the
last transfer ended. Both are low from the APB reset until the first
transfer.

Several ``COMMAND`` bits in one write act in the order restart, release, arm,
software trigger.

Capture and freeze
------------------

Normal operation:

1. Software writes the coefficients, the masks and ``CONTROL``, then issues
   a restart and waits for the warm-up (see Warm-up).
2. Software writes ``POST_TRIGGER`` and arms the capture (``COMMAND`` bit 1).
3. A trigger arrives: a mask hit in an enabled antenna whose mask is enabled,
   a rising edge on ``trig_in``, or the software trigger. The trigger frame
   S is the frame of the first hit, or the frame that antenna 0 is starting
   for ``trig_in`` and the software trigger. If several antennas hit in one
   cycle, the lowest-numbered one gives S.
4. The top computes the stop frame S + P, with P = floor(32 x pct / 100)
   limited to 0 to 31, and broadcasts it. ``trig_out`` pulses and the capture
   is disarmed. Triggers while not armed are ignored.
5. Every enabled partition writes its frames up to and including frame S + P
   and then stops. ``STATUS.frozen`` and ``IRQ_STATUS.frozen`` are set when
   every partition reports stopped. ``STATUS.frozen`` and ``STATUS.stop
   pending`` show the present state of the enabled partitions, so enabling
   a partition that has not reached its stop frame clears frozen.
6. Software reads the spectrograms (``READOUT``), then releases the buffers
   (``COMMAND`` bit 2).

A trigger reaches the freeze register of all eight partitions at most 5
cycles after the partition trigger register that caused it. Every
partition takes every stop frame, enabled or not. A trigger while every
antenna is disabled reaches no freeze register, leaves ``FREEZE_LATENCY``
unchanged and does not set ``STATUS.frozen``, so a spectrogram readout
after it is refused. A partition reports stopped as soon as the
last word of its stop frame has been written.

After the freeze the buffer of each antenna holds 32 frames, S + P - 31 to S
+ P, that is 32 - P frames up to and including the trigger frame and P after
it. Arm has no effect while the buffers are frozen or a stop is pending.

``STATUS.frozen`` needs a stop since the last restart or release, because a
disabled partition always reports stopped. Triggers are ignored while a
restart or release is pending, that is until every enabled partition has
resumed writing, so a software trigger written together with a release is
lost. An enabled partition without samples keeps the command pending until
its first frame start, and numbers that frame as antenna 0 numbers its
own, so its captures freeze on the same frames as the others'. A disabled
partition also holds a command until its next frame start, and may hold a
restart and a release together. Once
enabled, it shows each command that it holds as pending from the
``CONTROL`` write until that frame start, and triggers are ignored
meanwhile. A command held by a disabled partition does not show.

A release and a restart are both delivered to the partitions at the first
point after the write that lies 128 cycles after a frame start of antenna 0,
and each partition applies them at its next frame start, also while it is
disabled. A partition frame start within 8 cycles of the delivery may apply
the command or leave it to its next frame start. Both cancel a pending stop,
clear ``stopped`` and clear every slot's written flag, so that a frame held
from before is never read out as new. A restart also restarts the warm-up,
and ``FRAME_COUNT`` is 0 at antenna 0's first frame start after the
delivery that is not misplaced (see Sequence numbers). Antenna 0 must be receiving for either to take effect.
While one is pending, ``STATUS`` shows it. ``STATUS.frozen`` clears when
antenna 0 applies the release or restart, and an arm written before then has
no effect. A restart or release leaves an armed capture armed.

Sequence numbers
----------------

Each partition counts its own frame starts, and a restart leaves its count
alone. Half a frame after each frame start of antenna 0 the top writes
antenna 0's next frame number into every partition (``FRAME_SYNC``). A
partition takes that number at its next frame start if it had no frame
start of its own since the sync before (or since reset), or if it applies a
restart there, as long as no frame start has followed the sync. After a time without
samples, while enabled or not, and after a restart applied late, a
partition therefore numbers its frames as antenna 0 does. An antenna's
count can run ahead of antenna 0's after an early frame start, until it
applies its next restart.

``FRAME_COUNT`` is antenna 0's count less its count at the restart's frame
0, and every 32-bit frame number that the top shows (``FRAME_COUNT``,
``TRIGGER_FRAME``, ``STOP_FRAME`` and the headers) is in this numbering.
The numbers wrap modulo 2^32, so the frames before a restart's frame 0 are
numbered down from 0xFFFFFFFF. A trigger frame is the partition's frame
number in this numbering nearest ``FRAME_COUNT``. The frame of a trace
header or trailer is the exact number of the frame that the antenna's
statistics unit took, however long the antenna has been idle or disabled.

Frame alignment
---------------

A frame starts on a valid sample with ``rxN_sof`` high, or on a valid sample
at count 0 (see below). The partition counts valid samples from 0 to 255
from a frame start. Until the first frame start after reset, samples are
ignored. A frame start at any count other than 0, or a valid sample at count
0 without ``rxN_sof``, is misplaced and reported as a frame error.

- A frame start at count n > 0 cuts the current frame short. That frame is
  processed with zero window output in slots n to 255, written and marked
  not clean. The frame that starts at the misplaced frame start gets
  its sequence number but is dropped: it is not processed, and its
  spectrogram slot is marked not written. A restart or release pending at
  that frame start is applied at the next one. The warm-up starts again
  with the frame after the dropped one.
- A valid sample at count 0 without ``rxN_sof`` starts a new frame, which is
  processed normally, and the warm-up starts again with it.

The top checks the alignment of the enabled antennas. Their frame starts,
as reported by the partitions, must all fall within 5 consecutive cycles
starting at the first of them. An enabled antenna that does not report a
frame start in that window sets its bit in ``ERROR_DETAIL[15:8]`` and
``IRQ_STATUS.alignment error``. Frames are still processed. A window opens
at an enabled antenna's frame start that comes at least 128 cycles after
the previous window opened.

Warm-up
-------

A partition counts good frames, which are complete frames of 256 valid
samples since its last enable, restart or misplaced frame start (see Frame
alignment for the frame dropped after an early frame start). A frame is
clean when it is at least the fourth good frame, because the window uses
the current and three previous frames. Mask checks and trace updates are
done only on clean frames. The first clean frame loads the traces (average
= log power x 256, max-hold = min-hold = log power), and each later clean
frame updates them. Every frame is written into the spectrogram buffer while
the antenna is enabled and not stopped. The slot's flags record whether it
was written since the last enable, restart or release, and whether its frame
was clean. A slot reads as written only if it holds the very frame under
whose number it is read, so a slot that still holds an older frame (after a
dropped frame or a disable) or a later one (written after the stop frame)
reads as not written. Slot numbers repeat after 256 frames, so whenever
the partition's count enters a new group of 32 frames, the slots of frames
161 to 224 frames back read as not written from then on (the count is
antenna 0's while the partition takes no frame starts). No slot changes
from the arrival of a stop until the next restart, release or enable.

Readout
-------

A write to ``READOUT`` starts a readout of the antennas in the mask, in
ascending order. A readout with an empty antenna mask sends nothing and sets
readout done. A spectrogram readout is refused while ``STATUS.frozen`` is
low, and a readout is refused while one is running. A refused readout sets
``IRQ_STATUS.command error`` and sends nothing. ``STATUS.readout busy``
stays set until the last beat has been taken, and only then is
``IRQ_STATUS.readout done`` set.

Packet k (0 to 31) of an antenna's spectrogram readout carries frame
``STOP_FRAME`` - 31 + k from the slot of that frame in the partition's own
count, for an antenna that was disabled at the freeze too. Spectrogram packet, one for
each of the 32 frames of an antenna, oldest first:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``axis_tuser``
     - ``axis_tlast``
     - ``axis_tdata``
   * - 0
     - 1
     - 0
     - Header
   * - 1 to 32
     - 0
     - 1 on beat 32
     - Log power of slots 8(b-1) to 8(b-1)+7 for beat b, slot 8(b-1)+i in byte i

Trace packet, one for each antenna:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``axis_tuser``
     - ``axis_tlast``
     - ``axis_tdata``
   * - 0
     - 1
     - 0
     - Header, with the frame in which the first trace word was read
   * - 1 to 128
     - 0
     - 0
     - Trace word j = b - 1
   * - 129
     - 1
     - 1
     - Trailer, with the frame in which the last trace word was read

A trace readout before the first frame after a main reset gives frame 0 in
its header and trailer. For an antenna that is not processing frames, the
header and trailer give the last frame that its statistics unit took.

Header and trailer beat fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - Sequence number (spectrogram: the frame; trace header: first frame read; trailer: last frame read)
   * - [34:32]
     - Antenna
   * - [39:36]
     - Type: 0 spectrogram header, 1 trace header, 2 trace trailer
   * - [40]
     - Written since the last enable, restart or release with the frame of this header (spectrogram)
   * - [41]
     - Clean frame (spectrogram)
   * - [42]
     - Frame after the trigger frame (S + 1 to S + P, spectrogram)
   * - [43]
     - Trigger frame (spectrogram)

Other bits are 0. The trace words are read from the statistics memory in
cycles in which the statistics pipeline does not read it, so a trace packet
spans several frames. Each trace entry (the average, max-hold and min-hold
of one slot) equals its state after one of the frames from the header's
frame minus 1 to the trailer's frame. The two entries of one word are
updated 128 slots apart, so they can show different frames. The
spectrogram readout reads the frozen buffer, which no write can change. The
stream follows ``axis_tready``, which may be held low for any time.

Bin order
---------

The FFT delivers bins in bit-reversed order. Processing slot p (0 to 255)
holds bin k = bitrev8(p), whose frequency is k x fs / 256 for k < 128 and
(k - 256) x fs / 256 otherwise. Slot 0 is bin 0, slot 1 is bin 128, slot 2
is bin 64 and slot 128 is bin 1. Spectrogram bytes, mask entries and trace
entries are all in slot order.

Mask and trace words
--------------------

Mask word j (0 to 127) holds slots j and j + 128. Trace word j likewise.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Mask
     - [7:0], [15:8]
     - Lower and upper limit of slot j
   * - Mask
     - [23:16], [31:24]
     - Lower and upper limit of slot j + 128
   * - Trace
     - [15:0], [23:16], [31:24]
     - Average (8.8 fixed point), max-hold and min-hold of slot j
   * - Trace
     - [47:32], [55:48], [63:56]
     - The same for slot j + 128

A bin hits its mask when its log power is above the upper limit or below
the lower limit. Limits of 0 and 255 never hit.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests on one resource
     - Outcome
   * - Coefficient write and pipeline read
     - The read goes first. The write waits for a cycle without a valid sample.
   * - Mask write and the pipeline's read of the same word
     - The write is held one cycle. The read returns the old limits, and the new limits apply from that slot's next frame.
   * - Mask write and a pipeline read of another word
     - Both in the same cycle.
   * - Trace readout and statistics update
     - The update has priority. A trace word is read in a cycle without a pipeline read, and may miss an update still in flight.
   * - Spectrogram readout and writer
     - Cannot meet. Readout is refused unless every buffer is frozen.
   * - Release or restart and a spectrogram readout
     - Software must not release or restart before a readout ends. If it does, the readout still ends whole, and its data is undefined.
   * - Freeze and readout
     - A spectrogram readout starts only after the freeze.
   * - Restart and frame starts
     - The restart is applied at the same frame in every partition whose frame start lies within the alignment window.
   * - APB write and APB read of the same register
     - APB accesses are carried out one at a time, in order.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register returns to reset: configuration, capture state, frame counter, readout. Memory contents (coefficients, masks, traces, spectrograms) are kept but the flags that make them valid are cleared. While it is low and until the main domain has left reset, an APB access ends at once with PSLVERR and read data 0, ``axis_tvalid`` is low and samples are ignored. An access waiting when it starts ends with PSLVERR.
   * - ``presetn`` alone
     - The APB side returns to idle and holds PREADY low until its reset ends. The main domain keeps running with its configuration. A write already passed to the main domain is carried out exactly once; its response is lost.
   * - Both
     - As after power-up.

The main reset acts at once and ends two ``clk`` edges after ``rst_n``
rises. The APB reset acts at once and ends two ``pclk`` edges after
``presetn`` rises. A main reset of any length, a pulse shorter than a
``pclk`` period included, is seen by the APB side, which ends any waiting
access with PSLVERR. The APB side learns that the main reset has ended
within three ``pclk`` edges after the main domain leaves reset. An access
that starts before then ends with PSLVERR and has no effect. After its reset
the main side takes a request only once it has seen the request line low, so
a request raised before a reset is never carried out after it was refused.
An APB access that starts in the first ``pclk`` cycle after ``presetn``
rises waits, with PREADY low, until the APB reset ends two edges later, and
is then carried out normally. The first sample taken after a main reset is
the one at the fourth ``clk`` edge after ``rst_n`` rises.
