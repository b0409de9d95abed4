Runs reset_chains and rebuilt_base: the current RTL from an empty build
=======================================================================

Both runs lay out the current RTL and constraints (the RTL of commit 45ead10,
the constraints of commit facf0b0) for the base, ``weald_iov`` at 12.5 ns,
in a checkout whose ``build/`` began empty, at the pinned thread counts
(four through global routing, eight after). They share stages 2 to 19 and
differ in ``20_close_final``.

Stages 2 to 19
--------------

``make route-eco`` at commit 707f979, then ``make gds`` at commit 3368a57,
whose changes touch only the reset-tap part, which no session before
``20_close_final`` lists. The databases were written at (UTC, 29 December):
synthesis and floorplan 14:43, global placement 14:49, placement 14:55,
clock tree 15:00, hold 15:01, global route 15:14, detailed route 15:54
(0 violations after four iterations and an antenna round),
``16_eco_typical`` 16:13, ``17_close_slow`` 16:44, ``18_close_fast``
16:54, ``19_close_typical`` 16:55.

The closing stages found what run ``closing_copies`` found on run
``reset_closure``'s routing (``closing_order.rst``): ``17_close_slow``
began at -0.70 ns of setup at ss, moved 38 late port registers onto 12
copies of earlier leaves, and rerouted ``u_queue_a.u_sram0.u_sram/dout1[0]``
(32.14 fF) with 66 nets around it. So the fresh build repeats the earlier
one through these stages.

Before ``17_close_slow`` ran, the reset-tap part was tried alone in a
scratch folder on ``13_route.odb`` (``flow/route_eco.tcl`` with
``CLOSE_PARTS=reset``). Its session stopped in the repair with EST-0104
(inconsistent parasitics state) after the part removed cells, so the part
now ends with the placement estimates and the SPEF read again; the second
try routed to the end.

Run reset_chains
----------------

``20_close_final`` with the parts guard, repair, macro, macrodiodes, reset
and leafsplit (commit 3368a57). The reset part of that commit puts the new
chain's first repeater at the tapped net's driver, keeps the old chain's
first repeater on its net as a dummy load, and takes no chain that makes
another load of the tapped net more than 10 ps later on the placement
estimates. Its notes:

- ``u_axil_rst_sync`` stage and ``axil_phase``: from +0.112 to about
  -0.136 ns from clk's mean at ss, on ``clknet_1_0_1_clk_regs`` through
  four clkbuf_8 (15 chains tried, every one with the other loads +0.000 ns);
- ``u_core_rst_sync`` stage: from +0.143 to about -0.060 ns, on
  ``clknet_3_1_0_clk_regs`` through three clkbuf_8.

The first attempt of the stage stopped with signal 11 in the route step's
antenna repair (``grt::RepairAntennas::setDiodeLoc``, in
``dbInst::getBBox``). The macrodiodes part had removed one of the 3,975
diodes, named ``ANTENNA_1`` to ``ANTENNA_3975``, and the repair names its
next diode after the count, a name then taken. The part now numbers the
diodes left 1 to n again, as the derivative's edits already did (commit
aa3e318). That code runs only in the macrodiodes part, so the stamps of
stages 17 to 19 were written again with the flow's own stamp commands
rather than those stages run again. The second attempt renumbered one
diode and ran through ``21_close_wires``, fill and the GDS (17:43).

``make signoff-base SIGNOFF_FLAGS=--record`` was stopped once DRC was
running, since ``clocks`` had failed. Read until then: lock, design, size,
structure, equiv, bench, crossings, coverage, placement, antenna, grid,
parasitics, electrical, corners, slack (42 of 42), power, macros, rtl, ir,
constrained, sdc, gatesim, routing, mutants and LVS passed. ``clocks``
failed:

- port skew 0.507 ns at ss at ``u_ingress_a.port_beat[45]`` (5.538 ns
  against the mean of 5.031 ns), 8 of 1,510 port registers over;
- clock-pin slew 160.58 ps at tt at ``axil_phase`` and the AXI4-Lite
  stage, at the end of the new chain's last segment.

``port_beat[45]``'s clock passes both tapped nets. On the flow's own
extraction at ss, from ``19_close_typical`` to ``20_close_final``, its leaf
came 20 ps later: 10 ps on ``clknet_3_1_0_clk_regs``, whose wire was
routed again for the new pin, and 10 ps more on ``clknet_5_5_0_clk_regs``
below it. The estimates of the part had shown none of it.

``make eco`` on this base passed ``eco/check_eco.tcl``. ``signoff run`` of
the ECO revision with ``--only slack,clocks,electrical`` passed
``electrical`` and failed ``slack`` at 12.0 ns: setup -0.044 ns at ss from
the core reset's second stage to the enable of the clock gate
``u_queue_b.g_queue[1].u_gate_alloc.u_gate`` (2 of 16,311 endpoints), and
output setup -0.007 ns at ``axil_phase`` from the AXI4-Lite reset's second
stage; ``clocks`` failed as in the base (port skew 0.513 ns, 26 of 1,494
over). So the earlier taps did not close the ECO revision either, and
they broke two clock limits in the base. No session lists the part since.

