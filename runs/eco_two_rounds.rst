ECO rounds on the current RTL (runs ``eco_trial_route`` and ``eco_two_rounds``)
==============================================================================

The 83.3 MHz revision ``weald_iov_eco`` of the current RTL and constraints,
built by ``make eco`` on the base of run ``rebuilt_base`` and judged by a
whole sign-off run. The round's route step now keeps every clock net's
pins, and the revision takes two rounds. One reset assertion path still
misses at 12.0 ns and stands in ``signoff/pending``.

The base
--------

``make gds`` from an empty ``build/`` at commit 2105b74 rebuilt the base in
1 hour 42 minutes (placement to global route at 4 threads, detailed route
and the closing stages at 8). Its stage inputs differ from a4e70bc, the
flow of run ``rebuilt_base``, only in comments of ``flow/close_edits.tcl``,
and the database times as that run's did: at
12.0 ns at ss with the revision's SDCs it misses by -0.389 ns on the same
35 endpoints. Every figure below rests on that database.

The diode on a clock net
------------------------

The round on run ``rebuilt_base`` had failed our own ECO check on
``clock net clock_half_3_net changed``: the route step's antenna repair put
the diode ``ANTENNA_3996`` on that leaf net, which the round's edits had not
touched. ``repair_antennas`` reads every net that is not special, clock
nets too, and with its 10% ratio margin it takes a net that is within 10%
of the limit. The route step now records the pins of every clock net before
it routes, takes off each antenna cell that the repair puts on a clock net
before the router runs again, and stops if a clock net's pins changed or a
clock net still breaks the antenna rule. Round 1 logged::

  eco route: diode ANTENNA_3996 taken off clock net clock_half_3_net, sky130_fd_sc_hd__fill_2 in its place
  eco route: 1 diodes taken off clock nets

