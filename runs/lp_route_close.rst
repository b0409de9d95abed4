Derivative: routing and the closing rounds
==========================================

The derivative's global-route database of ``runs/lp_place_tree.rst`` was
routed by the released flow's ``flow/detail_route.tcl`` at 8 threads and
closed by the ECO round's script, ``eco/eco_round.tcl``, on the routed
database at 12.0 ns with extracted parasitics.

Detailed routing
----------------

Detailed routing took 36 minutes to no router violation, and three rounds
of antenna repair (115, 7 and 1 violations found) another 33, ending with
no antenna violation (stage 13, 1 hour 10 minutes in all, from 12:01 to
13:10 on the machine's clock).

The first closing round then stopped in its first legalization::

  [WARNING DPL-0011] Padding check failed (1).
   u_queue_b.u_sram0.u_sram_39
  [ERROR DPL-0033] detailed placement checks failed.

The antenna repair of the routing stage had put diode ``ANTENNA_4776``
against that ``conb_1`` tie cell, since no padding is set in that session,
and the round's legalization, which holds every unchanged cell, could not
move it. A stage of the derivative's own, ``flow/lp/route_padding.tcl``,
now follows routing: it legalizes the cells within a site of a tie cell
with the rest held, removes their nets' wires, and routes again (1 cell,
1 net, 11 router violations after the first pass and none after the
second, no antenna violation). The closing rounds start from its
database, ``13_route_padding.odb``.

Before that, the first attempt of the round had stopped in its repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_queue_a.g_queue\[6\].u_gate_read_ptr.u_gate/GATE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_queue_a.g_queue\[6\].u_gate_read_ptr.enable

The round holds the tree's cells, the clock gates included, so repair could
not buffer a gate's enable net. ``ECO_FREE_GATES=1`` now leaves the gates'
cells free in the derivative's rounds, while the cell lists still bar every
gate as a target. The released revision's round runs without it, and the
changed script rebuilt round 1 of ``weald_iov_eco`` from the released base
(``make eco-round-1 ECO_BUILD=build/eco_proof``, 19 minutes at 8 threads):
``1_setup.odb``, ``2_hold_ff.odb``, ``3_hold_tt.odb``, ``final.odb``,
``final.def`` and ``weald_iov.v`` equal run ``eco_round_1``'s byte for byte,
and the extracted SPEF differs only in its ``*DATE`` line.

First closing round
-------------------

The round's own figures at 12.0 ns (``build/lp/close/round_1/reports``),
before and after each step, with the parasitics extracted from the step's
input:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - slew pins
     - cells touched
   * - repair at ss
     - +0.281 / +0.281 ns
     - -0.065 / +0.053 ns
     - 1,196 / 17
     - 229
   * - hold at ff
     - +1.171 / +1.171 ns
     - -0.081 / +0.050 ns
     - 0 / 0
     - 25
   * - hold at tt
     - +0.919 ns
     - +0.093 ns
     - 0
     - 0

Its routing step took 29 minutes with two antenna rounds, and the round
wrote ``final.odb``, ``final.def``, ``final.gds`` and the netlist.

Sign-off of the first round
---------------------------

``signoff run signoff/weald_iov_lp.toml -D lp=build/lp_r1 -j 12`` on that
round's database (``build/lp_r1`` links the derivative's netlist, kit views
and ``close/final`` to round 1) took 50 minutes and ended::

  SIGNOFF FAIL weald_iov_lp (not signed off): 26 passed; failed: clocks, electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

What failed::

  FAIL  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 315 pins over; worst u_queue_b.u_sram1.g_din[18].u_drv_din0/A 1.327 ns (at most 0.75), ANTENNA_814/DIODE 1.327 ns (at most 0.75)
        fail slew/func/tt_025C_1v80: 49 pins over; worst u_queue_b.u_sram1.g_din[18].u_drv_din0/A 0.9219 ns (at most 0.75), ANTENNA_804/DIODE 0.9219 ns (at most 0.75)
  FAIL  clocks       10 of 13 items passed
        fail port_skew/func/ss_100C_1v60/clk: 0.55605 ns (at most 0.5), u_release.entry_data[5][67]$_DFFE_PP_/CLK at 4.035, mean 4.591; 121 of 1494 port registers over
        fail slew/func/tt_025C_1v80: 256.21 ps (at most 150), u_ingress_b.txn_slot[4]$_DFFE_PP_/CLK; 4 of 7888 pins over
  FAIL  goals        7 of 8 items passed
        fail power_mw: 151.79 (at most 145)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for weald_iov_lp: run once with --record, and commit it

