Runs leg_balance to closing_diodes: the closing round on the current RTL
=========================================================================

Six runs build the base, ``weald_iov`` at 12.5 ns, from the current RTL
and constraints, on run ``reset_closure``'s placement, tree and routing
(stages up to ``16_eco_typical`` were not run again). Each changes only the
closing stages ``17_close_slow`` to ``21_close_wires``, whose edits are in
``flow/close_edits.tcl`` and whose sessions are ``flow/route_eco.tcl``. They
ran at the pinned eight threads.

Why the fast-corner stage had stopped in run reset_closure
----------------------------------------------------------

``flow/route_eco.tcl`` read the SDC before the extracted parasitics. The
port budgets count from the register nearest the mean clock arrival, which
the SDC picks as it is read, so the register came from the estimated wires:
at ff it was 0.22 ns early against the extracted mean. The scan_in hold
checks then read -0.27 ns where -0.15 ns was the figure with the right
reference register. The SDC now comes after the SPEF in every routed
session (commit 9310f21).

The slow stage's tree part had put three clkbuf_2 ahead of each other buffer
on a split leg. That balanced at ss alone; at ff the registers' leg came out
about 0.29 ns late, which made the 389 hold misses and the 225 hold buffers
that overflowed the incremental global route. Each other leg now gets a
clkbuf_16 halfway along it, like the split leg.

Run leg_balance
---------------

The flow of commit 1a09cac: the SDC after the SPEF, the legs balanced with
clkbuf_16, the scan_in hold cells stepped up a ladder of delay cells within
the setup slack that the slow stage left (commits c1652eb and 1a09cac). The
run went through all five closing stages, fill and the GDS, so the
fast-corner stage no longer stopped. The logs of ``17_close_slow`` and
``18_close_fast`` were overwritten by two aborted attempts of the next run
and are not kept.

Its database was judged by a whole ``signoff run`` of the base's
configuration from a scratch checkout of that commit, without
``--record``. It is not the project's sign-off of the revision, and its
figures are not in ``runs/signoff.csv``. The verdict was
``SIGNOFF FAIL weald_iov: 25 passed``; DRC, LVS, antennas, IR drop,
equivalence, the bench, gate-level simulation, mutants, routing and the
exceptions passed. What failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause found
   * - ``electrical``, slew at ss
     - 13 pins over, worst 0.8495 ns against 0.75 ns
     - the root net ``clk_root30719``: the clock_even and clock_leg inputs and
       11 antenna diodes; the registers' leg still ran 850 um to its halfway
       buffer
   * - ``electrical``, load at ss and tt
     - ``u_queue_a.u_sram0.u_sram/dout1[0]`` 32.13 fF at ss, 31.35 fF at tt,
       against 27.56 fF
     - the net from that pin to ``u_compare.capture_a[0]`` takes a routing
       detour of about 30 fF
   * - ``slack``, output setup at ss
     - -0.150 ns, ``u_compare.capture_b[1]`` to ``scan_out[7]`` (2 of 197
       endpoints)
     - the read channel's chain ends are clocked 0.57 ns (``capture_a``) and
       0.64 ns (``capture_b``) after clk's mean
   * - ``slack``, hold in shift mode
     - -0.032 ns at tt and -0.053 ns at ff, ``axil_rready`` to
       ``u_regs.state[0]``
     - func mode met (+0.033 ns at ff); the shift SDC counts the input from
       clk's reference register and its case analysis opens a path 0.16 ns
       shorter
   * - ``clocks``, port skew at ss
     - 0.639 ns against 0.5 ns at ``u_compare.capture_b[0]``; 156 of 1,510
       port registers over
     - 144 early on 13 leaves of the registers' tree (185 to 206) and 12 late
       on leaves 53 and 55
   * - ``clocks``, clock-pin slew at tt
     - 153.69 ps against 150 ps at ``u_queue_b.g_queue[1].entry[201]``
     - a leaf net of 0.14 pF behind a clkbuf_16 that also drives a clkinv_4
       dummy load
   * - ``record``
     - seven figures off their recorded values
     - the recorded figures are release 1.0's (for example 40,594 synthesized
       cells, now 39,097); a ``--record`` run writes the new ones