and ``check_antennas`` found no violation after the next pass. Round 2 put
none there. ``eco/bad_database.tcl`` gained a ``diode`` fault (a
``diode_2`` on the first clock net's sink), and ``make eco-check-bad``
shows the check failing on it as on the other three faults::

  FAIL 1 flops or latches added
  FAIL SRAMs added, removed or moved
  FAIL clock buffers or gates changed
  FAIL pins on the clock nets changed

The first run of the rounds, at commit e800db9, took the diode off but
left its two sites empty: the filler placement later in the same session
placed no filler there, beside ``clock_reach_13130872`` at (1339.06,
486.88) um, and sign-off's ``--only drc,lvs`` on round 1 read::

  fail rule/nwell.2a: 1 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um' at (1339.52, 487.68) in weald_iov

Round 2 of that run, whose route step dropped no diode, was clean. The
route step now puts a filler of the diode's width in its place at once
(commit 35684f2). Run again on round 1's ``3_hold_tt.odb``, it placed
``FILLER_CLOCK_DIODE_1`` (``fill_2``) in those sites and the same 422,079
fillers elsewhere, and ``eco/check_eco.tcl`` passed it. Both rounds were
then run again at 35684f2, and the figures below are that run's.

Trial on the routed database (run ``eco_trial_route``)
-----------------------------------------------------

While the base's closing stages ran, two rounds ran on a copy of its
``13_route.odb`` at 6 threads, to try the route step and to see why the
earlier round missed. Round 1's setup step read +0.052 ns at ss after its
repair, and sign-off's ``slack`` on its routed database read::

  fail setup/func/ss_100C_1v60: -0.076346 ns (at least 0), u_core_rst_sync.stage2_n$_DFF_P_/Q to u_queue_b.g_queue[1].u_gate_alloc.u_gate/GATE; 7 of 16311 endpoints miss

Round 2's own extraction of that database read the same -0.0763 ns and
-0.2834 ns TNS, so the extraction agrees with sign-off's and the gap lies
in the nets that round 1 rewired, which its repair times by placement
estimates. Every miss runs from the core reset's second stage through the
clear arc of ``u_ingress_b.skid_read_ptr`` into about 7 ns of logic. Round
2 repaired them with 37 cells and sign-off's ``slack`` read setup
+0.047 ns. So ``make eco`` now runs rounds 1 and 2 (``ECO_ROUNDS``).

The same trial tried a part of the setup step that swapped delay cells
after the reset synchronizers' second stages. On ``11_hold.odb`` each
second stage drove a ``dlygate4sd3_1`` from hold repair, about 1.2 ns at
ss. Neither cell is left in ``12_grt.odb``, after the global route
stage's setup repair. On the routed database no delay cell lay on a
failing path, and the part swapped nothing, so it was taken out before the
rounds below.

The two rounds (run ``eco_two_rounds``)
---------------------------------------

``make eco`` at commit 35684f2 and 8 threads took 24 minutes for both
rounds. Figures are each session's own, at 12.0 ns with the revision's
SDCs:

.. list-table::
   :header-rows: 1

   * - round, session
     - before
     - after
     - cells
   * - 1, ss setup
     - -0.389 ns, TNS -1.456 ns
     - -0.130 ns, TNS -0.130 ns (``axil_phase`` alone)
     - 28
   * - 1, ff hold
     - +0.035 ns
     - +0.035 ns
     - 42
   * - 1, tt hold
     - +0.066 ns
     - +0.066 ns
     - 0
   * - 2, ss setup
     - -0.119 ns, TNS -0.198 ns
     - -0.119 ns, TNS -0.119 ns
     - 9
   * - 2, ff hold
     - +0.035 ns
     - +0.035 ns
     - 4
   * - 2, tt hold
     - +0.069 ns
     - +0.069 ns
     - 0

The ff hold session of round 1 added 42 delay cells and left its worst
path at +0.035 ns, under its 0.05 ns margin. Sign-off's worst hold at ff
is +0.039 ns in func mode, from ``scan_in[7]`` into the scan input of
``u_compare.capture_a[13]``. Both meet, and they were left as they are.

Every session's figures equal those of the first run at e800db9, and the
routed wires of round 2 differ from that run's in a few segments, so the
sign-off below was run again on this run's database.

Sign-off's ``--only timing`` on round 1's database read the two misses of
the earlier round again: setup -0.037 ns into ``u_ingress_b.crc_state[24]``
(3 endpoints, 0.079 ns in all) and output setup -0.119 ns at
``axil_phase``. Round 2 started from exactly those figures on its own
extraction and closed the core reset's paths. ``eco/check_eco.tcl`` on
round 2 against the base::

  instances base 59050, limit 1771 (3.0%)
  instances touched in all rounds 91 (0.15%): resized 33, added 58, moved 0, removed 0
  flops base 7887, round 7887: 0 added, 0 removed
  clock nets 1953: 0 changed, 0 added; clock tree cells 1952: 0 changed
  eco check: PASS

``runs/eco.csv`` has each round's sign-off figures (``make eco-table``), with DRC and LVS clean in both. Release 1.0's single round is in ``eco_round_1.rst``.

The sign-off
------------

``make signoff-eco SIGNOFF_FLAGS=--record THREADS=9`` took 35 minutes,
27 of them in DRC, and the sign-off command ended::

  SIGNOFF OPEN weald_iov_eco (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

``slack`` passed 41 of its 42 items. The open one is the pending row::

  fail output_setup/func/ss_100C_1v60: -0.11892 ns (at least 0), u_axil_rst_sync.stage2_n$_DFF_P_/Q to axil_phase; 1 of 189 endpoints miss

Every other item passed. The revision's figures at 12.0 ns:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco_two_rounds``
   * - setup at ss, register paths
     - +0.057 ns (core reset's second stage to ``u_ingress_b.crc_state[29]``)
   * - setup at ss, output paths
     - -0.119 ns (``axil_phase``, pending)
   * - setup at tt and ff
     - +0.708 ns and +1.045 ns (both ``axil_phase``)
   * - hold
     - +0.034 ns (the run's hold figure), its worst hold item +0.038 ns at ff
   * - port-register skew at ss
     - 0.470 ns on ``clk`` (1,494 registers), 0.279 ns on ``axil_clk``
   * - clock-pin slew at tt
     - 144.47 ps
   * - slew, load, fanout
     - no pin over at any corner in either mode
   * - power on the workload at 12.0 ns
     - 163.64 mW, clock tree 19.57 mW
   * - static IR drop
     - 0.051% on VDD (0.919 mV), 0.048% on VSS
   * - ``frozen``
     - ports, logic, clock tree, pins, pin order, outline, met5 and via4
       unchanged; 47 cells added, 33 resized, 18 moved, 274 nets rerouted
   * - DRC, LVS, antennas
     - clean
   * - cell area
     - 585,440 um2

``frozen`` counts a resized cell that legalization shifted as moved too,
and our own check counts it once, as resized. Our own checks then passed
on the round's database with the run's parasitics: the floorplan check
(47 passed, 0 failed), the clock report at each corner, the scan shift
simulation through all eight chains and the four-state reset check. The
reset assertion report (``flow/reset_paths.tcl`` at 12.0 ns) reads:

.. list-table::
   :header-rows: 1

   * - reset
     - corner
     - setup
     - hold
     - clock gate enable setup
     - clock gate enable hold
   * - core
     - ss
     - +0.057 ns
     - +2.350 ns
     - +0.059 ns
     - +4.443 ns
   * - core
     - ff
     - +3.576 ns
     - +0.763 ns
     - +7.629 ns
     - +1.533 ns
   * - AXI4-Lite
     - ss
     - -0.119 ns (``axil_phase``)
     - +1.516 ns
     - +4.808 ns
     - +5.483 ns
   * - AXI4-Lite
     - ff
     - +1.045 ns
     - +0.471 ns
     - +9.340 ns
     - +1.782 ns

The miss at ``axil_phase``
--------------------------

The AXI4-Lite reset's assertion reaches ``axil_phase`` through five cells:
the second stage's clock to Q (0.736 ns), ``axil_phase_reset_running`` and
``axil_phase_reset_bypass`` (``nand2_2``, 0.18 ns together), the clear arc
of ``axil_phase`` (``sdfrtp_1``, 0.48 ns) and the output buffer (0.25 ns).
The port is timed against ``clk``'s mean arrival at the registers, 5.273 ns
at ss, and the second stage is clocked at 5.374 ns through the reset taps
of the base's tree. At 12.5 ns the path meets by +0.370 ns, and the 0.5 ns
cut of the ECO leaves -0.130 ns. The rounds' repair could not size it, since
the flops are barred and the two gates are at their best size.

``eco/reset_path_probe.tcl`` timed the path on the base's final database
with round 1's ss extraction, with cells swapped one set at a time:

.. list-table::
   :header-rows: 1

   * - swap
     - slack at ``axil_phase``
   * - none
     - -0.130 ns
   * - second stage ``sdfxtp_4`` to ``sdfxtp_2``
     - -0.073 ns
   * - second stage to ``sdfxtp_1``
     - -0.091 ns
   * - second stage to ``sdfxtp_2``, ``axil_phase_reset_running`` to ``nand2_1``
     - -0.091 ns
   * - both gates to ``nand2_4``
     - -0.135 ns
   * - ``axil_phase`` ``sdfrtp_1`` to ``sdfrtp_2`` or ``sdfrtp_4``
     - -0.173 ns, -0.350 ns
   * - output buffer ``buf_6`` to ``buf_4`` or ``buf_8``
     - -0.143 ns, -0.162 ns

No swap closes it, and the rest of the path is the clock tree, which the
ECO keeps. The miss stands in ``signoff/pending`` under
``weald_iov_eco:slack:output_setup/func/ss_100C_1v60`` with this figure and
cause, so the verdict is ``SIGNOFF OPEN`` on it. The flops were left at
their sizes, since the best swap still misses.

Not run
-------

The revision's hand-off views (``make views-eco``) were not written from
this database, ``make signoff`` was not run in one piece from an empty
``build/``, and no ``--release`` run was made.
