Gated branches balanced, hold repaired one corner at a time
===========================================================

Run ``cts_gate_balance`` took the placed database of ``place_chain_ends``
(clean build) through ``flow/cts.tcl``, ``flow/hold.tcl`` and
``flow/global_route.tcl``. It replaced the tree of ``cts_axil_root``, whose
skew and hold repair had cost 0.84 ns of setup at 12.5 ns.

Cause
-----

A per-gate reading of the ``cts_axil_root`` tree at ss showed that each
gate's own flops lay within about 50 ps of each other, so the spread of
the descriptor branches came from the gates' clock pins. The builder had
put the 129 clock gates on a tree of their own in groups of four up to
1,366 um wide, and it delivered the clock to the 32 descriptor entry gates
(60 flops each) at 2.6 to 2.9 ns and to the small pointer gates at 4.0 to
4.3 ns. Behind their gates, the entry flops were clocked at 3.8 to 4.1 ns,
and the free-running flops at about 4.8 ns.

That early half of the registers pulled the mean clock arrival, from which
the port budgets count, to about 4.26 ns. A ``scan_out`` chain tail clocked
at 5.14 ns then missed its 10 ns output budget by 0.15 ns, and the port
registers spread 0.9 ns either side of the mean.

Second, hold was repaired with the slow and fast corners loaded together.
In that session ``axil_clk`` takes the slow corner's latency up to its gate
at the fast corner too, and the repair fixed hold misses of up to 1.9 ns
into the AXI4-Lite registers that sign-off, one corner at a time, does not
see. It inserted 5,644 buffers, and their legalization moved cells up to
214 um.

Fix
---

- The gate groups are held to 150 um and eight gates, and the tree's
  levels are balanced (``-macro_clustering_max_diameter 150
  -macro_clustering_size 8 -balance_levels``).
- After the tree, each clock gate whose flops run early gets ``clkbuf_2``
  cells chained in front of its clock pin. One buffer on each early gate
  measured 0.169 ns, and two more rounds brought every gate to within half
  that of the free-running flops' mean (228 buffers on 83 gates).
- Hold is repaired at ss in the tree stage, where setup at ss is seen, and
  again in a stage of its own with the fast corner alone. Setup repair is at
  ss alone.

Result
------

Late latency of the rising edge by group on the hold stage's database
(``flow/clock_report.tcl``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - group
     - ss min / mean / max (ns)
     - ss skew (ns)
     - ff skew (ns)
   * - SRAM clock pins
     - 4.650 / 4.850 / 5.202
     - 0.552
     - 0.222
   * - gated descriptor and pointer branches
     - 4.721 / 4.844 / 5.110
     - 0.389
     - 0.173
   * - AXI4-Lite registers
     - 4.645 / 4.656 / 4.736
     - 0.092
     - 0.054
   * - port registers
     - 4.605 / 4.865 / 5.140
     - 0.535
     - 0.251
   * - other free-running flops
     - 4.519 / 4.775 / 5.198
     - 0.679
     - 0.281
   * - all
     - 4.519 to 5.202
     - 0.683
     - 0.293

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS at 12.5 ns (ss)
     - at 12.0 ns (ss)
     - hold WNS
     - hold buffers
     - cell area
   * - ``cts_axil_root``
     - -0.840 / -11.364 ns
     - -1.340 / -65.979 ns
     - +0.032 ns (ff)
     - 5,644
     - 519,727 um2
   * - ``cts_gate_balance``
     - +0.214 / 0 ns
     - -0.286 / -1.522 ns
     - +0.223 ns (ss), +0.05 ns (ff)
     - 983
     - 495,749 um2

The 12.0 ns misses are left to the ECO revision. Global route had no
overflow, with met1 to met4 at 24%, 22%, 16% and 6% of their capacity,
and antenna repair needed five rounds and 400 diodes with no net left.
With route estimates at ss, setup was +0.16 ns and hold +0.18 ns, and one
net broke the 0.75 ns transition limit (0.79 ns).

The ff figures are from the hold stage's own session. The hold buffers
inserted at ff were not timed at ss before global route.
