Derivative, second attempt: clock gates from synthesis, and the tree's long nets
================================================================================

The first build of ``weald_iov_lp`` (``runs/lp_place_tree.rst`` and
``runs/lp_route_close.rst``) signed off at 151.79 mW against the goal of
145.0 mW. This second attempt goes after the flops and their leaves, the
part of the power that placement and the tree had left alone. Every figure
is at 12.0 ns, at ss_100C_1v60 unless it says otherwise.

Diagnosis
---------

Sign-off's instance table of the first build, with each flop traced from
its clock pin through the tree's buffers to either the clk pin or a clock
gate (a script over the round's netlist, ``weald_iov.v``):

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - power
   * - on the free-running clock
     - 3,685
     - 16.02 mW
   * - behind a clock gate
     - 4,203
     - 0.95 mW

A free-running ``sdfxtp_1`` draws about 4.3 uW whether its data moves or
not, since its clock pin switches in every cycle, and each also loads a
free-running leaf of the tree, whose buffers drew 10.9 of the tree's 11.6
mW. Of the 3,685, 2,103 are registers with a load enable that synthesis
had turned into a multiplexer in front of a plain flop. The workload's own
activity (sign-off's ``activity.tcl``, toggles per second of each flop's
``Q``) shows which of those enables are rarely true:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - ``Q`` toggles a cycle
     - enable
   * - ``u_release.entry_data``, ``entry_first``, ``entry_bad``
     - 1,040
     - 0
     - written only while the link holds a beat back
   * - ``beat_desc_a``/``_b``, ``u_compare.read_desc_*``, ``u_compare.txn_desc_*``
     - 360
     - 0.136
     - loaded once a transaction
   * - ``u_ingress_*.skid_entry[1]``
     - 262
     - 0
     - second skid entry, written only while both are held
   * - ``u_ingress_*.skid_entry[0]``
     - 262
     - 0.489
     - loaded in nearly every cycle
   * - ``push_*``
     - 32
     - 0.155
     - loaded once a transaction
   * - ``readout_data``, ``skew_limit``
     - 48
     - 0
     - register interface
   * - ``rel_data``, ``rel_parity``, ``u_ingress_*.crc_state``
     - 208
     - about 0.49
     - loaded in nearly every cycle

Fix
---

Synthesis now gives the registers of ``flow/lp/clock_gates.txt`` a clock
gate in place of their enable (``flow/synth.tcl`` with
``SYNTH_CLOCK_GATES``): Yosys's ``clockgate`` with the kit's
``sdlclkp_4``, the cell behind ``weald_clock_gate``, and its test enable
``SCE`` connected to ``scan_en`` as the RTL's gates have it, so that every
flop shifts in scan. ``clockgate`` takes every register with an enable in
the module whatever the selection, so the registers not listed first get
their enable as a multiplexer (``dffunmap -ce-only``), which mapping gives
them anyway. The list leaves out the registers whose enable is true in most
cycles, where a gate would save nothing.

Synthesis made 17 gates (``u_synth_clock_gate_0`` to ``_16``) over 1,742
flops: 36,497 cells against 40,602, 146 clock gates against 129, the same
7,888 flops. The released synthesis, run without ``SYNTH_CLOCK_GATES``,
wrote a ``synth.v`` equal to release 1.0's byte for byte (sha256
``d9f5a3ca...``), so ``make signoff`` still builds the released pair as
released.

The tree stage's far-sink split and slew sizing now act on the nets of the
clock tree alone (``clock_tree_nets`` in ``flow/lp/clock.tcl``, traced from
the clk pin through clock buffers and gates): rerun on the first build's
placement, the stage made 58 far-sink buffers where it had made 67, and 77
upsizings where it had made 168.

Estimates before routing
------------------------

``make power-estimate`` (the workload's simulated activity on the stage's
netlist, estimated parasitics), in mW. The first build's figures are those
of ``runs/lp_place_tree.rst``.

