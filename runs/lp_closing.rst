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
  and may have a first session ahead of their extraction (``ECO_PREPARE_N``,
  ``flow/lp/close_prepare.tcl``, with its edit scripts in
  ``ECO_PREPARE_EDITS_N``); see the second round below.
* Four rounds close the derivative (``LP_ROUNDS = 1 2 3 4``). The third
  takes the released tree edit's balance buffers out again, splits a slow
  tree net and gives registers on the tree's upper nets a buffer of their
  own. The fourth delays the leaves of early port registers, found through
  the hold cells after the input ports. The fourth round's whole sign-off
  ended ``SIGNOFF OPEN`` on the power goal alone (147.98 mW), with every
  other check passed.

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

Third round
-----------

The second round's sign-off left four findings, each traced on its
database with the sign-off run's own parasitics at ss:

* The released tree edit had put three ``clkbuf_2`` ahead of 9 leaves of
  ``clknet_4_5__leaf_clk_regs`` (second round) and 8 of
  ``clknet_4_7__leaf_clk_regs`` (first round). On these slow nets each
  chain took 0.72 to 0.81 ns. ``axil_phase``'s register (on
  ``clkbuf_leaf_8_clk_regs``) was clocked at 7.14 ns late-derated, and
  ``u_compare.capture_a[33]`` (on ``clkbuf_leaf_15_clk_regs``) launched
  the -0.174 ns path into the enable of ``u_synth_clock_gate_15``, whose
  clock arrives at 3.14 ns.
* ``clknet_4_5__leaf_clk_regs`` carried 0.46 pF on one ``clkbuf_16`` over
  620 x 600 um: 0.70 ns at its driver and 0.74 ns at its slowest load.
* The 10 clock pins over 150 ps at tt were all registers that hang from a
  net of the tree's upper levels beside clock buffers (up to 304 ps on
  ``clknet_4_2__leaf_clk_regs``). Their drivers are ``clkbuf_16`` already,
  so the released clock edit left them.
* The 46 slew pins at ss were two nets into SRAM pin drivers with 12 and 33
  antenna diodes, one of them a split of the second round's own
  ``flow/close_wires.tcl``.

The third round's first session adds ``flow/lp/close_balance.tcl`` to the
second round's edits (``LP_PREPARE_EDITS_3``). It makes three changes:

* It takes out the 51 ``clkbuf_2`` of the 17 chains on nets other than the
  root buffer's, and the two legs on those nets. The second round's moves
  had brought each leg's leaf within the reach of the other leaves. The
  root buffer's chain, the released balance of its two legs, stays.
* It splits a tree net whose slowest load sees more than 0.6 ns. The loads
  farther from the driver than 60% of its farthest load go behind copies of
  the driver, one for each side, placed beside it. On
  ``clknet_4_5__leaf_clk_regs``, ``clock_copy_1`` took the south leaf and
  ``clock_copy_2`` the two west ones.
* It puts the registers of each upper-level net with a clock pin over
  0.2 ns at ss behind a buffer of their own at their centre: 51 registers
  on 16 nets. The buffer is ``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16`` by
  count.

Three earlier forms of these edits were tried in this session on the second
round's database, with its own parasitics for unchanged nets and placement
estimates for changed ones. With two groups by place, the farthest leaf,
730 um south, stayed with the driver, and the net's remaining port
registers came out 0.65 ns after the mean (late latency). With one copy for
every far load, that copy drove 1.7 mm of wire in three directions, and
``axil_phase``'s register came out 0.73 ns late. A form that kept the legs
left ``u_compare.capture_a[58]`` 0.5 ns behind its siblings, at -0.229 ns
into the same gate's enable. The form above gave +0.04 ns on that enable
and put the latest port register 0.22 ns after the mean.

The moved and new cells' nets were routed by the round's route step in 24
minutes. The round then ran as the second did, with the released tree edit
left out of its setup step (``flow/lp/close_edits_skew.tcl``).

* Its first setup step stopped with ``[ERROR DPL-0033] detailed placement
  checks failed``. ``flow/lp/close_diodes.tcl`` had legalized a moved diode
  with every other cell held, the edits' new ``clock_delay`` cells among
  them, which still overlapped their neighbours. It now lets the cells
  that the step's edits added or resized move too.
* The step's input already met setup: +0.003 ns at ss, where the second
  round's setup step began at -0.937 ns.
* The edits were 7 ``clkbuf_2`` ahead of early leaves, three clock drivers
  larger, five long wires split and one stray diode moved.
* After repair, setup read +0.123 ns, hold +0.052 ns and no slew pin at
  ss. 153 cells were touched and 307 nets changed.
* Hold at ff went from -0.090 to +0.050 ns. At tt there was nothing to
  repair.