Run rebuilt_base
----------------

``20_close_final`` with the parts guard, repair, macro, macrodiodes and
leafsplit (commit a4e70bc; the stage was started again by removing its
stamp, since the session's part list lives in ``flow/flow.mk``, which the
stamps do not hash), then ``21_close_wires``, fill and the GDS (18:36).
The leaf split took four nets, and the macro part took the one diode off
``dout1[0]`` (27.54 fF in the session) and renumbered one diode.

``make signoff-base SIGNOFF_FLAGS=--record`` at commit a4e70bc (18:37 to
19:36) ended ``SIGNOFF PASS weald_iov: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, and our own checks passed: floorplan 47
of 47, scan shift 8 of 8 chains, the four-state reset check and its bad
input. Its figures are in ``runs/signoff.csv``:

- setup +0.111 ns at ss (+1.035 ns at tt, +1.433 ns at ff), hold
  +0.033 ns at ff and +0.044 ns at tt, in both modes;
- port skew 0.476 ns at ss at ``u_ingress_a.port_beat[45]`` (0 of 1,510
  over), ``axil_clk`` 0.279 ns; clock-pin slew 144.48 ps at tt;
- SRAM output load at most 22.34 fF at ss (``u_queue_a.u_sram1`` ``dout1[3]``)
  against 27.56 fF; no slew, load or fanout pin over at any corner;
- 0 DRC with the density rules (DRC 1,678 s into the run), LVS clean,
  0 antenna, IR drop 0.050% on VDD;
- power 158.98 mW at tt on the workload, clock tree 18.79 mW, SRAMs
  83.63 mW;
- 39,097 synthesized cells, 59,042 placed, cell area 584,775 um2, 47.2% of
  the core.

After the sign-off only comments of ``flow/close_edits.tcl`` changed; the
build's stamps for stages 17 to 21 were written again for them with the
flow's own stamp commands, and no stage ran again. A first start of the
sign-off beside ``make eco`` was stopped within a minute: both makes wrote
the flow's stamps at once, one rewrote ``synth.hash`` with the same content
but a new date, and synthesis had begun again.

Its figures equal those that run ``closing_diodes``'s recorded sign-off had
written (``closing_order.rst``), so the fresh build repeats that run's
database as well.

The reset assertion paths, our own report (``flow/reset_paths.tcl``) on
the sign-off's parasitics at 12.5 ns:

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - setup
     - hold
     - clock gate enable setup
     - clock gate enable hold
   * - core reset
     - ss
     - +0.111 ns (``u_queue_b.g_queue[1].u_gate_alloc.u_gate/GATE``)
     - +2.350 ns
     - +0.111 ns
     - +4.461 ns
   * - core reset
     - ff
     - +4.072 ns
     - +0.765 ns
     - +8.022 ns
     - +1.539 ns
   * - AXI4-Lite reset
     - ss
     - +0.370 ns (``axil_phase``)
     - +1.526 ns
     - +5.287 ns
     - +5.502 ns
   * - AXI4-Lite reset
     - ff
     - +1.541 ns
     - +0.474 ns
     - +9.833 ns
     - +1.788 ns

The same database at 12.0 ns at ss, with the base's SDC alone (a figure,
not a check), reads -0.389 ns over 35 endpoints; the ECO round is what
closes that period.

The ECO round on it
-------------------

``make eco`` at commit a4e70bc ran one round (144 instances touched, 0.24%:
15 resized, 129 added, no flop). ``eco/check_eco.tcl`` failed it on one
fault: ``clock net clock_half_3_net changed``. The round's route step had
put the antenna diode ``ANTENNA_3996`` on that net, a leaf net that the
leaf split made in ``20_close_final``; the round's edits did not touch it,
so the router had rerouted its wire. So ``make eco`` stopped before the
revision's GDS and sign-off.

``signoff run signoff/weald_iov_eco.toml --only slack,clocks,electrical``
on the round's database passed ``clocks`` and ``electrical`` and failed
``slack`` at 12.0 ns, on the reset assertion paths alone:

- setup -0.037 ns at ss from ``u_core_rst_sync.stage2_n`` to
  ``u_ingress_b.crc_state[24]`` (3 of 16,311 endpoints, 0.079 ns in all);
- output setup -0.119 ns at ``axil_phase`` from ``u_axil_rst_sync.stage2_n``.

Hold passed, worst +0.034 ns. The ECO revision on the current RTL is not
signed off: its round breaks the frozen tree, and the two reset assertion
paths miss at 12.0 ns.
