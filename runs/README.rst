Runs
====

Every run below is on the real RTL, with ``NUM_QUEUES`` as the ``rtl``
column of ``runs.csv`` gives it, built by the flow's make targets. Placed
runs are ``make place-report`` from a clean ``build/flow``, with the figures
taken at ss_100C_1v60 from the placed database and estimated wire
parasitics. The clocks are ideal until the tree is built, so hold slack
before it is only a sanity figure. Later stages give hold at ff_n40C_1v95. The SRAM arcs rest on the kit's typical Liberty with the
slow-corner derate of 1.9, so every slack on an SRAM path is an estimate.

``runs.csv`` has one line a run: the stage reached, setup WNS and TNS at
12.5 ns and 12.0 ns, hold WNS, global-placement overflow, DRC markers (none
before routing), standard-cell area without taps and the utilization of the
core, SRAMs included. A run that decided something has a record:

.. list-table::
   :header-rows: 1

   * - record
     - decision
   * - ``first_synthesis.rst``
     - ``NUM_QUEUES`` = 8 from cell counts at 6, 8 and 12 queues
   * - ``gpl_scan_enable.rst``
     - scan enable connected after global placement, not before
   * - ``place_drivers_ties.rst``
     - SRAM pin drivers held through placement, one tie cell a constant pin
   * - ``floorplan_check.rst``
     - the floorplan check run on the placed database and on two bad copies
   * - ``scan_chain_ends.rst``
     - each chain starts and ends on the flops nearest its scan pins
   * - ``clock_tree.rst``
     - one tree from ``clk`` with the SRAM pins on its leaves, the first global route
   * - ``scan_shift_sim.rst``
     - the scan shift simulation on the placed netlist and on two bad copies
   * - ``clock_balance.rst``
     - early clock gates buffered to the free-running mean, hold repaired one corner at a time
   * - ``route_first_pass.rst``
     - the first routed layout and the whole sign-off run, with its misses
   * - ``route_repair.rst``
     - repair on the routed database with extracted parasitics, then a second routing
   * - ``place_anchors.rst``
     - the ends of the data flow and each column's slices placed at their pins before global placement, on the frozen outline
   * - ``route_closure.rst``
     - the first full build on the frozen outline: repair at global route, one detailed routing, a routed-database ECO a corner, and its sign-off
   * - ``close_round.rst``
     - the closing round on the routed database of run ``route_closure``: clock, port-path and long-wire edits with repair at each corner, and its sign-off
   * - ``close_channel.rst``
     - the closing round's last stage again, with long-wire repeaters halfway along the routed wire in the channels between SRAM columns; the base revision's signed-off layout
   * - ``eco_round_1.rst``
     - the 83.3 MHz revision's ECO round on the signed-off base: the paths it aimed at, the cells it changed, and its sign-off
   * - ``release_1_0.rst``
     - release 1.0: both revisions built by ``make signoff`` in one clean checkout and judged by ``signoff run --release``, with the released files' sums
   * - ``equivalence.rst``
     - what ``equiv`` and ``rtl`` compare in each revision, and the 98 compare points left to random cycles (``equivalence_points.csv``, written by ``scripts/equiv_points.py``)
   * - ``handoff_checks.rst``
     - the scan chain view of both revisions against the stitching report, and the floorplan view check of the base against the ECO revision, each with its bad copies
   * - ``lp_baseline.rst``
     - both released sign-off power tables by group, and the own power estimate at the released flow's stages: the baseline of ``weald_iov_lp``
   * - ``lp_place_tree.rst``
     - the derivative's setup margins, placement repair and clock tree, judged by the power estimate at the tree and at global route
   * - ``lp_route_close.rst``
     - the derivative's routing, the tie cells' padding restored after it, and its closing rounds with the ECO round's script, which was shown to rebuild the released ECO round byte for byte
   * - ``eco.csv``
     - one row an ECO round (``make eco-table``, ``scripts/eco_table.py``): setup and hold at 12.0 ns by corner and mode, slew and load misses, cells touched, equivalence, DRC and LVS

The layout pictures are written by ``flow/layout_image.tcl``:
``placed.png`` by ``make layout-image`` from the placed database and
``routed.png`` by ``make layout-image-routed`` from the final one (cells
and SRAMs, wiring left out). ``place_anchors.png`` is the global placement
of the kept trial in ``place_anchors.rst``, drawn by the same script.

``signoff.csv`` is written by ``signoff run signoff/weald_iov.toml --record``
and by ``signoff run signoff/weald_iov_eco.toml --record``, and holds the
main figures of the last whole run of each revision (rows named
``weald_iov`` and ``weald_iov_eco``), which the sign-off command's
``record`` check compares each later run against.
