Clock tree and first global route
=================================

``flow/cts.tcl`` builds one tree from ``clk`` on the placed database. It
covers the divider's clock gate, the 128 descriptor and pointer gates with
their branches, and the free-running flops. The 16 SRAM clock pins are taken
off ``clk`` before the tree and each is then put on the leaf net of
free-running flops whose buffer is nearest (``reports/sram_clock_leaves.txt``),
so the macros are clocked with their write registers and read capture flops.
After the tree the constraints are read again with ``clock_tree_built`` set,
setup is repaired in func mode with 0.5 ns in hand for the 12.0 ns revision,
and hold with ``scan_en`` let go so that the shift paths are held as well.
Both corners are loaded for the repair. ``flow/clock_report.tcl`` gives the
late latency of every clock pin by group at one corner.

Stock tree
----------

The first tree, built with the tool's defaults, was unusable:

.. code-block:: text

   Clock clk
      5.85 source latency push_queue_b[0]$_DFFE_PP_/CLK ^
     -3.47 target latency u_queue_b.g_queue[5].g_entry[0].u_gate_entry.u_gate/CLK ^
   worst slack max -15.13
   worst slack min -8.18

Two faults lay behind it. The tree builder warned ``CTS-0179 No paths found``
for every AXI4-Lite register: with ``axil_clk`` defined on the divider's gate,
the timer sees no ``clk`` path through the gate, and the latency balancing
put 25 delay buffers (5.2 ns) in front of that gate. The AXI4-Lite registers
were clocked at 10.5 ns against about 5.8 ns elsewhere. Second, the ``clk``
port, driven by the SDC's ``buf_4``, drove the wire to the tree's root in the
middle of the die (0.44 pF, 1.87 ns of slew, 1.4 ns of delay).

The flow now deletes ``axil_clk`` while the tree is built, which the
constraints bring back after it, and puts a ``clkbuf_16`` beside the ``clk``
pin once the tree stands (put in before, it makes the tree builder skip the
net, ``CTS-0105``).

Repair with the test pins free
------------------------------

Read with ``scan_en`` and ``scan_mode`` free, as placement reads the
constraints, the repair spent itself on paths that no mode has: the 10 ns
scan enable budget against 12.5 ns (-5.7 ns at ``rel_data[115]/SCE``) and the
reset bypass mux (-1.2 ns of removal at ``axil_phase``). Setup is therefore
repaired with both pins held low as sign-off's func mode holds them, and only
``scan_en`` is let go for slew repair and hold repair.

The reset inputs' delay counted from the registers' mean clock arrival while
their 5 ns bound ignores clock latency, so after the tree both synchronizer
inputs missed by 0.41 ns. The func SDC now gives those two inputs a delay
from the clock edge itself.

A ``repair_clock_nets -max_wire_length 500`` after the tree, tried against a
0.85 ns slew at a few leaf buffers, added 35 buffers on 20 trunk wires and
spread the free-running flops from 5.44 to 7.15 ns at ss. It was dropped.

Result
------

Late latency of the rising edge by group on the database of run
``cts_axil_root`` (``flow/clock_report.tcl``, after repair; port registers
are those within four cells of a port):

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - ss_100C_1v60 min / mean / max (ns)
     - skew (ns)
     - ff_n40C_1v95 min / mean / max (ns)
     - skew (ns)
   * - SRAM clock pins
     - 16
     - 4.650 / 4.851 / 5.203
     - 0.552
     - 1.896 / 1.970 / 2.118
     - 0.222
   * - gated descriptor and pointer branches
     - 4128
     - 4.238 / 4.667 / 5.604
     - 1.366
     - 1.666 / 1.839 / 2.202
     - 0.536
   * - AXI4-Lite registers
     - 25
     - 4.078 / 4.092 / 4.170
     - 0.092
     - 1.606 / 1.615 / 1.660
     - 0.054
   * - port registers
     - 225
     - 4.065 / 4.769 / 5.140
     - 1.075
     - 1.599 / 1.919 / 2.081
     - 0.482
   * - other free-running flops
     - 3510
     - 4.519 / 4.776 / 5.198
     - 0.679
     - 1.833 / 1.935 / 2.114
     - 0.281
   * - all
     -
     - 4.065 to 5.604
     - 1.539
     - 1.599 to 2.202
     - 0.603

