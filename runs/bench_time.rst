Bench time
==========

The top-level testbench runs ``chios_smon_tb`` eleven times against the
model, and sign-off's bench check asks that the eleven runs take under 40 s
together, because the gate-level and mutant checks repeat them many times.
With the machine busy they took more than that (44.9 s in the Mutants
record, section Bench time). This record brings them down without dropping
a check, a test case or a reset scenario. The bench before is that of
commit 1934501 and the bench after that of commit 37ae30a. The RTL, the
model and the limits are unchanged.

Where the time goes
-------------------

The simulator's cost per ``clk`` cycle is set almost wholly by the design.
Eight partitions full of gated clocks make the simulator walk its whole list
of triggered processes about four times per cycle, whatever the bench does.
A cycle with all eight antennas at full rate costs about 27 µs on this
machine and an idle cycle (valid low, clocks running) about 13 µs. The
model and the bench's own code take 15% to 20% of a busy cycle.

Most of the runs' time went to three things:

- the 33 spectrogram readouts (8,448 beats each), during which the source
  kept all eight partitions busy although the buffers were frozen,
- captures with P = 31 where the checks of that capture do not depend on
  the post-trigger share,
- the bring-up of every run, about 390 APB accesses of about 50 ns (ten
  ``pclk`` cycles) each, which the bridge's handshake sets and the bench
  cannot shorten.

Changes
-------

- The source pauses at the next frame end for each spectrogram readout and
  starts again after it. The frames already in the pipelines still reach
  the frozen writers while the readout runs, so a writer that ignores the
  freeze still changes slots before they are read. ``test=workload`` keeps its stream, and so do
  the readouts beside the coefficient writes in ``test=coefficients``,
  which need traffic.
- ``test=trigger`` keeps its stream through its first three readouts, so
  that its frame numbers still pass 255 before the last captures. Without
  it no run read ``TRIGGER_FRAME``, ``STOP_FRAME`` or packet headers
  across the 8-bit wrap, and the wrap branch of ``FRAME_COUNT`` went
  uncovered (seen in the coverage check of an intermediate commit).
- Captures take P = 8 or P = 0 instead of P = 31 where nothing checked
  depends on it: the three presetn cuts and the main reset cut of
  ``test=resets``, the capture after that main reset, the first mask
  capture of ``test=mask``, the stalled readout of ``test=trace`` and the
  last capture of ``test=coefficients``. P = 8 is kept where the bench
  learns of the trigger late, so that the stop frame stays ahead of the
  model. P = 31 is still checked in ``test=trigger`` (from 100% and, through
  ``trig_in``, above 100%) and captured in ``test=workload``,
  ``test=gaps``, ``test=full_scale`` and ``test=coefficients``.
- Each coefficient word written in traffic is picked up to 20 samples ahead
  of the input instead of 40 to 100 behind it, so that it meets its 24 to
  100 sample window once ``COEF_LO`` and ``COEF_HI`` are written. Before,
  about half of the picks missed the window, and their ``COEF_LO`` and
  ``COEF_HI`` writes were made again for another word.
- The mask loads made before an arm (``test=mask``, and the stationary
  limits of ``test=release``) run with the source paused.
- The sample ports are driven as whole arrays, as the simulator queues
  every element that a nonblocking assignment writes by index.
- The full-scale patterns carry each impulse response one FFT stage further
  per table entry instead of recomputing it from the input. The patterns
  are the same, in a ninth of the arithmetic.

Runs
----

