Flat timing of both levels
==========================

``make flat-timing``: the top's routed netlist with each of the eight
partition instances timed through the partition's routed netlist, with
parasitics extracted from both levels' final DEFs (the partition's read
with ``-path`` for each copy), the top's functional SDC and the
partition's macro derates, at SS (setup and hold) and FF (hold).

::

    instance  context                SS setup    SS hold    FF hold
    u_ant0    inside                     22.5       29.7        9.1
    u_ant0    top_to_partition          167.7       72.7       26.7
    u_ant0    partition_to_top          128.5      132.6       59.7
    u_ant3    top_to_partition          172.7       67.5       24.7
    u_ant4    top_to_partition          160.7       78.9       25.8
    u_ant4    partition_to_top          160.8      122.9       57.4
    ...
    PASS flat-timing: 8 instances, every context meets SS setup, SS hold, FF hold

The full table for all eight contexts is in ``build/flat_timing/contexts.txt``.
The worst boundary paths are the scan inputs into u_ant3 (FF hold +24.7
ps) and the statistics trigger into the spine register of u_ant4 (FF hold
+57.4 ps). The mirrored contexts (u_ant4 to u_ant7) are no worse than the
upper row.

Of 376,416 driven nets, 1,155 have no parasitics: unloaded outputs (unused
memory data bits, adder outputs and the two unused APB address bits). A run
with the top's parasitics given as the partition's left 325,059 nets
without parasitics and failed the check, although every slack still came out
positive.

Budget version 2
----------------

Version 1 gives the partition 178 ps (20% of the period) on every port
path. The flat run leaves at least 160 ps of setup slack on every path from
the top into a partition and 116 ps on every path out, while inside the
partition the port paths are the tightest of the design (setup +1.3 ps at
SS, hold +1.0 ps at FF at sign-off). Version 2 moves 100 ps of each
boundary path to the partition: outside shares of 68.75% for inputs and
outputs, so the partition has 278 ps on each port path and the top keeps at
least 60 ps of setup slack in every context. Both versions stand in
``constraints/smon_antenna_func.sdc``; version 1 is the one the signed-off
partition was built and judged with.
