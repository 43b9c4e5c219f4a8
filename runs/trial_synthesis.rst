Trial synthesis
===============

First synthesis of both levels at full size, at SS with the LVT flop library,
LVT, RVT and SLVT logic, every register kept and flops of one polarity
(``make synth``, netlists of commit "Partition RTL: FFT, power and log, ...",
with the misplaced-frame changes).

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - input stage
     - 373
     - 800
   * - window and fold (with 4 macro wrappers)
     - 7,521
     - 6,000
   * - FFT (with 3 macro wrappers)
     - 20,333
     - 11,500
   * - power and log
     - 1,916
     - 3,000
   * - statistics (with 2 macro wrappers)
     - 1,607
     - 2,500
   * - spectrogram writer and readout (with 2 macro wrappers)
     - 3,247
     - 2,000
   * - control
     - 383
     - 1,200
   * - partition glue
     - 89
     -
   * - **partition** ``smon_antenna``
     - **35,469** (6,888 registers, 11 macros)
     - 27,000
   * - **top** ``chios_smon`` (own logic)
     - **7,482** (3,283 registers)
     - 11,000
   * - **whole design** (8 partitions and the top)
     - **291,234**
     - about 227,000

The partition is 31% over its plan and the FFT accounts for all of it:

- About 9,000 of the partition's cells are inverters behind the QN output of
  DFFHQN, because registers keep their polarity so that scan insertion and the
  equivalence check find each register as written.
- The three rotators take 12,000 cells (W16 rotators 3,039 and 3,575, W256
  multiplier and table 5,470), against about 4,000 in the plan.

Tap count
---------

TAPS stays 4. A tap is about 1,200 cells of the window, so three taps
would bring the partition to about 34,300 cells, still 27% over the plan,
and would leave one of the three window history macros unused, against the
eleven-macro plan. The lever on size is the FFT (constant-coefficient
rotators, inverter sharing), not the tap count. Both levels stay well under
their ceilings (54,000 and 22,000 cells).

Timing estimate and Vt
----------------------

Synthesis estimates the partition's clock missed by 5 ps on the 178 ps output
port paths (``u_statistics`` ``trig_seq`` to its port), and the top's met with
0 ps to spare. SLVT is 5.0% of the partition's cells and 0.5% of the top's,
from a leakage price of 0.15 on SLVT (13.9% at the default 0.04, 0.7% at 0.4).

Equivalence
-----------

Both netlists prove equal to the RTL (partition 75 s, 11 macros compared at
their pins; top 5 s with the partitions as boxes).