The SRAM pins sit within the free-running flops' spread at both corners. The
port registers spread 1.08 ns at ss, so some lie more than 0.5 ns from their
mean, which sign-off's clock check with macros does not allow.

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS at 12.5 ns (ss)
     - WNS / TNS at 12.0 ns (ss)
     - hold WNS (ff)
     - cell area
   * - ``place_chain_ends`` (ideal clocks)
     - +0.410 / 0 ns
     - -0.090 / -0.214 ns
     - +0.291 ns (ss)
     - 448,071 um2
   * - ``cts_axil_root``
     - -0.840 / -11.364 ns
     - -1.340 / -65.979 ns
     - +0.032 ns
     - 519,727 um2

The ``cts_axil_root`` figures come from single-corner reports
(``flow/place_report.tcl`` with ``STAGE=cts``) that read the func SDC with
the reset fix above. A clean build (``FLOW_BUILD=build/flow_clean``, synthesis
to placement in 18 min, then the tree in 6 min) with that fix gave the same
slacks and 519,727 um2, since the fix only removes the reset misses before
repair (worst setup after the tree -0.07 ns in place of -0.45 ns).

The tree is still too skewed. Hold repair inserted 5,644 buffers (+1% of
area in the tool's count, 71,700 um2 of cells in all with the tree and
repair), and
legalizing them moved cells up to 214 um. Setup had 10 endpoints under the
0.5 ns margin before hold repair and none in ``u_compare``; after it the
worst path is ``u_compare.txn_desc_b[45]`` to ``u_compare.cause_side`` at
-0.84 ns (12.5 ns). The descriptor branches spread over 1.3 ns, since each
gate's 60 flops lie some 280 um apart on average and get one buffer level.
With both corners loaded, a clock generated on the divider's gate also takes
the slow corner's latency up to the gate at the fast corner, so the repair
session shows hold misses of up to 1.9 ns into AXI4-Lite registers that a
fast-corner session alone does not (+0.032 ns there).

Global route
------------

``flow/global_route.tcl`` ran on the tree of the run before
``cts_axil_root`` (same flow, with the trunk buffers above). With 0.45, 0.3,
0.2 and 0.15 of met1 to met4 held back, a test route overflowed by 161 in the
row of global cells across the top edge of SRAM A0 (y 972.9 to 979.8 um,
x 400 to 800 um), where its read pins are, by one track in each cell. With
0.35, 0.2, 0.1 and 0.05 it routed with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            714033        174839           24.49%             0 /  0 /  0
   met2            752766        171164           22.74%             0 /  0 /  0
   met3            649464        107048           16.48%             0 /  0 /  0
   met4            410836         26894            6.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4301660 um

Antenna repair then needed five rounds, 4,197 diodes and 1,020 jumpers, and
left one net. Diodes landed on SRAM ``dout1`` nets, which now break the
macro's 4-load fanout and 0.03 pF limits (``dout1[10]`` of A2 carries 27
loads). Setup at global route was -3.28 ns (TNS -183.5 ns) and hold -2.16 ns
in the two-corner session.

Not done
--------

Detailed route, fill, ``final.odb`` and the GDS were not run, so sign-off
was not run on a routed database. ``flow/detail_route.tcl`` and
``flow/stream_gds.py`` exist; the stream script was tried on a DEF of the
placed database (312 cells, the PDN's via cells kept). The tree needs less
skew before routing is worth its time: the descriptor branches want a
buffer level of their own or a tighter placement, and hold repair should run
in a fast-corner session alone. The SRAM ``dout1`` nets want their diodes
kept off (or a diode cap budget), and the chain tails still leave
``scan_out`` near its budget.
