Repair with extracted parasitics and a second routing
=====================================================

Run ``route_repair`` started from the routed database of
``route_first_pass`` with its fill removed (the database that
``flow/detail_route.tcl`` now writes as ``13_route.odb``) and went through
``flow/route_repair.tcl`` at ss and then at ff, a second global and
detailed route by the same two stages, ``flow/fill.tcl`` and the GDS. The
whole ``signoff`` run then ran on it with ``--record``.

What the repair did
-------------------

Each corner's session reads parasitics that a separate OpenROAD session
extracted with the kit's rules (max at ss, min at ff). In the same session,
``extract_parasitics`` left non-orthogonal wires behind, and the detailed
router later crashed on them (``DRT-1010`` on 79 nets).

.. code-block:: text

   ss: [INFO RSZ-0034] Found 428 slew violations.
       [INFO RSZ-0039] Resized 292 instances.
       [INFO RSZ-0038] Inserted 148 buffers in 309 nets.
       [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       [INFO RSZ-0032] Inserted 3 hold buffers.
   ff: [INFO RSZ-0046] Found 294 endpoints with hold violations.
       [INFO RSZ-0032] Inserted 294 hold buffers.

Legalization moved cells up to 198 um at ss and 161 um at ff. Cells held
``LOCKED`` around it, so that only new cells would move, left 126 overlaps.
Routing only the changed nets (1,343 of them) stopped with ``DRT-1231``, a
pin without access point on a reset net that was not touched, so the
repaired database is routed a second time from the start. Global route had
no overflow (met1 to met4 at 24%, 22%, 17% and 6%) and needed 78 diodes,
and detailed routing converged to no violation with one round of antenna
repair on 6 nets.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_first_pass``
     - ``route_repair``
   * - setup WNS, func, ss
     - -0.083 ns (``scan_out``)
     - +0.102 ns
   * - hold WNS, func, ss / tt / ff
     - -0.343 / -0.287 / -0.193 ns
     - +0.117 / -0.027 / -0.044 ns (26 and 106 endpoints, link input registers)
   * - slew over 0.75 ns, ss / tt / ff (pins)
     - 1,720 / 86 / 2, worst 1.747 ns
     - 990 / 279 / 263, worst 4.668 ns
   * - capacitance over the limit, ss (pins)
     - 4
     - 78
   * - port registers from the mean at ss
     - 0.784 ns
     - 0.569 ns
   * - clock-pin slew at tt
     - 320.5 ps
     - 318.6 ps
   * - clock skew, all clock pins, ss / tt / ff (``flow/clock_report.tcl``)
     - 1.221 / 0.746 / 0.469 ns
     - 0.986 / 0.605 / 0.395 ns
   * - placed cells, cell area, utilization
     - 54,187, 506,272 um2, 48.4%
     - 56,404, 514,076 um2, 48.5%

Timing improved, and the scan input and output misses are gone, but the
load misses grew. The worst of them are the 1-drive ``clkbuf_1`` cells that
``repair_design`` chose as repeaters on long wires (``wire20156`` drives 15
pins, most of them antenna diodes, with 256.7 fF against 81.5 fF). Those
repeaters were sized for the first routing, and the second routing gave
their nets new and longer wires, so a repair made before the final routing
does not hold after it. SRAM ``dout1`` pins still carry up to 76 fF against
27.56 fF.

The next round should repair the final routing itself and route only what
changed, with the nets of the ``DRT-1231`` pins cleared as well, keep the
1-drive buffers out of repeater duty, and buffer the SRAM ``dout1`` pins
beside the macro.

DRC (0), LVS, antennas, routing, gate-level simulation, equivalence, power
(152.3 mW) and IR drop (0.05%) passed as in the first pass. The verdict was
``SIGNOFF FAIL`` only because two rows of the pending list, for the
``scan_out`` budget and for the missing record, had nothing left under
them. They were removed, and ``runs/signoff.csv`` was written by this run
(``--record``). A run of ``--only slack,record,clocks,electrical`` with the
new list then gave ``OPEN`` for slack, clocks and electrical and a pass for
record, so every remaining miss stands on the pending list:

.. code-block:: text

   OPEN  clocks       10 of 13 items passed
   PASS  record       4 of 4 items passed
   figures: period_ns=12.5 setup_slack_ns=0.10196 hold_slack_ns=-0.04472
   SIGNOFF PARTIAL weald_iov (not signed off): 1 passed; open: slack, clocks, electrical

Not run or not judged
---------------------

DRC did not check density. SRAM timing and power rest on the typical
Liberty and are estimates. The own checks of ``make signoff`` were run one
by one on this database (floorplan check 47 of 47, scan shift 8 of 8
chains), not through ``make signoff`` from a clean checkout.