* Routing took 19 minutes with one antenna round.

``signoff run signoff/weald_iov_lp.toml --only slack,clocks,electrical``
on the third round (9 minutes 37 seconds):

* ``slack`` passed: setup +0.048 ns and hold +0.048 ns.
* ``electrical`` passed every item. It failed only on its ``signoff/pending``
  row, under which nothing failed any more.
* ``clocks``: the clock-pin slew at tt passed, 129.7 ps at most. Port skew
  passed at tt (0.496 ns) and ff (0.303 ns). At ss it failed at 0.960 ns:
  ``u_ingress_b.port_beat[96]`` at 4.762 ns against a mean of 5.722 ns,
  118 of 454 port registers beyond 0.5 ns, all of them early.

Those registers are the two ingress units' input registers on 17 leaves
along the south edge:

* 8 of the 9 leaves of ``clknet_4_8__leaf_clk_regs``;
* 8 of the 11 of ``clknet_4_9__leaf_clk_regs``;
* one of ``clknet_4_14__leaf_clk_regs``.

They sat 0.72 to 0.96 ns early. The released port-skew edit had not seen
them, because ``flow/clock_lib.tcl``'s ``is_sequential`` takes every cell
whose name starts with ``dl`` for a latch. The hold delay cells
(``dlygate4sd3``) are among them, so ``port_registers`` stopped at the hold
cells that hold repair put after the input ports. With the delay cells left
out, the same procedure found 553 port registers, and sign-off's arrivals
put 118 of them beyond 0.5 ns, sign-off's own count. The released stages
read ``flow/clock_lib.tcl``, so it stays as it is.

Fourth round
------------

The fourth round has no first session. Its setup step runs
``flow/lp/close_port_early.tcl`` in place of the released port-skew edit
(``LP_CLOSE_EDITS_4``). That script defines ``is_sequential`` again without
the delay cells and finds 553 port registers on 61 leaves. Each leaf whose
earliest port register is more than 0.35 ns before the mean gets delay cells
ahead of it until it is within that aim:

* a ``clkdlybuf4s25_1`` where more than 0.3 ns is missing, else a
  ``clkbuf_2``;
* four cells at the most, and none that would take the leaf's latest port
  register past the aim on the late side.

It put 31 cells ahead of 21 leaves, 17 of them ``clkdlybuf4s25_1``. On the
south-edge leaves the earliest port register moved from 4.75 to 5.00 ns
to 5.38 to 5.49 ns, against a mean of 5.722 ns. The same script had been
tried first on the third round's database with the sign-off run's
parasitics; the round made the same 31 edits.

The round, from its own extraction:

* The setup step's input met setup (+0.048 ns) and hold (+0.176 ns) at ss,
  with no slew pin.
* The edits took hold to -0.095 ns. The released clock edit found four
  nets with a clock pin over 0.2 ns at ss, all driven by ``clkbuf_16``
  with no far load, and left them; one long wire was split and no diode
  moved.
* After repair, setup read +0.088 ns and hold +0.056 ns. 53 cells were
  touched and 83 nets changed.
* Hold at ff went from -0.086 to +0.050 ns (137 cells). At tt there was
  nothing to repair (+0.069 ns).
* Routing took 14 minutes with one antenna round. The whole round took 23
  minutes.

Whole sign-off of the fourth round
----------------------------------

