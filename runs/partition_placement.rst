Partition placement
===================

``smon_antenna`` from its first synthesis (35,469 cells, eleven macros)
through floorplan, scan swap, power grid and timing-driven global placement
at SS with 5% derates (10% on the macros), 27 ps setup uncertainty and ideal
clocks, at 4 threads (``make build/phys/smon_antenna/4_place.odb``, 15 s).

Floorplan
---------

The outline comes from the synthesis area: 4,977 um2 of cells and 5,774 um2
of macros at 53% give a core of 142.56 x 142.56 um (die 144.72 x 144.72 um,
aspect 1.00). The plan's 130 x 125 um assumed about 2,900 um2 of cells.

- West column: the coefficient macro and the three history macros face east
  into the window channel.
- North row: the FFT delays and the two statistics register files, facing
  each other in pairs across shared channels.
- East pair: the two spectrogram macros face each other across the writer
  and readout channel.
- All 174 signal pins on M5 along the south edge, in the order the top
  mirrors (samples, scan, configuration, clock and reset, commands and
  status, readout).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack (ideal clocks)
     - +16.2 ps
   * - Total negative slack
     - 0
   * - Utilization after repair
     - 56.3% (11,444 um2 over 20,323 um2)
   * - SLVT share
     - 5.2% (1,897 of 36,543 cells)
   * - Global route estimate
     - no overflow, 14.5% of tracks, tightest gcell 83%

The worst paths are in the FFT's W16 rotator of stage 6 (16.2 ps) and the
window's multipliers (19.5 ps)::

    u_fft -> u_fft                            16.2       362         0
    u_window -> u_window                      19.5       112         0
    u_readout -> u_readout                    16.2         5         0
    u_fft -> u_power_log                      37.9        18         0

An earlier placement, of the netlist before the last changes to the input
stage, statistics unit and writer, missed by 3.7 ps on 2 endpoints (FFT stage
8 to the output requantization). The paths were not changed on purpose, so the
difference reads as placement noise of about 20 ps at this stage.

Checks seen to fail
-------------------

The placement stage stops with exit 1 on each fault that CI must catch. Each
was run once on a bad copy:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - func SDC without the output delay of ``cfg_done``
     - ``constraints: unconstrained endpoints (1): cfg_done``
   * - an SDC line naming a port ``rd_pause`` that does not exist
     - ``names ... that match nothing (1): [WARNING STA-0366] port 'rd_pause' not found.``
   * - the trace macro moved onto the mask macro
     - ``macros: u_statistics.u_trace.u_macro overlaps u_statistics.u_mask.u_macro``
   * - a flop's VDD pin cut from its net
     - ``supply: pins on no net or the wrong one (1): cfg_addr_q[0]$_DFF_P_/VDD``

The floorplan check (``scripts/check_floorplan.py``) printed ``FAIL macro
orientation: ... R270`` and ``FAIL keep-outs: 932 cells`` and exited 1 on a
copy of the placed DEF with one FFT delay macro turned from FN to E.

Not done here
-------------

Scan chains are not stitched (the floorplan check reports them as skipped),
there is no clock tree, so hold is not judged, and the netlist has not been
routed.
