Scan shift simulation
=====================

``make scan-sim`` flushes every scan chain of the placed database through
its gate netlist. ``scripts/scan_shift_sim.sh`` writes the netlist from the
database with OpenROAD's ``write_verilog``, builds the cell models from the
kit's typical Liberty with Yosys (``read_liberty`` without ``-lib``), and
runs ``scripts/scan_shift_tb.v`` in Icarus. The testbench holds ``scan_en``,
``scan_mode``, ``rst_n`` and ``axil_rst_n`` high and clocks ``clk`` at
40 ns. The functional inputs float, so unknown values reach the functional
logic and only the scan multiplexers keep them out of the chains.

Each chain gets one chain length of 0011 pairs, one chain length of
pseudo-random bits and then 32 zeros holding a single one. Every bit must
leave ``scan_out[k]`` exactly L cycles after it entered ``scan_in[k]``,
where L is the chain's length in the layout's scan report, and an X counts
as a mismatch. The report's header and its list of flops must agree for
each chain, and the lengths must add up to the scan flops in the database.
The script ends with a line such as ``scan shift: 8 passed, 0 failed`` and
fails on a missing file, a tool error, a time-out (``SCAN_SIM_TIMEOUT``,
1,800 s a step by default) or a missing closing line. On a failing chain
the testbench also searches lengths within 64 of the reported one for a
shift that explains every bit seen, and prints it (-1 when none does).

Models
------

``read_liberty`` leaves out the integrated clock gates, which the Liberty
describes by a statetable, so the testbench holds our own ``sdlclkp`` and
``dlclkp`` models: a latch open while ``CLK`` is low and an AND on its
output. The SRAMs are in no chain and get a stub with unknown read data.
The script adds a 1 ns delay to every flop output in the generated models,
so that a flop whose clock arrives a few delta cycles late, through a clock
gate or the clock tree, still takes its neighbour's old value. The models
without it gave the same result on the placed database, because every cell
on the clock path is a continuous assignment that settles before the flops
update, so the delay is a guard and not a fix.

Results
-------

The database is the placed ``9_place.odb`` (chains stitched by
``flow/scan_stitch.tcl``), with eight chains of 986 flops, 7,888 in all,
and the same run's ``10_cts.odb`` was flushed as well. Each chain compares
2,005 bits in 2,990 cycles.

.. list-table::
   :header-rows: 1

   * - database
     - chains passed
     - result
     - run time
   * - ``9_place.odb``
     - 8 of 8
     - pass
     - 298 s (netlist 2 s, compile 11 s, simulation 284 s)
   * - ``10_cts.odb``, after the clock tree
     - 8 of 8
     - pass
     - 271 s
   * - SCD nets of chain 2's flop 101 and chain 5's flop 301 crossed
     - 6 of 8
     - fail
     - 302 s
   * - chain 3's flop 501 fed from flop 499
     - 7 of 8
     - fail
     - 323 s
   * - ``9_place.odb`` with a 90 s time-out a step
     - 0 of 8
     - fail (``vvp`` status 124)
     - 106 s
   * - database path that does not exist
     - 0 of 8
     - fail
     - 0 s

The two bad databases come from ``tests/cases/scan_chain_faults.tcl``.
``make scan-sim-faults`` builds and simulates both in about 10 minutes and
expects exactly the closing lines below, so a run that fails for another
reason (a tool error gives ``0 passed, 8 failed``) does not count as
caught. With the nets crossed,
``scan_in[2]`` reaches ``scan_out[5]`` through 100 + 686 = 786 flops and
``scan_in[5]`` reaches ``scan_out[2]`` through 300 + 886 = 1,186, so
``scan_out[2]`` still carries the unknown start state when the first bit
is due:

.. code-block:: text

   FAIL  chain 2: 986 flops, 1500 of 2005 bits wrong, first after 986 cycles (expected 0, got x), output matches a length of -1
   FAIL  chain 5: 986 flops, 1389 of 2005 bits wrong, first after 986 cycles (expected 1, got 0), output matches a length of -1
   scan shift: 6 passed, 2 failed

With one flop bypassed, chain 3 is one flop shorter than its report:

.. code-block:: text

   FAIL  chain 3: 986 flops, 1003 of 2005 bits wrong, first after 987 cycles (expected 1, got 0), output matches a length of 985
   scan shift: 7 passed, 1 failed

What is not covered
-------------------

The simulation has no cell or wire delays, so it says nothing about
hold or setup on the shift paths, which the shift-mode timing covers.
Capture mode, the reset bypass in capture and the SRAMs are not exercised.
The cell functions come from the typical Liberty only.

A chain is seen only from its two pins, so the flush proves each chain's
length and continuity but not the order of flops inside it, and a chain
whose report and stitch agree on a wrong length passes. The sum against
the database's scan flops catches a flop that is left out of every chain.
