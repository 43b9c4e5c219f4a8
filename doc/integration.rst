Integration notes
=================

These notes are for the team that places ``chios_smon`` in the radio unit's
chip, and for the top's own integration of the eight ``smon_antenna``
partitions. The design is not signed off yet. Figures that rest on the
macros' typical-only views are estimates.

Top-level block
---------------

- Outline 613.0 x 314.3 um, about twice as wide as tall. Sample ports
  (``rx0`` to ``rx7``) lie on the south edge, every other port on the north
  edge, on M7.
- Signals route up to M7. M8 and M9 carry power, and M9 is the supply pin
  layer. The static drop is met with bumps at 21.6 um across and 20 um down
  for each supply (the two supplies offset by 10.8 um); at a 40 um pitch the
  top's drop reads 3.9%, over its 2% share.
- Input and output delays are the specification's shares of the period:
  samples 45% of ``clk``, AXI4-Stream 50%, triggers 55%, APB 40% of
  ``pclk``. Every top input goes into a register after at most a buffer, and
  every output comes straight from a register.
- ``rst_n`` and ``presetn`` are asynchronous and may be asserted alone. The
  interface document gives what each does.
- Scan: 18 chains, ``scan_in[17:0]`` to ``scan_out[17:0]``, shifted at 100
  MHz with ``scan_en`` and ``test_mode`` high. Chains 2p and 2p+1 run through
  antenna p, chain 16 through the top's ``clk`` registers and chain 17
  through its ``pclk`` registers. The chains are not stitched yet.

Partition in its contexts
-------------------------

The one partition database is placed eight times: ``u_ant0`` to ``u_ant3``
in the upper row in R0 and ``u_ant4`` to ``u_ant7`` in the lower row in MX,
so that every copy faces the spine with its south edge. MX keeps x, so the
pin order along the spine is the same for all eight.

.. list-table::
   :header-rows: 1

   * - Pin group
     - Position along the south edge (share of the width)
   * - samples ``rx_*``
     - 16%
   * - scan
     - 25%
   * - configuration ``cfg_*``
     - 37%
   * - ``clk``, ``rst_n``
     - 50%
   * - commands and status (``cmd_*``, ``stop_*``, ``frame_*``, ``trig*``, ``stopped``)
     - 61%
   * - readout ``rd_*``
     - 80%

- Every partition input is registered inside the partition and every output
  (``scan_out`` aside) comes from a partition register.
- Budget version 1 gives the partition 20% of the period (178 ps) on each
  port path, counted from the partition's register clock arrival. The top's
  tree must clock its registers next to each partition at that arrival, not
  at the clock pin. Version 2, from the first flat timing with extracted
  parasitics, gives the partition 278 ps; both stand in
  ``constraints/smon_antenna_func.sdc`` and version 1 is in use.
- The partition's supply pins are its M6 straps (VDD and VSS). M6 and M8 both
  run horizontally, so the top reaches them with M6 to M9 via stacks from M9
  rather than from M8.
- Partition signals route up to M6, so the top may route M7 over it.
- The partition's static IR drop share is 1% of the supply and the top's 2%.

Views
-----

The partition's routed database gives its hand-off views in
``build/smon_antenna/``: ``final.gds``, ``final.def``, ``final.v``, and in
``views/`` the abstract LEF and the Liberty views of the slow, typical and
fast corner, each written in a session of its own from the functional SDC
without the driving-cell lines, so that the fast view keeps the fast clock
to output. The top reads the final abstract and views. The register-file
macros have no GDS in the kit and stand as empty cells in the GDS.