Before the run, the ``electrical`` and ``clocks`` rows came out of
``signoff/pending``, since nothing failed under them any more. The run was
``make signoff-lp THREADS=12 SIGNOFF_FLAGS=--record`` on the fourth round's
database, 62 minutes 42 seconds from 06:47 on the machine's clock::

  SIGNOFF OPEN weald_iov_lp (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

* ``slack`` passed at every corner in both modes. Setup was +0.052 ns at
  ss, from ``u_compare.capture_a[58]`` into the enable of
  ``u_synth_clock_gate_15``. The output ``axil_phase`` had +0.560 ns. Hold
  was +0.051 ns at ff, +0.070 ns at tt and +0.258 ns at ss.
* ``clocks`` passed its 13 items:

  * port skew at ss 0.405 ns (``rel_data[104]`` at 5.407 ns against a mean
    of 5.812 ns), 0 of 454 beyond 0.5 ns;
  * ``axil_clk`` 0.362 ns;
  * clock-pin slew at tt 129.7 ps at most, 0 of 7,888 pins over;
  * in shift mode, 0.511 ns against 1.2 ns.

* ``electrical`` passed at every corner: no slew, load or fanout pin over.
* ``goals``: ``power_mw`` read 147.98 mW against 145.0 and stays open.
  ``clock_power_mw`` read 10.71 mW against 13.0 and passed.
* The rest passed: equivalence, the bench on both netlists, coverage,
  mutants, crossings, gate-level simulation, antennas, the grid, IR drop
  (0.051% on VDD), routing, LVS, and DRC with the density rules.
* Our own checks passed on the same database:

  * the floorplan and placement check, 47 of 47;
  * the scan shift simulation, 8 of 8 chains;
  * the four-state reset simulation;
  * the parent's floorplan view against the ECO revision's pins
    (``pin compare: PASS``);
  * the scan chain view, equal to the stitching report.

Power by group (``make power-table`` on the run's instance table):

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - mW
   * - SRAMs
     - 8
     - 85.11
   * - repeaters
     - 9,848
     - 27.75
   * - clock tree
     - 2,016
     - 10.71
   * - flops
     - 7,888
     - 11.79
   * - hold delay cells
     - 2,641
     - 1.68
   * - other logic
     - 27,508
     - 10.94
   * - total
     -
     - 147.98

The third and fourth rounds cost 0.44 mW over the second round's 147.54 mW:

* the 31 delay cells and 51 register buffers of the tree, 0.07 mW more in
  the tree;
* 0.21 mW more in repeaters;
* 0.17 mW more in hold cells, which met the later port registers.

The tree has 2,016 cells over 27 levels (``runs/lp_tree_report.txt``):
1,320 ``clkbuf_16``, 207 ``clkbuf_4``, 163 ``clkbuf_8``, 163 ``clkbuf_2``,
146 ``sdlclkp_4`` and 17 ``clkdlybuf4s25_1``. Its 1,220 leaf nets carry 6.5
sinks on average: 413 carry 4 or fewer and 48 carry 20 to 24. Insertion
delay (late, with the 5% derate, ``flow/clock_report.tcl`` on the run's
parasitics) runs from 4.881 to 8.411 ns at ss, 2.771 to 4.637 ns at tt and
1.836 to 3.045 ns at ff. At ss the free-running registers run from 4.881
to 7.174 ns, and the latest pin, at 8.411 ns, is a descriptor register
behind a queue entry's gate. The tree report's own port-register line
still uses the released definition.

Earlier stages rebuilt on the way
---------------------------------

This session changed inputs of the derivative's earlier stages. Each
stage that reran wrote the same output byte for byte, so nothing after it
reran:

* ``flow/lp/close_prepare.tcl`` now takes its edit scripts from
  ``ECO_PREPARE_EDITS``, and the round's settings file names them. Round
  2's first session reran at 12 threads, and its setup and hold steps
  reran. ``0_prepare_edit.odb``, ``1_setup.odb``, ``1_setup_critical.txt``,
  ``2_hold_ff.odb`` and ``3_hold_tt.odb`` equalled the first build's.
* The legalization of moved cells is one procedure now, ``legalize_only`` in
  ``flow/lp/clock.tcl``, for ``close_diodes``, ``close_tree``,
  ``close_drivers`` and ``close_balance``. That file is an input of the tree
  stage, which reran at 8 threads and wrote the same ``10_cts.odb``. Round
  2's first session and steps again wrote the same databases.
* Round 3's first session, rerun with the procedure at 3 threads outside
  make and at 12 in make, wrote the same ``0_prepare_edit.odb``.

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
     - 147.09 mW (round 1), 147.54 mW (round 2), 147.98 mW (round 4, the
       first database to meet every other target)

The goal stays in ``signoff/pending``. The best figure of the three
attempts is 147.09 mW, on a database that missed setup and the clock
targets. The figure of the database that meets every other target is
147.98 mW. What
limits it: the SRAMs draw 85.1 mW, 48.0 of it the specification's 6 mW a
macro; 27.3 mW are repeaters, 19.1 of them placement's on the wires between
the fixed pins, the SRAMs and the logic, which switch with random data in
every cycle; the tree's 10.5 mW are mostly its upper levels, ``clkbuf_16``
over nets of up to 2 mm from a clk pin on the west edge; the flops draw
11.9 mW. What is left
to try is placement along the data flow (the logic clumps south-west,
``runs/lp_routed.png``) and a tree with its upper levels on met4 trunks;
neither fits a closing round.

The routed layout of the fourth round is ``runs/lp_routed.png``, drawn by
``flow/layout_image.tcl`` with ``FLOW_BUILD=build/lp
IMAGE_ODB=build/lp/close/final/final.odb IMAGE=runs/lp_routed.png
QT_QPA_PLATFORM=offscreen``. The tree picture ``runs/lp_tree_leaves.png``
of the same database comes from ``flow/lp/tree_dump.tcl`` and
``scripts/tree_image.py`` (``clkbuf_16`` red, ``clkbuf_8`` blue,
``clkbuf_4`` green: 871, 145 and 204 leaf nets).