Seconds are medians of three interleaved passes of both binaries, built by
the bench script, with four mutant checks and other work running on the
machine (load 10 to 25, 15 cores). The CPU time of each run is about 65% of
its wall time at that load. Cycles are the ``FIGURE cycles`` line of each
run and do not vary between passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - s before
     - s after
     - What it lost, and why that is enough
   * - workload
     - 64,733
     - 64,733
     - 2.67
     - 1.73
     - nothing, the same run. Its capture window, idle window and figures are unchanged
   * - gaps
     - 115,838
     - 110,179
     - 3.93
     - 3.39
     - traffic during its three readouts. The second capture now compares frames 44 to 75 instead of 64 to 95, which brings gap script phases 5 to 7 into a compared capture for the first time. The last capture compares 19 to 21 frames per antenna instead of 30 to 32, because the frame that puts an unclean frame in slot 31 now comes sooner after the release. The cut, dropped and spaced frames are all among them
   * - full_scale
     - 61,767
     - 61,902
     - 2.58
     - 2.10
     - traffic during its two readouts. Every table entry and frame compared before is compared after
   * - trigger
     - 135,342
     - 136,468
     - 6.45
     - 5.21
     - traffic during its last four readouts. The last captures now stop at frames 260 and 272 instead of 274 and 299, still past the wrap
   * - restart
     - 77,030
     - 77,813
     - 2.97
     - 2.87
     - traffic during its four readouts. Each restart phase is read out as before
   * - warmup
     - 56,292
     - 56,427
     - 1.89
     - 1.69
     - traffic during its readout
   * - resets
     - 143,195
     - 110,892
     - 4.53
     - 2.44
     - 23 post-trigger frames in each presetn cut (P = 8), 31 in the main reset cut (P = 0) and 23 after the main reset (P = 8), so 392 antenna frames are compared bin by bin instead of 856. These captures check that a cut command ran once or not at all, that the read after presetn returns ``POST_TRIGGER``, and that coefficients and masks survive the main reset, which one frame already shows
   * - mask
     - 98,116
     - 91,173
     - 3.65
     - 2.92
     - 23 post-trigger frames of the first mask capture, and traffic during the first mask load, before the arm, where no hit can trigger. The loads after the arm still meet the pipeline's reads. The same 268 antenna frames are compared
   * - trace
     - 101,849
     - 89,028
     - 3.28
     - 3.83
     - 23 post-trigger frames of the capture read out under stalls, whose check is the backpressure. Every packet still has its 33 beats, and 300 antenna frames are compared instead of 304. Its wall time rose in these passes, but its CPU time fell from 2.25 s to 1.86 s
   * - release
     - 107,079
     - 108,352
     - 4.95
     - 3.47
     - traffic during its readouts and the stationary mask load. The last capture compares 21 stationary frames per antenna instead of 32, all frames of one repeated pattern, and still holds the cut frame and the dropped frame
   * - coefficients
     - 119,962
     - 92,794
     - 4.67
     - 3.06
     - 23 post-trigger frames of the last capture, which now compares 15 frames per antenna, about 9 of them after the last write, instead of 32. Each of those frames reads all 256 words. The two captures beside the writes compare 61 frames per antenna as before, and all 256 words are still written in traffic, each in its window
   * - total
     - 1,081,203
     - 999,761
     - 41.55
     - 32.70
     -

With less other work on the machine (load about 10), other sets of three
interleaved passes gave 24.5 s to 27.3 s before and 18.4 s to 19.3 s at
commits a24aa53 and 36ac4a9. These lack the stream kept through three
readouts of ``test=trigger``, about 0.4 s.

Sign-off's bench check builds the bench its own way and reports the
simulation time of the eleven runs as ``rtl_simulation_s``. Run side by side on a clean export of commit
1934501 and on commit 63d6db2, which differs from 37ae30a in this record
alone, it gave:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before
     - After
   * - ``signoff/chios_smon.toml``
     - 35.61 s
     - 24.00 s
   * - ``signoff/smon_antenna.toml``
     - not run
     - 24.41 s

Every run passes at both commits. ``bench_bins_per_valid_cycle`` is 1.0 and
``bench_trigger_freeze_cycles`` 4 at both.

Coverage
--------

Sign-off's coverage check, on the clean export of commit 1934501 and on
commit 63d6db2, covers the same points before and after: 1,473 of 1,484
lines and 629 of 636 branches at the top, 908 of 910 lines and 391 of 392
branches in the partition, with the same lines in ``uncovered.txt``.

Mutants
-------

Each draw was run once before (commit 1934501) and once after (commit
37ae30a), four at a time, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - All before
     - All after
     - Control before
     - Control after
     - Survivors before
     - Survivors after
   * - top
     - configured
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20
     - 0, 24, 94, 104, 110
     - 0, 24, 94, 104, 110
   * - top
     - seed 2
     - 28 of 30
     - 28 of 30
     - 19 of 20
     - 19 of 20
     - 3, 23, 103
     - 3, 23, 103
   * - partition
     - configured
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
     - 101
     - 101
   * - partition
     - seed 2
     - 30 of 30
     - 30 of 30
     - 17 of 20
     - 17 of 20
     - 92, 97, 102
     - 92, 97, 102

Both levels draw the same mutants before and after, and every mutant has
the same verdict in ``mutants.csv``. The survivors are those discussed in
the Mutants record. The top's draws took 632 s and 642 s before and 677 s
and 667 s after, the partition's 301 s and 326 s before and 317 s and
335 s after, with other work on the machine.

Notes
-----

- Commits e406e0a to 36ac4a9 paused every readout of ``test=trigger`` and
  lost the frame-number wrap. The coverage comparison
  found it, and commit ac21895 restores it. The mutant draws did not reach
  that logic, so their counts could not show the loss.
- Commit 36ac4a9 took P = 16 for the second capture beside the
  coefficient writes. Half of its packets then fell before the release and
  were not written, so commit 37ae30a takes P = 31 again.
- Two commit messages give rounded cycle counts for ``test=coefficients``.
  The P change saved 7,426 cycles there and the new word choice 20,034.
- Wall time on this machine varies by a factor of two between passes at the
  same load, so single runs say little. The cycle counts and the
  instruction counts (``test=mask`` 9% fewer, ``test=warmup`` 1.3% fewer
  from the port arrays alone) are the firmer figures.
- The gate-level check (``gatesim``) was not run for this record.