.. list-table::
   :header-rows: 1

   * - group
     - first build, ``11_hold``
     - 13 gates, 1,448 flops, ``11_hold``
     - 17 gates, 1,742 flops, ``11_hold``
     - first build, ``12_grt``
     - 17 gates, ``12_grt``
   * - SRAMs
     - 84.96
     - 84.96
     - 84.96
     - 84.96
     - 84.96
   * - repeaters
     - 22.92
     - 23.18
     - 23.26
     - 26.22
     - 26.51
   * - clock tree
     - 11.77
     - 9.86
     - 10.05
     - 12.32
     - 10.48
   * - flops
     - 16.95
     - 12.71
     - 11.87
     - 17.08
     - 12.04
   * - hold delay cells
     - 0.43
     - 0.50
     - 0.92
     - 0.46
     - 1.00
   * - other logic
     - 11.09
     - 10.64
     - 10.69
     - 12.31
     - 11.85
   * - total
     - 148.11
     - 141.85
     - 141.76
     - 153.35
     - 146.84

The gates took 5.1 mW off the flops and 1.7 to 1.8 mW off the tree. The
second skid entry and the push request saved 0.84 mW more in the flops, but
the hold cells rose by 0.42 mW: the second skid entry captures the input
data ``a_data``/``b_data`` straight from the pins, and behind its gate it is
clocked later than the port reference, so hold repair put 266 delay cells
on those pins' paths, which switch with the data in every cycle. The two
lists come out within 0.1 mW of each other, which is within the spread
that any netlist change brings to placement.

At the first build's offset from global route to sign-off (-1.56 mW), the
second attempt would sign off at about 145.3 mW: at the goal, not under it.

Where the rest goes
-------------------

The repeaters at global route (26.5 mW) traced back through each buffer
chain to the cell that drives it: 9.8 mW hang on the outputs of logic
gates, 5.3 mW on ``u_compare.capture_a`` and 1.7 mW on ``capture_b`` (the
SRAM read data, compared), 4.3 mW on ``u_ingress_b.write_data`` and 1.2 mW on
``u_ingress_a.write_data`` (the SRAM write data) and 1.1 mW on ``out_data``.
These are the wires between fixed pins and fixed SRAMs, switching with
random data in every cycle.

The tree's 47 ``delaybuf*`` cells, the builder's insertion delay, drew 1.4
mW at the full clock rate.

The tree's long nets
--------------------

The first build failed sign-off's electrical check on clock nets as well:
``clknet_5_27_0_clk_regs``, a ``clkbuf_16`` driving 10 leaf buffers 1.4 mm
across, read 0.91 ns at their inputs against the 0.75 ns limit. In the
second attempt's global route the root net from the pin's buffer to the
tree's root, 1.9 mm, read 0.86 ns, and ``clknet_4_7__leaf_clk_regs``, a
``clkbuf_16`` at the south end of its 16 leaf buffers 1.06 mm tall, read
1.01 ns. The tree stage's estimate had put that net at 0.67 ns and the root
at 0.82 ns: its clock wires are estimated on met3 (``set_wire_rc -clock``),
while their global routes also use met1 and met2.

