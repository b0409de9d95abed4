Scan chain view and floorplan view check
========================================

Both checks ran at commit 6b28d9a, with their scripts in the working tree, on the released databases of runs ``close_channel`` (``build/flow``) and ``eco_round_1`` (``build/eco/final``), one OpenROAD thread each.

Scan chain view
---------------

``make scan-view-base`` and ``make scan-view-eco`` traced all eight chains and found each equal, position by position, to the base's stitching report::

   scan flops: 7888
   chain 0: 986 flops from scan_in[0] to scan_out[0]
   chain 0: order equals build/flow/reports/scan_chains.txt
   scan view: PASS, 7888 flops on 8 chains, written to build/handoff/scan_view/weald_iov_eco_scan_chains.txt

``make scan-view-bad`` wrote three copies of the base's final database with ``tests/cases/scan_view_faults.tcl``, and each failed on its own fault.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - what the check printed
   * - reordered
     - chain 4's flops 200 and 201 trade places, and the chain still closes
     - ``FAIL chain 4 position 200: traced u_queue_a.g_queue\[4\].entry\[65\]$_DFF_P_, report u_queue_a.g_queue\[4\].entry\[126\]$_DFF_P_`` and the same for position 201, nothing else
   * - swapped
     - chain 1's flops 300 and 600 trade SCD nets
     - ``FAIL 300 of 7888 scan flops are on no chain``, and 687 positions of chain 1 differ
   * - forked
     - chain 6's flop 50 takes its SCD from flop 10
     - ``FAIL chain 6: after skew_limit\[4\]$_DFFE_PN0P_ the shift path reaches 2 scan loads``

The scan shift simulation on the reordered copy ended ``scan shift: 8 passed, 0 failed`` in 385 s, because it checks each chain's length alone. This is why the view compares the order, and the shift simulation's weakness is listed in the integration notes.

Floorplan view check
--------------------

``make pin-compare-base`` held ``build/flow/final.def`` to ``build/eco/final/final.def`` and passed with 580 pins (2 supply) and 8 SRAMs. The ECO revision's own database, given as ``.odb``, passed too.
``make pin-compare-bad`` printed exactly one difference for each moved copy::

   DIFF pin a_data[0]: placed FIXED (190.210, 0.500) N, reference FIXED (189.750, 0.500) N
   DIFF SRAM u_queue_a.u_sram1.u_sram: placed FIXED (913.560, 598.560) N, reference FIXED (913.100, 598.560) N

A missing candidate ended ``pin compare: FAIL, the comparison did not run``.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - run time
   * - ``scan-view-base``, ``scan-view-eco``
     - pass, 8 chains of 986 flops each
     - 38 to 57 s each
   * - ``scan-view-bad``
     - all three copies fail as expected
     - 1 min 45 s to 2 min 32 s
   * - ``pin-compare-base``
     - pass
     - 8 to 13 s
   * - ``pin-compare-bad``
     - both copies and the missing file fail as expected
     - 21 to 26 s

No bad copy makes a flop be reached twice, since with one SCD pin per flop that needs a short between ``scan_in`` and a flop's output.