Power read 158.56 mW at tt on the workload. The DRC check ran the 236
KLayout rules with the density rules and passed.

Changes after run leg_balance
-----------------------------

- Port registers clocked more than 0.35 ns after the mean move, in the slow
  stage, to the nearest leaf of their own tree within 400 um whose output is
  at most 0.3 ns late, and the leaf nets that they leave and join lose their
  wires (commit d832c8b). In a trial on ``16_eco_typical`` twelve registers
  moved to leaf 52 and ``scan_out[6]`` and ``[7]`` went to +0.23 and
  +0.20 ns on placement estimates.
- ``flow/clock_lib.tcl`` took dlygate and dlymetal cells for latches, so the
  search for port registers stopped at a hold cell on each scan_in path and
  never reached the chain's first flop. Our own count is now 1,585 port
  registers; sign-off counts 1,510.
- Each leg of a split root net gets one clkbuf_16 for every 600 um of the
  longest leg, less one, evenly spaced, the same count on every leg.
- The fast and typical stages write their database, time the AXI4-Lite
  inputs' hold in shift mode in a session of their own, and put a dlygate
  after the input buffer of each input under 0.03 ns.
- The slow stage shrinks the dummy loads of a slow clock net whose
  clkbuf_16 driver has no far load to clkinv_1.

Run late_ports
--------------

The flow of commit d832c8b, in which the scan_in path edit ran
before the late-register edit. The late-register edit moves
``u_compare.capture_a``, the chains' first flops, about 0.3 ns earlier at ss,
so the setup slack that the slow stage wrote for the fast stage's scan_in
steps was that much too high; a check on its ``17_close_slow`` read
-0.04 ns. The run was stopped there, and the parts were put in the order
clock, tree, early skew, late, paths, repair (commits 41b66d5 and 1275380).

Run closing_order
-----------------

The flow of commit 4368185, which has every change above, with the fix of
commit 3fab232 to the shift-hold step. Its first attempt stopped in the
fast-corner stage: the shift-hold step had stored a slack under the name
that ``flow/route_eco.tcl`` uses for its record of the cells as routed, so
every cell counted as moved, the incremental route lost the wires of 54,711
nets and stopped on congestion (GRT-0232). With the step's own names the
stage removed the wires of 466 nets. The slow stage (``17_close_slow``)
began at -0.70 ns of setup at ss and moved 51 late port registers to
earlier leaves; the fast stage stepped five scan_in hold cells up the ladder
and put a dlygate4sd1_1 on five AXI4-Lite inputs (``axil_arvalid``,
``axil_bready``, ``axil_rready``, ``axil_awaddr[13]`` and ``[10]``, from
-0.079 to -0.002 ns in shift mode at ff, each +0.125 to +0.139 ns), and 109
hold buffers. The last slow stage began at -0.07 ns and the wire stage at
+0.12 ns. All five stages, fill and the GDS took 35 minutes at eight
threads.

Its whole sign-off, ``make signoff-base SIGNOFF_FLAGS=--record`` at commit
3fab232, read ``SIGNOFF FAIL weald_iov: 27 passed``. ``slack`` passed in
every mode and corner: setup +0.100 ns at ss (``scan_in[0]`` to
``u_compare.capture_a[0]``), ``scan_out[7]`` +0.151 ns, hold +0.156 ns at
ss, +0.030 ns at tt and +0.006 ns at ff (``scan_in[3]`` to
``capture_a[6]``), shift-mode hold +0.005 ns at ff, removal +0.033 ns at ff.
DRC (1,955 s with the density rules), LVS, antennas, routing, IR drop
(0.050%), equivalence and the RTL proof, the bench, gate-level simulation,
coverage and mutants passed. Power read 158.84 mW at tt on the workload,
with 584,631 um2 of cell area and 59,058 placed cells. What failed:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause found
   * - ``electrical``, slew at ss
     - 9 pins over, 0.8453 ns against 0.75 ns, all antenna diodes on
       ``clk_root30719``
     - the diodes had protected ``delaybuf_32_clk``'s input; the tree part
       moved that buffer onto a new leg and left them on the root net, which
       still ran 1,650 um east to them from its driver on the west edge
   * - ``electrical``, load at ss
     - ``u_queue_a.u_sram0.u_sram/dout1[0]`` 27.91 fF against 27.56 fF
     - the net runs 66 um west on met3 and back on met1 to a flop 15 um
       above its pin; the detour comes from the first detailed route (29.4 fF
       extracted at ss before the closing round). OpenSTA takes no limit
       from the SRAM view's bus-level ``max_capacitance``, so no repair saw
       the net
   * - ``clocks``, port skew at ss
     - 0.5149 ns against 0.5 ns at ``u_ingress_b.port_beat[33]``; 25 of
       1,510 port registers over
     - the late-register part hung registers straight on earlier leaves'
       nets up to 332 um away, which slowed those nets
   * - ``clocks``, clock-pin slew at tt
     - 229.5 ps against 150 ps at ``u_ingress_b.port_beat[33]``; 42 of 7,887
       pins over
     - the same leaf nets