Setup (+0.270 ns at ss), hold (+0.030 ns at ff), crossings, the bench on
both netlists, equivalence, routing, antennas, the grid, IR drop (0.05%),
LVS and DRC with the density rules passed. The clock tree goal passed at
11.63 mW, and power came to 151.79 mW. The round's repair saw 17 slew
pins left on the parasitics of its input, but its own rerouted wires and
diodes brought 315 back at ss, on long nets into the SRAM pin drivers: the
released base needed its whole closing round, with repeaters halfway along
the long wires, for the same misses. The port registers under the release
pins are clocked 0.56 ns before the registers' mean at ss, because the
derivative's tree is balanced by the builder and the gates' buffers alone,
without the released closing round's clock edits. Both are left for the
next rounds; the sign-off misses stand in ``signoff/pending``.

Our own checks on the round's database: the floorplan and scan check
passed 47 of 47, the scan shift simulation 8 of 8 chains, the scan chain
view equals the stitching report in every position, and the floorplan view
check found the die, the 580 pins and the eight SRAMs equal to the ECO
revision's.

Power in sign-off
-----------------

Sign-off's instance table of the round, grouped by ``scripts/power_groups.py``
with the classes of the round's database, against the ECO revision's own
table (``runs/lp_baseline.rst``), in mW at 12.0 ns on the workload:

.. list-table::
   :header-rows: 1

   * - group
     - ``weald_iov_eco``
     - ``weald_iov_lp``, round 1
   * - SRAMs
     - 85.11
     - 85.11
   * - repeaters
     - 22.81 (7,858, 1,528 of them ``buf_1``)
     - 26.36 (8,736, none ``buf_1``)
   * - clock tree (``clock_power_mw``)
     - 18.77 (2,515 cells)
     - 11.63 (1,466 cells)
   * - flops
     - 19.06
     - 16.97
   * - hold delay cells
     - 0.51 (811)
     - 0.44 (837)
   * - other logic
     - 11.96
     - 11.28
   * - total (``power_mw``)
     - 158.22
     - 151.79

By the stage that inserted them (instance-name prefix), the derivative's
repeaters are the kept repairs of global placement (``place*``, 6,548, 19.66
mW), long-wire repair at placement, global route and the closing round
(``wire*``, 1,386, 5.81 mW), the port buffers of placement (``input*`` and
``output*``, 545, 0.68 mW), slew and load repair (``load_slew*`` and
``max_cap*``, 241, 0.19 mW), and 16 others (0.01 mW).

The estimate at global route (153.35 mW) read 1.56 mW above this, as it
did on the released flow (1.4 mW). The clock tree now has 930
``clkbuf_16``, 194 ``clkbuf_8``, 58 ``clkbuf_4``, 155 ``clkbuf_2`` and the
129 gates, over 14 levels, where the released tree had 1,244 ``clkbuf_16``
and 822 dummy loads over 18; its 949 leaf nets carry 8.3 sinks on average
(130 of them 20 to 24, 249 of them 4 or fewer), since the gated branches
keep small leaves. The leaves are drawn in ``lp_tree_leaves.png``
(``flow/lp/tree_dump.tcl`` and ``scripts/tree_image.py``; ``clkbuf_16`` red,
``clkbuf_8`` blue, ``clkbuf_4`` green), and the final layout in
``lp_routed.png`` (``flow/layout_image.tcl``). The tree report by level,
master and group, with the insertion delay and skew by group at each
corner and the hold cells, is ``lp_tree_report.txt``, from
``flow/lp/tree_report.tcl`` with the sign-off run's parasitics.
