Run reset_closure: the reset sources placed and clocked for the assertion paths
===============================================================================

What was run
------------

The current RTL and constraints, as in run ``reset_arcs``, with the flow of
commit fe9b270, through ``make build/flow/final.gds`` at the pinned thread
counts. The run started at global placement, since the anchors changed, and
ran through detailed routing, the three routed repair stages and the first
closing stage (``17_close_slow``). The closing stage at the fast corner
(``18_close_fast``) stopped in its incremental global route:

::

   route eco: 435 cells new, resized or moved; wires of 1171 nets removed
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

There is no GDS, no ECO round and no sign-off run.

What changed from run reset_arcs
--------------------------------

We made three changes, each aimed at a cause that run ``reset_arcs`` showed.

- The freeze register moves beside the core reset's second stage in the
  placement stage, and its output buffers are rebuilt from there. Under its
  own pin at the east end of the south edge it had five buffers on the reset
  net ahead of its clear and three after it, on the way to ``a_ready``.
- The clock tree stage reaches each second stage's earlier tap through
  clkbuf_8 repeaters at most 450 um apart. It tries each tap with the fewest
  repeaters and with one and two more, and keeps the one that gives the
  stage's output the earliest arrival. Hung straight on a buffer 810 um off,
  the AXI4-Lite stage had 1.0 ns of clock slew after routing.
- Global placement gives ``axil_phase``'s clear a bypass of its own, two
  levels of NAND gates on the same inputs as the mux2. The first tree of
  this run showed why: hold repair for the removal checks at the axil_clk
  registers put a 1.3 ns delay cell on the shared reset net, ahead of
  ``axil_phase``'s clear as well (-1.171 ns at 12.5 ns). A mux2 copy took
  0.52 ns of the path, and the NAND levels about half as much.

Figures
-------

Each line is from ``flow/reset_paths.tcl`` at ss_100C_1v60 in func mode; the
12.0 ns lines add the ECO revision's functional SDC.

.. list-table::
   :header-rows: 1

   * - database
     - parasitics
     - core reset, worst setup at 12.5 / 12.0 ns
     - ``axil_phase``, setup at 12.5 / 12.0 ns
   * - ``20_close_final`` of run ``reset_arcs``
     - the stage's extraction
     - -0.444 ns at ``a_ready`` / not read
     - -0.327 ns / not read
   * - ``10_cts``, shared bypass with a mux2 copy
     - placement estimates
     - +0.520 / +0.020 ns
     - +0.067 / -0.433 ns
   * - ``10_cts``, NAND bypass and repeaters
     - placement estimates
     - +0.592 / +0.092 ns
     - +0.708 / +0.208 ns
   * - ``13_route``
     - extracted at the start of ``14_eco_slow``
     - +0.029 / -0.471 ns (``crc_state[24]``, through ``skid_read_ptr``'s clear)
     - +0.552 / +0.052 ns
   * - ``17_close_slow``
     - extracted at the start of ``18_close_fast``
     - +0.604 / +0.104 ns (a clock gate's enable)
     - +0.404 / -0.096 ns

On ``17_close_slow`` the hold slack of these paths is +2.342 ns for the core
and +1.496 ns for ``axil_phase``, and the clock gate enables have +0.604 ns
and +5.475 ns of setup slack at 12.5 ns. The flow's own figures: global route
ended with no overflow, at +0.05 ns setup and +0.21 ns hold at 12.5 ns; the
first closing stage began at -0.68 ns setup at ss (5 endpoints) and repaired
them.

Why the fast-corner stage stopped
---------------------------------

The slow-corner closing stage put the near side of two clock nets behind a
clkbuf_8 for their slew (``clknet_leaf_85_clk_regs`` with ten loads and
``clknet_3_3_0_axil_clk`` with eleven). At the fast corner, 389 endpoints
then missed hold, down to -0.272 ns (``u_compare.capture_a[4]``, SCD). In a
separate session on ``17_close_slow`` with the same repair, about 225 hold
buffers went in, most of them in the south band below 600 um between x = 400
and 1,400 um, where the link registers and their slices sit; two drive nets
into the ``axil_phase`` register. The incremental global route of those nets
then overflowed. A second try that ended the global route with
``-allow_congestion`` stopped in detailed routing (``DRT-0352``, input route
guides are congested), and was taken out of the flow.

Not run
-------

The rest of the closing round, the GDS, ``make eco``, both sign-off runs, our
own sign-off checks and the hand-off views. The figures above are our own
report, not sign-off's ``slack`` check. A try of the fast-corner stage in a
scratch session, with smaller global-route adjustments (met1 0.15, met2
0.05, met3 and met4 0 in place of 0.35, 0.2, 0.1 and 0.05), stopped with the
same GRT-0116. A third scratch session ended the incremental route with
``-allow_congestion -verbose``: it rerouted 531 nets and left an overflow of
only three (two on met1, one on met3), and 200 congestion iterations left
the same three. No session wrote a congestion report, since the incremental
route writes none, so the three places have not been read.

A fourth scratch session gave ``-allow_congestion`` to both the start and
the end of the incremental route. Detailed routing then ran and reached 0
violations, but the routed nets broke the antenna rule on 100 nets, and the
detailed route after ``repair_antennas`` stopped again with ``DRT-0352``.
The diode repair's own rerouting marks the guides as congested once more.
The next step is either to find the three places and move the hold buffers
there, or to keep the slow stage's clock splits from causing the hold
misses at all. Allowing congestion would also have to cover the antenna
repair, and the 100 antenna nets show that the rerouted wires took long
detours.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            590290           936            0.16%             1 /  0 /  2
   met3            581722           257            0.04%             1 /  0 /  1
   Total          2207881          3279            0.15%             2 /  0 /  3
