Idle power
==========

``make idle-power`` on the routed partition (``build/smon_antenna/final.v``
and its extracted parasitics), simulated as ``dut.u_ant0`` inside the top's
RTL in the bench's workload run, with power from the timer at the typical
corner. Macros are left out of the figure.

::

    window     from ns     to ns  valid %  clock MHz  unknown %  cells mW  macros mW     pins
    busy       37000.0   45000.0     87.4     1126.1        4.8    27.535     49.998   161772
    idle       54482.8   57482.8      0.0     1126.0        0.0     1.159      1.418   161772

    idle over busy standard-cell power: 4.2% (limit 15%)

The busy window is the workload's capture: every antenna at full rate, the
spectrograms written and the traces read. The idle window is the bench's own
(valid low, clocks running). With valid low the unit clock gates stay shut
and only the input stage, the control unit and the gate enables' registers
toggle.

Notes:

- Only ``u_ant0`` is measured, from a simulation without cell delays, so
  glitch power is left out.
- 4.8% of net time in the busy window is unknown, mostly memory words that
  the run never wrote. That lowers the busy power a little, so the ratio
  errs on the safe side.
- The macros' power comes from their typical-only views and is an estimate.
- The check was seen to fail on a bad input: with a busy stretch passed as
  the idle window (``IDLE_POWER_IDLE_NS=37000:40000``) it reported valid high
  87.4% of the window, 4.8% unknown, a ratio of 100.2%, and exited 1.
