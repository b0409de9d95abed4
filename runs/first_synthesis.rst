First synthesis: choosing NUM_QUEUES
====================================

The statement of work plans about 36,000 cells and lets the architects set the device-queue count between 6 and 12 after a trial synthesis.
We synthesized the complete RTL three times with the flow's own script (``flow/synth.tcl``, flat, ABC against ss_100C_1v60 at 12.0 ns), changing only ``NUM_QUEUES`` through a parameter override on ``read_slang``.
The counts come from Yosys ``stat`` in each run's ``synth_stat.txt``, and logic cells leave out buffers and tie cells, as the sign-off size check does.

.. list-table::
   :header-rows: 1

   * - NUM_QUEUES
     - cells
     - buffers and ties
     - logic cells
     - flops
     - ring depth
   * - 6
     - 32,509
     - 1,687
     - 30,822
     - 6,815
     - 85
   * - 8
     - 40,602
     - 1,750
     - 38,852
     - 7,888
     - 64
   * - 12
     - 48,147
     - 2,131
     - 46,016
     - 10,164
     - 42

Eight queues come nearest to 36,000 logic cells (7.9% over), so ``NUM_QUEUES`` stays at the planned 8, with a ring depth of 64 that wraps as a power of two.
The specification's planned size is not short, so it is not corrected.
The count at 8 queues is 0.54 of the locked ceiling of 72,000 cells, and the sign-off size check allows 1.5 times that ceiling in the synthesized netlist.
The counts are before scan insertion, which swaps flops for scan flops without adding cells, and before the repair buffers of placement.