Four changes to the tree stage were tried on the second attempt's
placement (the first on the first build's), each judged by
``flow/lp/tree_report.tcl`` at ss on placement estimates; none of them is
in the flow:

.. list-table::
   :header-rows: 1

   * - trial
     - free-running skew
     - port registers, largest deviation from the mean
     - result
   * - none (second attempt as routed)
     - 0.981 ns
     - 0.415 ns
     - root and one leaf net over the limit at global route
   * - far loads of a slow tree net (half the reach and beyond) on a buffer
       of their own (first build's placement)
     - 1.337 ns (0.914 without)
     - 0.604 ns
     - rejected: the far loads gain a stage that the near ones don't
   * - both halves of a slow tree net on a buffer each, three passes
     - 1.645 ns
     - 0.707 ns
     - rejected: the passes stack up to three stages on some branches
   * - no insertion delay (``-no_insertion_delay``), so that the gated
       branch balance alone delays the gates
     - 1.088 ns
     - not counted
     - rejected: the gated branches came out 0.7 to 2.3 ns later than the
       free-running mean of 4.72 ns, not earlier, and hold read -2.34 ns
       before repair
   * - two ``clkbuf_16`` in series on the root net, and the driver of each
       slow tree net moved to the centre of its loads
     - 1.153 ns
     - 0.343 ns
     - worst clock-net slew at global route 0.76 ns (1.01 without), but
       setup -0.70 ns and hold -0.30 ns there (-0.23 and -0.12 without),
       and 0.85 ns more insertion delay; kept for the next attempt, not
       yet in the flow

Global route, routing and the first closing round
-------------------------------------------------

``make lp-route`` at 8 threads (the placement stages now run at 8 as well,
``LP_PLACE_THREADS``): global placement, scan stitching and placement took
8 minutes, where the first build took 86 at 4 threads, and placement found no
setup violation to repair (worst slack +0.34 ns). The tree stage ended at
+0.31 ns, and hold at ff and tt left +0.07 and +0.16 ns.

Global route ended without overflow (17.3% of the resources used), but
with setup at -0.23 ns (``axil_phase``, whose register sits on a late leaf,
and ``u_ingress_b.crc_state``), hold at -0.12 ns and 30 slew pins over the
limit that are not antenna diodes: the tree's root net (0.86 ns) and the
leaf buffers under ``clknet_4_7__leaf_clk_regs`` (1.01 ns), both clock nets
that no stage repairs, and a few SRAM pin drivers. The flow's rule is to
start detailed routing only with none of those; this build was routed
anyway, to measure its power in sign-off, and is not a release candidate.

Detailed routing took 36 minutes to no router violation, and the antenna
rounds that followed (98, 15 and no net violations) about 15 more. The padding stage moved one cell beside a tie
cell and routed again.

The first closing round (``ECO_SLEW_MARGIN=40``) read, on the routed
database's extracted parasitics at ss:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - slew pins
     - cells touched
   * - repair at ss
     - -0.897 / -0.136 ns
     - -0.667 / +0.050 ns
     - 1,637 / 67
     - 3,061
   * - hold at ff
     - +1.163 / +1.163 ns
     - -0.084 / +0.050 ns
     - 0 / 0
     - 214

Setup stopped at -0.136 ns on ``axil_phase``, which no sizing reaches, since
its register is clocked late. Hold repair in the ss session left -0.302 ns
on the scan-enable paths into ``u_compare.capture_a[*]/SCE``. The round
changed 7,188 nets, and its detailed route took 94 minutes to reach no
violation.

The round's routing took 2 hours 34 minutes with two antenna rounds (138
and 12 net violations found, none after), and wrote ``final.odb`` and the
GDS.

Power in sign-off
-----------------

``signoff run signoff/weald_iov_lp.toml --only power,goals --out
build/signoff/lp2_power -j 3`` on that round's database (the whole run was
started and stopped when the session had to land) gave::

  fail power_mw: 148.19 (at most 145)

and ``clock_power_mw`` 10.07 mW against the goal of 13.0. The goals check
also reported the figures that only a whole run measures as missing, as it
should in a partial run. Grouped by ``make power-table`` with the classes of
the round's database, in mW at 12.0 ns on the workload:

.. list-table::
   :header-rows: 1

   * - group
     - ``weald_iov_eco``
     - first attempt, round 1
     - second attempt, round 1
   * - SRAMs
     - 85.11
     - 85.11
     - 85.11
   * - repeaters
     - 22.81 (7,858)
     - 26.36 (8,736)
     - 29.07 (9,814)
   * - clock tree
     - 18.77
     - 11.63
     - 10.07 (1,920 cells)
   * - flops
     - 19.06
     - 16.97
     - 11.72
   * - hold delay cells
     - 0.51 (811)
     - 0.44 (837)
     - 1.04 (1,798)
   * - other logic
     - 11.96
     - 11.28
     - 11.17
   * - total
     - 158.22
     - 151.79
     - 148.19

The gates saved what the estimates said, 5.3 mW in the flops and 1.6 mW in
the tree. The repeaters and hold cells gave back 3.3 mW of it against the first
attempt: it started from setup at
-0.90 ns and hold at -0.67 ns on the routed parasitics, and 1,637 slew pins
under a 40% slew margin, and the database it wrote has 865 more repeaters
than global route had (9,814 against 8,949; 29.07 mW in sign-off against
26.51 mW in the estimate there) and 213 more hold cells. The estimate at global route read 1.35 mW under sign-off here,
where it read 1.56 mW over in the first attempt, since that round changed
far less. So the second attempt misses the goal by 3.2 mW. The next attempt
has to reach the routed database with timing and slews already met, so
that the rounds add little.
