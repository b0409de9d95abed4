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
   * - ``lp_clock_gates.rst``
     - the derivative's second attempt: synthesis clock gates on 1,742 rarely loaded registers, tree-stage trials against the long clock nets, routing and a closing round, judged by sign-off's power check
   * - ``lp_closing.rst``
     - the derivative's third attempt: four closing rounds with the released closing edits at a 20% slew margin, the last with the early port registers found through the hold cells; its whole sign-off open on the power goal alone
   * - ``release_1_1.rst``
     - release 1.1: the derivative built by ``make signoff-lp`` from an empty ``build/`` and judged by ``signoff run --release``, with the released files' sums
   * - ``lp_data_flow.rst``
     - the derivative's fourth attempt, placement: what holds the logic west (the west ports), the compare slices in the read channel, and the trials judged by the wire that switches with the data
   * - ``lp_tree_design.rst``
     - the fourth attempt's clock tree, designed from the floorplan: trials, the build's tree figures and what misses its aims
   * - ``lp_fourth_attempt.rst``
     - the fourth attempt from global route to its whole sign-off: the own estimate against sign-off's power on the first routed database, one closing round without edits, and the verdict
   * - ``lp_closing_edits.rst``
     - the fourth attempt's closing rounds 2 and 3, which start with edits judged on the routed wires (repeaters along them, clock leaves, SRAM pin drivers), a first attempt that made wires slower, and the whole sign-off of round 3
   * - ``reset_arcs.rst``
     - the mended RTL with reset assertion paths timed: three starts of the base's flow, the reset sources' placement and clock taps, and the paths still missing at the closing stage; not signed off
   * - ``reset_closure.rst``
     - the freeze register beside the core reset's second stage, a bypass of its own for ``axil_phase``'s clear and the reset taps through repeaters; the assertion paths met at 12.5 ns after the first closing stage, and the fast-corner closing stage stopped on congestion; not signed off
   * - ``closing_order.rst``
     - the closing round on the current RTL in six runs (``leg_balance``, ``late_ports``, ``closing_order``, ``closing_copies``, ``reset_taps``, ``closing_diodes``): the SDC read after the parasitics, the tree's legs, late port registers on copies of earlier leaves, SRAM output nets, the reset synchronizers' taps, the leaf split, each judged by a whole sign-off run, and the ECO round on each base by sign-off's timing checks
   * - ``reset_chains.rst``
     - the current RTL from an empty build: the reset-tap part with its first repeater at the tapped net's driver (run ``reset_chains``, port skew and clock-pin slew over in the base, reset assertion paths still short at 12.0 ns), and the base without it (run ``rebuilt_base``) with its sign-off and the ECO round on it
   * - ``eco_two_rounds.rst``
     - the ECO revision on the current RTL: clock nets kept through the route step's antenna repair, a trial on the routed database that showed why one round misses, two rounds on the base of run ``rebuilt_base`` and the whole sign-off, open on the AXI4-Lite reset's assertion path at ``axil_phase``
   * - ``eco.csv``
     - one row an ECO round (``make eco-table``, ``scripts/eco_table.py``): setup and hold at 12.0 ns by corner and mode, slew and load misses, cells touched, equivalence, DRC and LVS

``history.rst`` follows each revision from its first sign-off run to its
verdict and through the two releases, in short, with the commit of each run.

The layout pictures are written by ``flow/layout_image.tcl``:
``placed.png`` by ``make layout-image`` from the placed database and
``routed.png`` by ``make layout-image-routed`` from the final one (cells
and SRAMs, wiring left out). ``place_anchors.png`` is the global placement
of the kept trial in ``place_anchors.rst``, drawn by the same script.
``lp_routed.png`` is the final database of the derivative's fourth attempt
after its third closing round, drawn by the same script, and
``lp_tree_leaves.png`` its clock tree leaves, drawn by
``flow/lp/tree_dump.tcl`` and ``scripts/tree_image.py`` and made a PNG by
``convert`` (``lp_closing_edits.rst``). ``lp_tree_report.txt`` is an excerpt of the
report that ``flow/lp/tree_report.tcl`` wrote on the same database.
Release 1.1's pictures and tree report are in its commit, 6cbe473.
``lp_repeaters_release_1_1.txt`` and ``lp_repeaters.txt`` are the repeater
tables by net class of ``make repeater-table`` on release 1.1 and on the
fourth attempt.

``release_1_0_views.sha256`` and ``release_1_1_views.sha256`` hold the sums
of the hand-off views that each release wrote.

``signoff.csv`` is written by ``signoff run signoff/weald_iov.toml --record``,
by ``signoff run signoff/weald_iov_eco.toml --record`` and by
``make signoff-lp SIGNOFF_FLAGS=--record``, and holds the main figures of the
last recorded whole run of each revision (rows named ``weald_iov``,
``weald_iov_eco`` and ``weald_iov_lp``), which the sign-off command's
``record`` check compares each later run against.
