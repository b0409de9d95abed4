Derivative's fourth attempt: closing edits on the routed wires
==============================================================

Run ``lp_closing_edits`` closes the fourth attempt's routed database (run
``lp_fourth_attempt``) in later rounds that start with edits of the
derivative's own, judged on the previous round's extracted wires
(``flow/lp/routed_edits.tcl``, the plan's section "Low-power derivative").
Every step ran from ``make lp-close`` in ``build/lp`` at 12 threads, and
two rounds with edits (rounds 2 and 3) follow the first, which is the one
of run ``lp_fourth_attempt``, unchanged.

What the first round left
-------------------------

Sign-off of the first round failed on 196 slew pins over 0.75 ns at ss and
22 clock pins over 150 ps at tt, and our own floorplan check found three
SRAM pin drivers over 30 um from their pins. The round's own report shows
why its repair did not see them: its setup step counted 1,022 slew pins on
the extracted wires before repair and 22 after, on its placement estimates
of the new repeaters' wires. Read on the sign-off's parasitics of that
database:

- The slow data nets are repeaters' nets between the south band and the
  read channel or the north strip. No signal crosses an SRAM on met1 to
  met4, so each runs through an 80 um gap between columns on met1 to met3.
  The worst, ``net28119`` under the ``buf_16`` ``wire28130``, is 2.07 mm of
  routed wire (1,149 um of met2, 524 um of met1, 480 um of met3, no met4)
  for 1.14 mm between its pins, with 29 antenna diodes, and read 1.175 ns.
- On our own extraction at ss, 23 nets had an input pin over 0.74 ns, 256
  pins with their diodes.
  One is a clock net, the root net of synthesis gate 12's tree
  (``clknet_0__27266_``, 0.777 ns), which runs 2.2 mm along the south edge
  to four leaves with 14 diodes.
- At tt 16 clock nets had a sink over 140 ps (30 sinks over 150 ps on our
  own extraction): 13 leaves of ``clkbuf_8`` or ``clkbuf_4`` with 4 to 10
  sinks, and two gate taps of ``clkbuf_16`` that drive 8 and 11 clock
  gates, whose own output read 154 ps with an input slew of 109 ps.
- Twelve SRAM pin drivers were more than 25 um from their pins (three over
  30 um, at most 35.9 um), all of them ``din0`` buffers of bank A's SRAM 1
  but one.

The edits
---------

``flow/lp/clock_leaves.tcl`` reads the first round's database on its own
extraction at tt and lists the clock nets over the bar with an action. The
second round's first session (``flow/lp/routed_edits.tcl``) makes them with
the rest, and the ECO round's route step routes the edited nets before the
round's own extraction, setup, hold and route steps.

A first attempt put a repeater on every net over 0.70 ns (28 repeaters on
27 nets), at the nearest point off the macros. Its route (24 minutes) left
11 nets over 0.70 ns and five over 0.75 ns (39 pins). Two of those were the
attempt's own repeater nets, whose repeater stood inside a column gap or at
its mouth: the incremental global route sent one round the third gap
(3.9 mm of met1 and met2 for 0.46 mm between its pins, 3.30 ns) and the
other round the die's west edge (2.7 mm, 1.53 ns). Two nets that the
attempt did not edit came back at 1.21 and 1.35 ns; why was not traced.
The round's setup step then read -0.328 ns at ss before its repair and
+0.154 ns after, with 39 slew pins before and after. The gaps carry every
wire between the south band and the read channel and have no room left,
so the attempt was stopped after its hold repair at ff, and its database
was not signed off. The second attempt edits only nets over
0.74 ns and keeps repeaters off the SRAM rows and the gaps between their
columns.

The second attempt's edits, from ``build/lp/close/round_2/reports/0_prepare_edits.txt``:

.. list-table::
   :header-rows: 1

   * - class
     - edits
   * - long data wires
     - 21 ``buf_12`` repeaters on 20 nets (two on ``net28119``, at 522 and 1,126 um along its wire, in the south band and the read channel); 224 antenna diodes removed from the edited nets
   * - short slow net
     - ``_27770_`` ``nand4_2`` to ``nand4_4`` (165 um of wire, 0.748 ns)
   * - left
     - ``net22689`` (0.747 ns on the first round's wires): its pins and its whole wire lie in SRAM row B's band, west of column 1 and in the first gap, so the edits find no point for a repeater
   * - clock leaves at tt
     - 14 drivers one size up (12 ``clkbuf_8`` to ``clkbuf_16``, 2 ``clkbuf_4`` to ``clkbuf_8``); the two gate taps each got a second ``clkbuf_16`` beside them, which took 4 of 8 and 6 of 11 clock gates
   * - clock root of gate 12 at ss
     - a second ``clkbuf_16`` beside ``clkbuf_0__27266_`` takes the two eastern leaves; 14 diodes removed
   * - SRAM pin drivers
     - 12 moved beside their pins; after legalization each is 15.7 to 28.1 um from its pin

The router names each new antenna diode ANTENNA_<n+1> after the n diodes
in the block, so a removed diode left a name that the route step's antenna
repair took again, and the repair crashed (a segmentation fault in
``RepairAntennas::setDiodeLoc``). The edit session now numbers the diodes
left from 1 to n.

After the edits' route (21 minutes, two antenna rounds), the round's own
extraction at ss read two nets over 0.75 ns (``net22689`` at 0.759 ns and
``net25354`` at 0.770 ns) and 11 more between 0.70 and 0.75 ns.

The rounds
----------

Each round's steps, from its reports (``build/lp/close/round_N/reports``):

.. list-table::
   :header-rows: 1

   * - step
     - round 2
     - round 3
   * - edits
     - as above
     - 1 repeater (``net23350``, 0.766 ns), 2 leaves up a size (181.7 and 141.8 ps at tt), the four drivers still over 25 um moved again (they went back to the same places), 7 diodes removed; ``net22689`` left again (0.764 ns)
   * - edits' route
     - 1,278 s, 2 antenna rounds
     - 852 s, 1 antenna round
   * - setup at ss, before and after the repair
     - +0.283 ns, +0.283 ns; 2 slew pins, then 1; 33 cells touched
     - +0.283 ns, +0.283 ns; 1 slew pin, then 1; 4 cells touched
   * - hold at ff, before and after
     - +0.030 ns, +0.050 ns (3 cells)
     - +0.050 ns, nothing to repair
   * - hold at tt
     - +0.056 ns, nothing to repair
     - +0.051 ns, nothing to repair
   * - route
     - 1,042 s, 3 antenna rounds
     - 671 s, 1 antenna round

Sign-off's own checks on each round's final database (``signoff run
signoff/weald_iov_lp.toml --only``, each with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - check
     - round 1
     - round 2 (``--only electrical,clocks,slack``)
     - round 3 (``--only electrical,clocks``)
   * - slew at ss
     - 196 pins over 0.75 ns, worst 1.175 ns
     - 4 pins, worst 0.7663 ns (the loads of ``net23350``)
     - 1 pin, 0.7635 ns (``u_queue_b.u_sram0.g_addr[7].u_drv_addr0/A``, on ``net22689``)
   * - slew at tt
     - 30 pins, worst 0.787 ns
     - none
     - none
   * - clock pins at tt
     - 22 of 7,888 over 150 ps, worst 158.26 ps
     - 8, worst 181.67 ps (``u_queue_b.g_queue[7].entry[124]``)
     - none
   * - setup, hold
     - +0.282 ns, +0.046 ns
     - +0.283 ns, +0.050 ns
     - in the whole run below

Round 2's route moved one leaf net (``clknet_3_2_0`` of queue 7's entry 2
in bank B) to 181.67 ps, and round 3 took its ``clkbuf_8`` up a size.
``net22689`` is the one miss left. Its ``buf_8`` (``place22691``) at the
first gap drives the address pin buffer of bank B's SRAM 0 at the west
edge, 1,065 um of wire within row B's band, and the edits leave a net with
no point off the band. The edit that they lack is the driver one size up
for such a net, which a change to ``flow/lp/routed_edits.tcl`` would make;
since every later round's stamp hashes that script, it would rerun rounds
2 and 3 as well, and that was not run.

Our own floorplan check on round 3's database: 47 of 47, with no SRAM pin
driver over 30 um (worst 28.1 um).

Sign-off
--------

``make signoff-lp THREADS=12 SIGNOFF_FLAGS=--record`` on round 3's
database (48 minutes) ended::

    SIGNOFF OPEN weald_iov_lp (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` is open on the one pin of ``net22689`` at ss, in func and
shift mode (0.7635 ns at ``u_queue_b.u_sram0.g_addr[7].u_drv_addr0/A``),
which stands in ``signoff/pending``; no pin is over at tt or ff. Every
other check passed, DRC with the density rules, LVS and antennas among
them, and ``goals`` passed 8 of 8. Our own checks passed: the floorplan
check 47 of 47, scan shift 8 of 8, the four-state reset simulation, the
floorplan view check and the scan chain view.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1 (run ``lp_fourth_attempt``)
     - round 3
   * - power
     - 144.24 mW
     - 144.42 mW (goal 145.0)
   * - clock tree
     - 9.78 mW
     - 9.82 mW (goal 13.0), 1,767 cells
   * - setup at ss, hold
     - +0.282 ns, +0.046 ns
     - +0.283 ns, +0.048 ns
   * - port skew at ss
     - 0.388 ns
     - 0.382 ns (clk), 0.234 ns (axil_clk)
   * - clock pins at tt
     - 22 over 150 ps, worst 158.26 ps
     - none over, worst 140.15 ps
   * - slew pins at ss
     - 196 over 0.75 ns, worst 1.175 ns
     - 1, 0.7635 ns
   * - insertion delay at ss
     - 3.72 to 5.19 ns
     - 3.72 to 5.09 ns
   * - repeaters
     - 9,038, 25.54 mW
     - 9,080, 25.67 mW (``runs/lp_repeaters.txt``)
   * - hold delay cells
     - 1,253
     - 1,256
   * - routed wire
     - 3.409 m
     - 3.408 m (release 1.1's derivative 3.50 m)

The closing edits cost 0.18 mW. The power goal passes on this database,
and the figure counts only once every other target is met too, so release
1.1's 147.98 mW stays the best counted figure for now.

The tree report of this database is ``runs/lp_tree_report.txt``, and its
pictures are ``runs/lp_routed.png`` and ``runs/lp_tree_leaves.png``.

What is left
------------

- ``net22689``: the edits need the driver one size up where a slow net has
  no point for a repeater. A change to ``flow/lp/routed_edits.tcl`` reruns
  rounds 2 and 3 (about 100 minutes) and the sign-off (48 minutes).
- Four SRAM pin drivers between 25 and 30 um from their pins are moved in
  every round and legalized back to the same places; the floorplan check
  allows 30 um, so they pass.
- The clock list is judged on our own extraction at tt, which counted 8,050
  clock sinks where sign-off counts 7,888, and 30 sinks over 150 ps where
  sign-off counted 22 on the first round's database.
