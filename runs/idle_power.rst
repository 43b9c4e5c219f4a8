Idle power
==========

``make idle-power`` on the whole routed design: the top's netlist with the
routed partition in all eight instances, parasitics extracted from both
levels' final DEFs, activity of every cell from the workload run, and power
from the timer at the typical corner. The busy window is the capture
(``capture_start_ns`` to ``capture_end_ns``: every antenna at full rate, the
spectrograms written and the traces read), the idle window the bench's own
(valid low, clocks running). Both come from the bench's FIGURE lines. The
databases are those of the ``make signoff`` run at commit 484f8fe
(``runs/release.rst``), measured with the check at commit 783e8cb.

::

    window     from ns     to ns  valid %  unknown %    clk MHz   pclk MHz      pins  unannotated
    busy       36804.4   45674.4     87.4       5.13     1126.2      200.0   1338633            0
    idle       54482.8   57482.8      0.0       0.00     1126.0      200.0   1338633            0

    standard cells, mW                  busy      idle  idle/busy %  idle share %
    top's own cells                    4.487     2.436         54.3          22.8
    partitions' cells (8)            222.494     8.253          3.7          77.2
    total                            226.980    10.689          4.7         100.0
      of which leakage                 0.395     0.572
    macros (88), estimate            399.989    11.343
    The macros have typical views only, so their power is an estimate and is left out of the ratio.

    by group, mW           busy top  busy part.   idle top  idle part.
    clock network             2.404      39.246      1.452       3.909
    registers                 1.657     102.353      0.795       3.456
    combinational             0.426      80.895      0.189       0.888

::

    Units with the most idle power, those of the partitions summed over the instances
      level             unit                                         cells   idle mW
      smon_antenna x8   (no unit, clock network)                      2184    3.8697
      chios_smon        (no unit, clock network)                       411    1.4308
      smon_antenna x8   u_control                                     3040    1.3453
      smon_antenna x8   u_input_stage                                 3104    1.1766
      smon_antenna x8   (no unit, combinational)                     41808    0.5562
      smon_antenna x8   (no unit, registers)                           336    0.4748
      smon_antenna x8   u_fft                                       132128    0.2614
      chios_smon        (no unit, combinational)                     10375    0.1892
      smon_antenna x8   u_spectrogram                                15256    0.1339
      chios_smon        u_trigger                                      152    0.1259

Idle standard-cell power is 4.7% of the sustained workload's (10.69 of
226.98 mW), against the limit of 15%. The partitions take 77.2% of the
idle power and the top's own cells 22.8%. Half of the idle power is the
clock network, which runs on: each partition's root buffers and the gates'
enable registers, and the top's tree and spine registers. With valid low
the unit clock gates stay shut, and inside each partition only the input
stage, which samples the ports every cycle, and the control unit still
toggle. The top's own cells draw 54% of their busy power in idle, because
they are mostly clock tree and registers that always run.

Notes:

- The activity comes from a simulation without cell delays, so glitch
  power is left out.
- 5.1% of net time in the busy window is unknown: registers that the capture
  has not loaded yet and X data on the top's readout path. That lowers the
  busy power a little, so the ratio errs on the safe side. The idle window
  has none.
- The macros' power comes from their typical-only views, is an estimate,
  and is left out of the ratio.
- The check was seen to fail on a bad input: with a busy stretch passed as
  the idle window (``IDLE_POWER_IDLE_NS=38000:41000``) it reported valid
  87.4% high on all eight antennas, 5.42% unknown and a ratio of 100.2%,
  and exited 1.
- The first pass measured ``u_ant0`` alone inside the top's RTL (1.16 of
  27.5 mW, 4.2%). The ``make signoff`` run at 484f8fe still ran that check
  and read 3.8% (1.03 of 27.3 mW) on the final databases.