The run's figures went to ``runs/signoff.csv`` and were taken out again,
since the run is not signed off. Our own checks (``signoff-own``) did not
run: its make target depends on the final database, and with the flow's
files changed for the next run it began to build the closing stages again
and was stopped.

The ECO round on this base
--------------------------

``make eco`` ran one round on this database (61 instances touched, 0.10%,
39 resized and 22 added; ``eco/check_eco.tcl`` passed). ``signoff run`` of
the ECO revision's configuration with ``--only slack,clocks,electrical``
read, besides the base's electrical and clock misses:

- setup -0.237 ns at ss and 12.0 ns, ``u_core_rst_sync.stage2_n`` to
  ``u_ingress_b.crc_state[29]``, 7 endpoints: the core reset's assertion
  through ``u_ingress_b.skid_read_ptr``'s clear into the CRC logic. The
  synchronizer's second stage is clocked at 6.10 ns, 0.6 ns after clk's mean,
  and the capture flop at 4.99 ns;
- output setup -0.144 ns at ``axil_phase``, from ``u_axil_rst_sync.stage2_n``
  (clocked at 5.88 ns) through the clear bypass and ``axil_phase``'s
  RESET_B-to-Q arc.

The ECO revision may not change the clock tree. Our own timing of the
ECO round's database, with its extraction at ss and both SDCs, read the
same -0.144 ns and -0.237 ns; swapping ``axil_phase``'s register for
sdfrtp_2 or sdfrtp_4, or its output buffer for buf_4 to buf_16, made the
port path slower (-0.188 to -0.426 ns). So the second stages have to be
clocked earlier in the base. The removal checks that an earlier edge
shortens had, at ff in this sign-off, 0.168 ns from the core stage
(``room_ok_a[5]``'s set) and, from the AXI4-Lite stage, 0.033 ns at
``axil_phase`` (whose register shares the stage's tap) and 0.44 ns
elsewhere.

Run closing_copies
------------------

The flow of commit 74de3aa, from ``17_close_slow``:

- the tree part moves each antenna diode on a split net to the net of the
  leg load that it sits nearest (10 of 10 on ``clk_root30740``'s net);
- the late-register part puts a copy of the earlier leaf buffer, fed from
  that buffer's input net, among the registers that it moves from each
  late leaf (38 registers onto 12 copies), in place of hanging them on the
  earlier leaf's own net;
- a new part reroutes each net driven by an SRAM output whose load passes
  80% of the pin's 27.56 fF, with the wires of every net of the cells
  within 6 um of the box from its pin to its loads (in ``17_close_slow``
  ``dout1[0]`` at 32.14 fF and 66 nets; in ``20_close_final`` 27.54 fF and
  67 nets).

The closing stages took 50 minutes. The whole sign-off,
``make signoff-base SIGNOFF_FLAGS=--record`` at commit 74de3aa, read
``SIGNOFF FAIL weald_iov: 28 passed``, failing only ``clocks``: 150.8 ps of
clock-pin slew at tt against 150 ps on three pins of
``u_queue_b.g_queue[1].entry[79]``, whose net (0.241 ns at ss) is driven by a
clkbuf_16 that also drives a far-sink buffer and an inv_6 dummy load. Port
skew was 0.475 ns at ss (0 of 1,510 over), the electrical checks passed with
``dout1[0]`` at 27.45 fF at ss, setup +0.113 ns at ss, hold +0.033 ns at ff,
removal +0.034 ns at ff, power 158.96 mW at tt. Our own checks ran after it:
floorplan 47 of 47, scan shift 8 of 8 chains, the four-state reset check
passed. Its figures were taken out of ``runs/signoff.csv`` again.

``make eco`` on it touched 74 instances (25 resized, 49 added) and passed
``eco/check_eco.tcl``. ``signoff run`` of the ECO revision with ``--only
slack,clocks,electrical`` read setup -0.043 ns at ss into
``u_ingress_b.crc_state[24]`` from the core reset's second stage (3
endpoints), -0.117 ns at ``axil_phase``, and the base's clock-pin slew.

Run reset_taps
--------------

The flow of commit 0d7724e: ``20_close_final`` of run ``closing_copies``
run again with two more parts, and ``21_close_wires``, fill and the GDS
after it (stages 17 to 19 are those of run ``closing_copies``, which the
new parts do not change; the stamps were written again for the new files,
as the flow's own stamp commands write them, and no stage ran by make).

- The reset part rebuilt each synchronizer's tap chain. The AXI4-Lite
  stage, with ``axil_phase``, went from +0.112 to about -0.149 ns from the
  mean at ss, through three clkbuf_8 from ``clknet_2_1_0_clk_regs``. The
  core stage went from +0.146 to about -0.272 ns, hung straight on
  ``clknet_5_7_0_clk_regs``.
- The leaf split put half the clock pins of five nets over 0.2 ns at ss,
  behind a clkbuf_16, onto a copy of the driver (among them
  ``u_queue_b.g_queue[1].g_entry[1]``'s, which holds ``entry[79]``).

Its whole sign-off was stopped once DRC was running, since two checks had
failed. Read until then (``make signoff-base`` at commit 0d7724e, 27
checks reported):

- ``clocks``: clock-pin slew passed at tt; port skew 0.526 ns at ss at
  ``u_ingress_a.port_beat[45]``, 31 of 1,510 port registers over (0.475 ns
  in run ``closing_copies``). The new chain on a net high in the registers'
  tree made that subtree later.
- ``electrical``: ``dout1[0]`` 27.85 fF at ss.
- ``slack`` passed in every mode and corner; LVS, antennas, routing,
  gate-level simulation and mutants passed.

``make eco`` on it passed ``eco/check_eco.tcl``, and ``signoff run`` of
the ECO revision with ``--only slack,clocks,electrical`` passed ``slack``
in every mode and corner at 12.0 ns: the earlier reset edges close both
reset assertion paths of the ECO revision. ``clocks`` and ``electrical``
failed as in the base.

So the reset part is the fix for the ECO revision, but not as built: its
AXI4-Lite chain has to start low enough in the tree that no port register
moves. It is kept in ``flow/close_edits.tcl`` and listed in no session.

Run closing_diodes
------------------

The flow of commit 707f979: ``20_close_final`` of run ``closing_copies``
run again with the leaf split and a new part that takes the antenna diodes
off an SRAM output net over 80% of its load limit, and without the reset
part; ``21_close_wires``, fill and the GDS after it (stages 17 to 19 are
those of run ``closing_copies``; the stamps were written again with the
flow's own stamp commands, and ``make`` then found nothing to build). The
leaf split took four nets; ``dout1[0]`` read 27.54 fF at ss in the session,
with one diode removed.

``make signoff-base SIGNOFF_FLAGS=--record`` and ``make eco`` were started
on it. The machine stopped before the verdict was read, and the build
folder did not survive. The sign-off had written its figures to
``runs/signoff.csv`` (setup +0.111 ns at ss, hold +0.033 ns, power
158.98 mW, cell area 584,775 um2), but without the verdict they were taken
out again, and no figure of the run stands as a result.
