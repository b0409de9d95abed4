SRAM pin drivers and tie cells at placement
===========================================

The first complete placement (timing-driven global placement, stitch,
``repair_design``, legalization) left two kinds of slew violation on the
SRAM pins at ss_100C_1v60:

.. code-block:: text

   place: 16 SRAM pin drivers at their pins
   u_queue_b.u_sram0.u_sram/wmask0[1]      0.75    3.64   -2.89 (VIOLATED)
   u_queue_a.u_sram0.u_sram/web0           0.75    3.64   -2.89 (VIOLATED)
   u_queue_a.u_sram3.u_sram/addr0[8]       0.75    0.79   -0.04 (VIOLATED)

Only the 16 ``clkinv_4`` chip-select drivers were left of the 416 driver
cells in ``weald_sram_512x32``. The placer's virtual repair had removed the
``buf_4`` drivers as ordinary buffers, so the address and data nets reached
the pins from wherever their registers were. The ``web0`` and ``wmask0``
violations came from synthesis, which ties every constant in the block to one
``conb_1``, and that net ran to all eight SRAMs.

The first fix marked the ``u_drv_*`` cells dont_touch before global
placement. The placer's repair then stopped on the first net that needed a
buffer in front of a driver:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_queue_b.u_sram0.u_drv_csb0/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_ingress_b.write_valid

The fix that stands holds the net from each driver to its SRAM pin instead,
so the driver cannot be merged away while the net into it can still be
buffered. The floorplan stage also gives every constant input its own tie
cell with ``repair_tie_fanout`` once the SRAMs are placed (18 ``LO`` and 33
``HI`` ties). The run after the fix is the last line of ``runs.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - drivers at their pins
     - worst SRAM pin slew (ss)
     - WNS / TNS at 12.5 ns
     - WNS / TNS at 12.0 ns
   * - before (``NUM_QUEUES`` 12)
     - 16 of 416
     - 3.64 ns (``wmask0``, ``web0``)
     - -0.08 / -0.08 ns
     - -0.58 / -3.47 ns
   * - after (``NUM_QUEUES`` 8)
     - 416 of 416, worst 12.2 um from its pin
     - under the 0.75 ns limit
     - -0.197 / -0.261 ns
     - -0.697 / -4.351 ns
   * - after, ports buffered with ``buf_4``
     - 416 of 416
     - under the 0.75 ns limit
     - +0.100 / 0 ns
     - -0.400 / -2.275 ns

The RTL changed between the two runs (12 to 8 queues), so the slack figures
are not a like-for-like comparison. In the second run every violating
endpoint is a scan port path at the chain ends (for example
``axil_rdata[12]`` to ``scan_out[5]``, -0.197 ns at 12.5 ns), and all
functional paths meet both periods before clock tree synthesis.
