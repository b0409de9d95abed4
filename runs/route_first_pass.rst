First routed pass and the whole sign-off run
============================================

Run ``route_first_pass`` is the first complete layout of the frozen RTL:
the placed database of ``place_chain_ends`` (clean build), the tree and
hold stages of ``cts_gate_balance``, global route, detailed route with
antenna repair, fill, and the GDS streamed from the final DEF by KLayout.
The flow is that of commit 18f0c1b, in which ``flow/detail_route.tcl``
still placed the fill itself. ``signoff run signoff/weald_iov.toml`` then
ran whole, in ``func`` and ``shift`` at all three corners, in 46 minutes
with ``-j 8``.

Routing
-------

Detailed routing converged in 40 minutes at 8 threads, from 32,430
violations after the first iteration to none. Two nets broke the antenna
rule after routing, and one round of repair (5 diodes) and rerouting left
none. The wires run 3.33 m in all, 1.26 m on met1, 1.20 m on met2, 0.72 m
on met3 and 0.15 m on met4, with 394,410 vias.

Sign-off
--------

.. code-block:: text

   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 1720 pins over; worst ANTENNA_904/DIODE 1.747 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_queue_a.u_sram0.u_sram/dout1[22] 108.1 fF (at most 27.56)
           fail slew/func/tt_025C_1v80: 86 pins over; worst clkbuf_leaf_72_clk_regs/A 1.059 ns (at most 0.75)
   FAIL  slack        35 of 42 items passed
           fail output_setup/func/ss_100C_1v60: -0.083209 ns, u_compare.capture_a[8]$_DFF_P_/Q to scan_out[6]; 5 of 197 endpoints miss
           fail hold/func/ss_100C_1v60: -0.34315 ns, scan_in[2] to u_compare.capture_a[5]$_DFF_P_/SCD; 5 of 16318 endpoints miss
           fail hold/func/ff_n40C_1v95: -0.19261 ns, scan_in[2] to u_compare.capture_a[5]$_DFF_P_/SCD; 246 of 16318 endpoints miss
   FAIL  clocks       10 of 13 items passed
           fail port_skew/func/ss_100C_1v60/clk: 0.78359 ns (at most 0.5), axil_phase$_DFF_PN0_/CLK at 5.781, mean 4.997
           fail slew/func/tt_025C_1v80: 320.53 ps (at most 150), readout_bank$_DFFE_PN0P_/CLK; 4 of 7888 pins over
   FAIL  structure    4 of 6 items passed
   ERROR record       runs/signoff.csv has no row for weald_iov
   SIGNOFF FAIL weald_iov (not signed off)

The shift mode has the same slew, capacitance and hold misses as func.
Register-to-register setup was met in both modes at every corner. The only
setup miss is ``scan_out`` in func mode.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, ss / tt / ff
     - -0.083 / +0.912 / +1.349 ns (``scan_out`` output budget)
   * - hold WNS, func, ss / tt / ff
     - -0.343 / -0.287 / -0.193 ns
   * - clock latency (mean at ss) and skew
     - 4.997 ns, 1.157 ns
   * - power, workload run at typical
     - 151.7 mW (83.7 mW of it the SRAMs at 6 mW each plus their Liberty)
   * - static IR drop
     - 0.05%, fed over the 62 VDD and 63 VSS pin shapes on met5
   * - utilization (cells, taps and SRAMs over the core)
     - 48.4%, 54,187 placed cells, 506,272 um2 of cells
   * - DRC, LVS, antenna, router markers
     - 0, clean, 0, 0

Causes
------

``structure`` failed on 22 AXI4-Lite inputs that the register map leaves
unread (address bits 1:0, write data 31:16 and their strobes) and on the
low bit of both responses, which OKAY and SLVERR share. These are listed
now under ``[[allow]]`` with that reason.

The slew and load misses come from the wires. Routed nets ran far longer
than the placement estimate that every repair used. One placement buffer's
net (``place14516``, 12 loads of which 11 antenna diodes) was routed in
1,127 um against a Steiner estimate of about 480 um, and extraction with the
kit's max rules gave it 0.210 pF of wire against an estimated 0.082 pF, so
1.75 ns of slew at ss. A reading of the final database with placement
estimates found 139 slew and load misses, and with sign-off's extraction
1,724.

The clock misses come from the tree's terminal branches in the sparse
parts of the die. ``clknet_5_10_0_clk_regs`` joins 11 leaf buffers spread
from the west edge to the north strip, and it was routed in 2,732 um with
1,150 um of it on met1 and met2, outside the clock's met3 to met4 range
(the global router's guides already held it there, most likely from its
antenna repair). Its leaf buffers saw 1.06 ns of slew at tt, and the
registers behind them, which include ``axil_phase`` and the reset
synchronizers at the west pins, were clocked 0.78 ns after the mean at ss.
The four registers over the 150 ps clock-pin slew are AXI4-Lite readout
registers beside SRAM row A, hung on an ``axil_clk`` leaf net that runs
480 um from its buffer.

The hold misses are of two kinds. The chain heads on the read-capture
flops beside SRAM A0, clocked late, see ``scan_in`` too early in both
modes. The other misses at tt and ff (mostly the input port registers of
both links) are under about 50 ps each, the step from estimated to
extracted clock latency. The ``scan_out`` setup miss is the same late
chain tail against the mean.

SRAM ``dout1[22]`` of A0 carries 108 fF against the macro's 27.56 fF limit,
so its capture flop is too far from the pin.

Clock tree with extracted parasitics
------------------------------------

``flow/clock_report.tcl`` on the final database with the sign-off run's
parasitics (late latency of the rising edge, with the 5% late derate):

.. list-table::
   :header-rows: 1

   * - group
     - ss min / mean / max (ns)
     - skew ss / tt / ff (ns)
   * - SRAM clock pins
     - 5.083 / 5.315 / 6.164
     - 1.082 / 0.631 / 0.390
   * - gated descriptor and pointer branches
     - 5.008 / 5.220 / 5.452
     - 0.444 / 0.230 / 0.144
   * - AXI4-Lite registers
     - 4.963 / 4.995 / 5.241
     - 0.278 / 0.187 / 0.131
   * - port registers
     - 4.943 / 5.329 / 6.070
     - 1.127 / 0.686 / 0.430
   * - other free-running flops
     - 5.019 / 5.268 / 6.158
     - 1.139 / 0.658 / 0.409

The gated branches stayed as balanced as the estimate said. The late tails
of the free-running flops, the SRAM pins and the port registers (up to
6.16 ns against 5.20 ns estimated) are the leaves behind the slow trunk
nets described above.

Not run or not judged
---------------------

DRC did not check density. The SRAM timing rests on the typical Liberty
with the plan's derates and is an estimate, as is SRAM power. IR drop was
judged with ideal supplies at the block's met5 pins. The run was made
without ``--record``, so ``record`` could not pass.
