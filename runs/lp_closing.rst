Derivative, third attempt: closing rounds that repair what sign-off judges
=========================================================================

The second attempt (``runs/lp_clock_gates.rst``) cut the flops' and the
tree's power by 6.9 mW with synthesis clock gates, and its first closing
round gave 3.3 mW of it back: with ``ECO_SLEW_MARGIN=40`` the round's
``repair_design`` found 2,831 slew violations on the routed wires (pins
slower than 0.45 ns at ss, against sign-off's 0.75 ns), resized 2,188
cells and inserted 740 buffers in 703 nets; the round changed 7,188 nets
and its routing took 2 hours 34 minutes. That margin had been chosen after
the first attempt's sign-off found 315 slew pins at ss on long nets into
the SRAM pin drivers, which the round's repair had not seen. The third
attempt keeps the second attempt's netlist, placement, tree and routed
database (``build/lp`` up to ``13_route_padding.odb``, flow at commit
501cb58) and changes the closing rounds only. Every figure is at 12.0 ns,
at ss_100C_1v60 unless it says otherwise.

What changed
------------

* The rounds repair slew and load with the ECO round's own 20% margin
  (``ECO_SLEW_MARGIN`` is no longer set by ``flow/lp.mk``).
* Each round's setup step first makes the released closing round's edits on
  its extracted wires (``ECO_EDITS``, a hook in ``eco/eco_round.tcl`` that
  the released revision's round leaves unset): far-load clock nets, early
  port registers, hold cells on port paths and long legs of the tree
  (``flow/close_edits.tcl``), then a repeater halfway along each long
  routed wire over 0.7 ns (``flow/close_wires.tcl``). The hold steps hold
  the port-path nets that the edits resized (the edits' guard). The long
  wires into the SRAM pin drivers, which the first attempt's sign-off
  found, are what ``flow/close_wires.tcl`` was written for in the released
  flow.
* Rounds from the second on have edit lists of their own (``ECO_EDITS_N``)
  and a first session ahead of their extraction (``ECO_PREPARE_N``,
  ``flow/lp/close_prepare.tcl``); see the second round below.

Tried and left out: power recovery at global route
--------------------------------------------------

``repair_timing -recover_power 100 -setup_margin 0.1`` on the second
attempt's ``12_grt.odb`` resized 3,079 cells down. ``make power-estimate``
on that database (the second attempt's SAIF, global-route parasitics) read
145.35 mW against 146.84 mW, repeaters 25.16 against 26.51 mW; but the
smaller drivers left slews up to 3.58 ns and loads up to 0.44 pF against
0.18 pF, so the figure does not stand. ``repair_design`` after it found
1,244 slew and 2 load violations, resized 1,212 cells and inserted 817
buffers, and OpenROAD's own ``report_power`` (default activity) then read
253 mW against 251 mW before the recovery. It is not in the flow.

First round
-----------

``make lp-close`` (round 1, 12 threads) on ``13_route_padding.odb``. The
round's own figures (``build/lp/close/round_1/reports``), on parasitics
extracted from the step's input and placement estimates for the nets that
the step changed:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - slew pins
     - cells touched, nets changed
   * - ss: before, after the edits, after repair
     - -0.897 / -0.499 / -0.066 ns
     - -0.667 / -0.685 / +0.050 ns
     - 1,637 / 53 / 13
     - 845, 1,535 (638 new)
   * - ff: before, after repair
     - +1.171 / +1.171 ns
     - -0.348 / +0.050 ns
     - 0 / 0
     - 445, 888
   * - tt: before, after repair
     - +0.856 / +0.856 ns
     - -0.019 / +0.051 ns
     - 0 / 0
     - 2, 6

The edits at ss (``build/lp/reports/close_edits_round_1_close_edits.txt``,
``close_wires.txt``): 41 clock nets with a clock pin over 0.2 ns, of which
12 split near from far loads behind a ``clkbuf_8`` and 20 with a larger
driver; 12 ``clkbuf_2`` ahead of leaves with early port registers; no port
hold cell to resize; 11 clock-buffer inputs over 0.75 ns, answered by two
``clkbuf_16`` legs (on ``clknet_4_7__leaf_clk_regs`` and on the root net
``clk_root26701``) and 27 ``clkbuf_2`` ahead of the other buffers on those
nets; 122 nets over 0.7 ns, of which 110 got a repeater halfway and 70 a
larger driver. Repair then found 218 slew violations (128 cells resized, 52
buffers) and inserted 232 hold buffers at ss, and 51 at ff. The round
changed 2,429 nets, a third of the second attempt's 7,188, and its
routing took 37 minutes (2,247 s) with two antenna rounds.

Whole sign-off of the first round
---------------------------------

``make signoff-lp THREADS=12 SIGNOFF_FLAGS=--record`` (``signoff run
signoff/weald_iov_lp.toml --out build/signoff/lp -j 12 --record`` and our
own checks; the command ran from 23:28 to 00:18 on the machine's clock)::

  SIGNOFF FAIL weald_iov_lp (not signed off): 25 passed; failed: slack, record; open: clocks, electrical, goals

* ``slack``: setup -0.881 ns at ss from ``u_compare.capture_b[60]`` to the
  enable of ``u_synth_clock_gate_15`` (3 endpoints); hold -0.105 ns at tt
  and -0.084 ns at ff on shift paths into ``SCD`` pins (22 and 47
  endpoints).
* ``clocks``: port-register skew 0.721 ns at ss (82 of 454 port registers
  beyond 0.5 ns), clock-pin slew 312 ps at tt on 9 pins.
* ``electrical``: 253 slew pins over 0.75 ns at ss, 56 at tt and 1 at ff,
  worst ``wire_split_3928936/A`` 2.055 ns.
* ``goals``: ``power_mw`` 147.09 against 145.0; ``clock_power_mw`` 10.54
  passed against 13.0.
* ``record``: the pending row for the missing record no longer failed, so
  the row had to go; the run wrote its figures to ``runs/signoff.csv``.
* Passed: equivalence, the bench on both netlists, coverage, crossings,
  gate-level simulation, antennas, mutants, the grid, IR drop, routing, LVS,
  DRC and the rest.

Our own checks passed but for one item of the floorplan and placement
check: three SRAM pin drivers of ``u_queue_a.u_sram1`` stood 32.7 to 35.8
um from their pins against our 30 um bar. They had not moved in the
round: the second attempt's placement left them there. The scan shift
simulation passed on all eight chains, the scan chain view matched the
stitching report, and the parent's floorplan view matched the ECO
revision's pins.

What the sign-off showed, read on the round's database with sign-off's
own SPEF (33 nets over 0.75 ns at ss):

* The root net ``clk_root26701`` read 1.435 ns (0.855 ns before the round).
  The tree edit had put its far leg behind a ``clkbuf_16``, but the antenna
  diode ``ANTENNA_51`` that the router had placed beside the old far load
  stayed on the root net, 1.26 mm from every other pin of it, and the
  router took the root net out to it again.
* The 27 balance ``clkbuf_2`` of the tree edit, measured at about +0.15 ns
  on the released tree, took the slow net's own edge: on
  ``clknet_4_7__leaf_clk_regs`` (0.79 ns) the first of each three gave
  0.80 ns alone, so the other 16 leaves of that net came out about 1.2 ns
  later. One of them clocks ``u_compare.capture_b``, whose path into the
  enable of a synthesis clock gate clocked 4 ns earlier is the setup miss.
  The tree builder had left that net's ``clkbuf_16`` at the south end of
  its loads, 1.06 mm tall.
* 19 of the slow nets are repeater chains of placement (``place*``, 2-pin
  nets driven by ``clkbuf_16`` or ``buf_16``) whose routes, redrawn in the
  round because a neighbouring cell changed, came out at 0.34 to 0.51 pF.

Power in sign-off
-----------------

Grouped by ``make power-table`` with the classes of the round's database,
in mW at 12.0 ns on the workload:

.. list-table::
   :header-rows: 1

   * - group
     - ``weald_iov_eco``
     - first attempt, round 1
     - second attempt, round 1
     - third attempt, round 1
   * - SRAMs
     - 85.11
     - 85.11
     - 85.11
     - 85.11
   * - repeaters
     - 22.81 (7,858)
     - 26.36 (8,736)
     - 29.07 (9,814)
     - 27.33 (9,534)
   * - clock tree
     - 18.77
     - 11.63
     - 10.07 (1,920 cells)
     - 10.54 (1,974 cells)
   * - flops
     - 19.06
     - 16.97
     - 11.72
     - 11.85
   * - hold delay cells
     - 0.51 (811)
     - 0.44 (837)
     - 1.04 (1,798)
     - 1.32 (2,031)
   * - other logic
     - 11.96
     - 11.28
     - 11.17
     - 10.94
   * - total
     - 158.22
     - 151.79
     - 148.19
     - 147.09

The rounds now add 585 repeaters to global route's 8,949 where the second
attempt's added 865, and 1.7 mW less; the repeaters of placement
(``place*``, 6,691, 19.07 mW) and of long-wire repair (``wire*``, 1,526,
5.74 mW) are most of the rest, and the 110 halfway repeaters of
``flow/close_wires.tcl`` draw 1.21 mW. The tree's edits cost 0.47 mW and
the hold cells 0.28 mW more than in the second attempt.

Second round
------------

Three findings of the first round's sign-off are met before the round's
own extraction, in a first session (``flow/lp/close_prepare.tcl``, on the
first round's database with its own SPEF at ss) whose moved cells' nets are
then routed by the round's route step (21 minutes, two antenna rounds):

* Antenna diodes farther than 50 um from every other pin of their net go
  beside the nearest of them (``flow/lp/close_diodes.tcl``): 6 diodes on 4
  nets, among them ``ANTENNA_51`` on the root net. A first version removed
  them, and the next routing crashed in the router's antenna repair
  (signal 11 in ``RepairAntennas::setDiodeLoc``).
* The driver of each clock-tree net whose loads see more than 0.6 ns goes to
  the centre of its loads, or beyond the nearest SRAM edge when that centre
  is on an SRAM (``flow/lp/close_tree.tcl``): ``clkbuf_4_13__f_clk_regs``
  862 um, ``clkbuf_4_7__f_clk_regs`` 661 um and ``clkbuf_4_5__f_clk_regs``
  680 um. The clk pin's own buffer is left where it is.
* SRAM pin drivers beyond 30 um of their pin go 20 um out from the SRAM
  edge in line with it (``flow/lp/close_drivers.tcl``): the three of
  ``u_queue_a.u_sram1`` came to 26.8, 27.3 and 24.0 um.

Two attempts at the same edits inside the setup step stopped with
``[ERROR EST-0104] inconsistent parasitics state``. Reduced to a test on
both rounds' inputs: a ``replace_cell`` followed by an ``insert_buffer``
stops so, unless a buffer was inserted earlier in the session (the first
round's first edit was an insertion), or the parasitics were estimated and
the SPEF read again after the resize. The setup step of later rounds
therefore runs the released edits with their clock part last
(``flow/lp/close_edits_ports.tcl``, ``flow/lp/close_edits_clock.tcl``):
the port-skew part inserts buffers only.

The round's own figures:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - slew pins
     - cells touched, nets changed
   * - ss: before, after the edits, after repair
     - -0.937 / -0.937 / -0.724 ns
     - -0.260 / -0.329 / +0.057 ns
     - 224 / 2 / 2
     - 261, 474 (204 new)
   * - ff: before, after repair
     - +0.857 / +0.857 ns
     - -0.086 / +0.050 ns
     - 0 / 0
     - 327, 656
   * - tt: before, after repair
     - +0.449 / +0.449 ns
     - +0.049 / +0.065 ns
     - 0 / 0
     - 1, 4

The edits: 10 ``clkbuf_2`` ahead of leaves with early port registers, 22
clock nets with a clock pin over 0.2 ns, 37 long wires split (10 drivers
larger), no stray diode left by the round's own splits. The tree part still
found one clock-buffer input over 0.75 ns, ``clkbuf_leaf_7_clk_regs/A`` at
0.781 ns on the net whose driver the first session had moved to the SRAM
edge, and gave it a leg with three ``clkbuf_2`` ahead of each of its 9 other
leaves, the edit whose delay the first round had shown to be too large on a
slow net. Repair stopped with setup at -0.724 ns, on the output
``axil_phase`` and the enable of ``u_synth_clock_gate_15`` (2 endpoints).

Whole sign-off of the second round
----------------------------------

``make signoff-lp THREADS=12 SIGNOFF_FLAGS=--record`` on the second round's
database (the command from 02:27 to 03:19 on the machine's clock), with the
``record`` row gone from ``signoff/pending``::

  SIGNOFF FAIL weald_iov_lp (not signed off): 25 passed; failed: slack; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

* ``slack``: setup -0.174 ns at ss from ``u_compare.capture_a[33]`` to the
  enable of ``u_synth_clock_gate_15`` (1 endpoint), and -0.624 ns on the
  output ``axil_phase`` (1 of 189 output endpoints). Hold passed at every
  corner in both modes.
* ``clocks``: port-register skew 1.167 ns at ss (121 of 454 port registers
  beyond 0.5 ns; ``axil_phase``'s register at 6.800 ns against the mean of
  5.633 ns) and 0.689 ns at tt (that register alone); clock-pin slew 304 ps
  at tt on 10 pins.
* ``electrical``: 46 slew pins over 0.75 ns at ss, worst
  ``u_queue_b.u_sram3.g_din[18].u_drv_din0/A`` at 0.893 ns with its antenna
  diodes; none at tt or ff (the first round: 253, 56 and 1).
* ``goals``: ``power_mw`` 147.54 against 145.0; ``clock_power_mw``
  10.64 passed against 13.0. By group: SRAMs 85.11, repeaters 27.54
  (9,699), clock tree 10.64 (2,013 cells), flops 11.79, hold cells 1.51
  (2,359), other logic 10.94 mW.
* Passed: equivalence, the bench on both netlists, coverage, crossings,
  gate-level simulation, antennas, mutants, the grid, IR drop (0.051%),
  routing, LVS, DRC with the density rules and the rest; hold's worst slack
  was +0.0004 ns at ff.
* Our own checks passed: the floorplan and placement check 47 of 47 (the
  three SRAM pin drivers within reach now), the scan shift simulation on
  all eight chains, the four-state reset simulation, the parent's floorplan
  view against the ECO revision's pins, and the scan chain view equal to
  the stitching report. ``make signoff-lp`` exited 2 on the sign-off
  command's verdict alone.

The second round halved the setup miss into the clock gate, cleared hold
and five sixths of the slew pins, and brought the SRAM pin drivers within
reach, but the tree edit's balance buffers on ``clknet_4_5__leaf_clk_regs``
took ``axil_phase``'s register 1.2 ns past the port registers' mean. That
edit is the released flow's, measured on the released tree; on the
derivative's slow nets its ``clkbuf_2`` see the net's slow edge. A further
round would have to take those balance buffers out again and give the
slow net's far leaf its own buffer instead; it was not run.

The ECO revision's round, rebuilt
---------------------------------

``eco/eco_round.tcl`` now has the edits' hook, which the released
revision's round leaves unset, and its clock-tree and critical-net lists
are procedures. ``make eco-round-1 ECO_BUILD=build/eco_proof2
ECO_START=<a copy of the base's final.odb> FLOW_THREADS=8`` rebuilt round
1 of ``weald_iov_eco``: ``1_setup.odb``, ``1_setup_critical.txt``,
``2_hold_ff.odb``, ``3_hold_tt.odb``, ``final.odb``, ``final.def`` and
``weald_iov.v`` equal run ``eco_round_1``'s byte for byte. (With
``ECO_START`` on the base's own ``final.odb``, make began to rebuild the
base from synthesis, since ``flow/synth.tcl`` changed in the second
attempt; that run was stopped before it wrote a file.)

Where the power goal stands
---------------------------

Three attempts, each with its own diagnosis, have missed 145.0 mW:

.. list-table::
   :header-rows: 1

   * - attempt
     - what it changed
     - ``power_mw`` in sign-off
   * - first (``lp_place_tree``, ``lp_route_close``)
     - kept placement repairs without ``buf_1``, flops at drive 1, a tree
       sized for power without dummy loads
     - 151.79 mW
   * - second (``lp_clock_gates``)
     - synthesis clock gates on 1,742 rarely loaded registers
     - 148.19 mW (power check only)
   * - third (``lp_closing``)
     - closing rounds with the released edits and the round's own 20%
       slew margin
     - 147.09 mW (round 1), 147.54 mW (round 2)

The goal stays in ``signoff/pending`` with the best figure, 147.09 mW. What
limits it: the SRAMs draw 85.1 mW, 48.0 of it the specification's 6 mW a
macro; 27.3 mW are repeaters, 19.1 of them placement's on the wires between
the fixed pins, the SRAMs and the logic, which switch with random data in
every cycle; the tree's 10.5 mW are mostly its upper levels, ``clkbuf_16``
over nets of up to 2 mm from a clk pin on the west edge; the flops draw
11.9 mW. What is left
to try is placement along the data flow (the logic clumps south-west,
``runs/lp_routed.png``) and a tree with its upper levels on met4 trunks;
neither fits a closing round.

The routed layout of the second round is ``runs/lp_routed.png``, drawn by
``flow/layout_image.tcl`` with ``FLOW_BUILD=build/lp
IMAGE_ODB=build/lp/close/final/final.odb IMAGE=runs/lp_routed.png``; the
tree picture ``runs/lp_tree_leaves.png`` is still the first attempt's.
