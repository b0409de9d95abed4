Global placement with the shift enable connected
================================================

The first timing-driven global placement of the real RTL ran with every
scan flop's SCE pin already on ``scan_en``, a net of 10,158 loads and no
buffers. After 34 minutes the placer had not finished its first Nesterov
report line, and a stack sample showed it inside the resizer's rebuffering:

.. code-block:: text

   #11 rsz::Rebuffer::importBufferTree(sta::Pin const*, sta::Scene const*)
   #22 rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   #23 rsz::Resizer::findResizeSlacks(bool)
   #24 gpl::TimingBase::executeTimingDriven(bool)

Timing-driven placement repairs the design virtually at each overflow step,
and the unbuffered enable net was rebuilt every time. That net also pulls
every flop toward the scan pins on the west edge, which no functional path
wants.

We killed the run and moved the SCE connection from the swap stage to the
stitch stage, after global placement, where SCD is connected as well. The
flops are still swapped before placement, so their area is placed. The
enable gets its buffer tree from ``repair_design`` in the placement stage.

.. list-table::
   :header-rows: 1

   * - run
     - SCE at global placement
     - global placement
     - WNS at 12.5 ns after it
   * - before
     - on ``scan_en``
     - stopped after 34 min, unfinished
     - none
   * - after
     - open
     - about 16 min, 450 iterations, overflow 0.099
     - -1.09 ns (TNS -782 ns), before repair and legalization

A global placement without timing (``PLACE_TIMING_DRIVEN=0``) took under two
minutes but left the high-fanout nets unbuffered, and its ``repair_design``
had not finished after 20 minutes, so that run was stopped too. The flow
keeps timing-driven placement.
