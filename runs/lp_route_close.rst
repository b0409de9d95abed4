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
