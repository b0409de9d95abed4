Run reset_arcs: the mended RTL with reset assertion paths timed
===============================================================

What was run
------------

The RTL with the two mended faults (commit 45ead10) and the constraints that
enable the timer's clear and preset arcs (commit facf0b0), through
``make build/flow/final.gds`` in ``build/flow`` at the pinned thread counts
(placement at 4, routing and the later stages at 8). The run was started
three times: from synthesis to global route with the constraints alone, from
global placement with the anchors and the core reset move (stopped in the
routed repair stage at ss, ``14_eco_slow``), and from the clock tree with the
axil_phase register on the earlier tap (commit 4e31068). The third run
reached the closing stages (``21_close_wires``) when the session ended; no
GDS, no ECO round and no sign-off run exist for the current RTL.

Figures
-------

Each is from ``flow/reset_paths.tcl`` or the stage's own log, at ss_100C_1v60
in func mode, and names the database it was read from.

.. list-table::
   :header-rows: 1

   * - database
     - clocks, parasitics
     - core reset, worst setup
     - AXI4-Lite reset, worst setup
   * - ``9_place`` of the first run, at 12.0 ns
     - ideal, placement estimates
     - -0.25 ns (``crc_state``), 293 endpoints under 0 with the arcs, none without
     - -1.47 ns at ``axil_phase``; AXI4-Lite outputs to -1.92 ns before their exception
   * - ``11_hold`` of the first run, 12.5 ns
     - propagated, placement estimates
     - -0.367 ns at ``b_ready`` (3.3 ns of buffers from the west pins to ``freeze``)
     - -0.515 ns at ``axil_phase``; second stage clocked 0.36 ns after the mean
   * - ``9_place`` of the second run, 12.5 ns
     - ideal, placement estimates
     - +0.468 ns at ``b_ready``, second stage at the median (1515.8, 230.4) um
     - -0.148 ns at ``axil_phase``, anchored beside the pin
   * - ``20_close_final`` of the third run, 12.5 ns
     - propagated, the stage's extraction
     - -0.444 ns at ``a_ready``; clock enables +0.224 ns; hold +2.616 ns
     - -0.327 ns at ``axil_phase``; clock enable of the divider's gate +5.186 ns; hold +2.162 ns

In the third run the clock tree stage moved both second stages and the
phase register to a buffer above their leaves (4.56 and 4.55 ns against a
mean of 4.83 ns with placement estimates), and global route ended at +0.12 ns
setup and +0.17 ns hold at 12.5 ns in the flow's own report.

What the figures show
---------------------

- On the routed and extracted database the core stage's clock arrives at
  5.44 ns against the 4.90 ns reference: the earlier tap's gain at placement
  estimates did not survive the routed wire to it.
- The path to ``a_ready`` still runs through six buffers from the second
  stage's bypass to ``freeze``'s clear (1.9 ns), then 1.3 ns from ``freeze``
  to the pin. The freeze register sits away from the median of the cleared
  registers, where the second stage now stands.
- ``axil_phase`` misses by 0.327 ns at 12.5 ns; at 12.0 ns the ECO revision
  would need 0.5 ns more.

Not run
-------

The GDS, ``make eco``, both sign-off runs, our own sign-off checks on the new
layout and the hand-off views. The misses above are from our own report, not
from sign-off's ``slack`` check.
