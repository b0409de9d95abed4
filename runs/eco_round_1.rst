ECO round 1 (run ``eco_round_1``)
=================================

Round 1 of the 83.3 MHz revision ``weald_iov_eco``, on the final routed
database of run ``close_channel`` (the base revision, ``build/flow/final.odb``),
by ``make eco`` (``eco/eco.mk``, ``eco/eco_round.tcl``) at flow commit
a0c1a94 and 8 threads. It took 17 minutes: extraction and repair at ss,
ff and tt (about 5 minutes), then the detailed route of the changed nets,
antennas and fill (9 minutes of routing).

What the round aimed at
-----------------------

Timed at 12.0 ns at ss in func mode with the revision's SDCs and the
round's own ss parasitics of the base (``make eco-paths``,
``build/eco/round_1/paths_before.txt``), the base misses on 25 endpoints,
WNS -0.161 ns, TNS -1.451 ns. Every miss but one ends at the release
unit's entry registers ``u_release.entry_data[k][*]`` of entries 1, 5 and
7, and one at ``freeze``. The worst path runs from the ``rel_ready`` pin
(5.4 ns of outside delay) through the release unit's write enable, which
fans out to about 65 loads behind ``place14038`` (``buf_6``),
``place14036`` and ``place14034`` (``buf_4``), into the entry registers of
a gated branch whose clock arrives 0.9 ns before the port reference
(4.45 ns against 5.36 ns at ss). The ``scan_in`` and ``scan_out`` paths
that miss in the base at 12.0 ns (-0.300 ns on ``scan_out``) are out of
func mode in this revision: its SDC takes setup from ``scan_in`` and to
``scan_out`` out of functional timing, on the equivalence proof with scan
held low, and keeps their hold and budgets.

The round worked at these paths by size first: ``repair_timing -setup``
with a 0.05 ns margin, sizing alone, then with buffers at most 1% of the
cells. Hold was then repaired at ff and at tt in sessions of their own
with a 0.05 ns margin and delay cells allowed, with the nets of paths
within 0.3 ns of failing setup at ss held.

What changed
------------

``eco/check_eco.tcl`` against the base lists each change
(``build/eco/round_1/check.txt``): 17 instances of 53,561 (0.03%, the
limit is 3%), no flop, SRAM, pin, clock net or clock cell changed, and no
cell moved that was not also resized. ``place12912``, resized from
``buf_2`` to ``clkbuf_4``, was shifted 0.46 um west by legalization. The
check counts it once, as resized; sign-off's ``frozen`` check counts it
both as resized and as moved (``cells_resized`` 4, ``cells_moved`` 1,
``cells_added`` 13 in its figures). Since release 1.0 (commit 48a3e4b),
the check's listing gives the move of a resized cell beside its new size;
the round's database is unchanged.

.. list-table::
   :header-rows: 1

   * - session
     - cells
     - why
   * - ss, design repair
     - ``place12912`` ``buf_2`` to ``clkbuf_4``; ``wire20861`` and
       ``wire20862`` (``buf_16``) added
     - slew and load at 20% margin on placement estimates for 86 pins
       (the extracted slews were all within the limit); the two buffers
       split a net with three antenna diodes and the ``read_slot_a[2]``
       net that reaches an SRAM address driver
   * - ss, setup
     - ``_34136_`` ``inv_2`` to ``inv_4``, ``place14036`` and
       ``place17519`` ``buf_4`` to ``buf_6``
     - the first two are on the ``rel_ready`` path above; WNS at 12.0 ns
       went from -0.161 to +0.065 ns on the session's parasitics
   * - ff, hold
     - 11 ``dlygate4sd3_1``
     - endpoints under the 0.05 ns margin (worst +0.037 ns): 5 on short
       paths from ``limit_data`` registers into the gates after them, 5 on
       scan shift paths into ``SCD`` pins, 1 on the scan enable of three
       ``u_compare.capture_a`` flops; hold at ff went to +0.041 ns
   * - tt, hold
     - none
     - worst hold +0.092 ns
   * - route
     - the 38 nets that the sessions changed (14 at ss, 24 at ff), from
       their incremental global routes; 0 violations after 4 router
       iterations, no antenna round
     -

Sign-off of the round
---------------------

``signoff run signoff/weald_iov_eco.toml -D round=round_1 --only timing``
(``build/eco/round_1/signoff_timing``) ended ``SIGNOFF PARTIAL`` with
every timing check passing: ``slack`` 42 of 42, ``clocks`` 13 of 13,
``electrical`` 19 of 19, ``constrained``, ``exceptions``, ``sdc``,
``corners`` and ``parasitics``. At 12.0 ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss / tt / ff (ns)
     - hold ss / tt / ff (ns)
   * - func
     - +0.066 / +0.791 / +1.097
     - +0.334 / +0.091 / +0.041
   * - shift (40 ns)
     - +17.12 / +17.89 / +18.00
     - +0.197 / +0.089 / +0.040

``make eco-paths`` on the round's database with that run's ss parasitics
(``paths_after.txt``) gives the same +0.066 ns and no failing endpoint.
``--only equiv,rtl,frozen`` passed (``frozen`` found no change to ports,
logic, clock tree or pins), and ``--only drc,lvs`` gives the round's DRC and
LVS in ``runs/eco.csv``. The configuration of that run named the round's own
netlist as ``files.synth``, so its ``equiv`` compared the netlist with
itself and proved nothing about the round (``runs/equivalence.rst``). Run
against the base's ``synth.v``, ``equiv`` proved every output, register and
SRAM input of the round's netlist, with scan held low, and the revision's
configuration now names that netlist.

The whole run of the revision,
``signoff run signoff/weald_iov_eco.toml --record`` at ``-j 6``, took 63
minutes and ended::

  SIGNOFF PASS weald_iov_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.066 ns and hold +0.040 ns as above, port-register
skew 0.436 ns at ss, clock-pin slew 127.0 ps at tt, no slew, load or
fanout pin over, 158.2 mW on the workload run with ``clk`` at 12.0 ns,
IR drop 0.051% on VDD (0.92 mV) and 0.048% on VSS, DRC, LVS and antennas
clean, cell area 526,475 um2, utilization 46.26%. The ``period_clk_ns``
goal (at most 12.0 ns) passed. A first whole run stopped on ``power`` and
``ir``: the workload ran at the bench's 12.5 ns while the revision is
signed off at 12.0 ns, and the command asks for the two to agree. The
revision's configuration now passes ``+period_ns=12.0`` to the workload
run; that first run was stopped, and the run above is the second.

As in the base, the ``rtl`` check (the frozen RTL against the netlist)
notes that 98 of its 24,616 compare points rest on 20,000 random cycles
rather than a full proof (``runs/equivalence.rst`` names them).

``make signoff-own`` on the round's database with that run's parasitics
(``SIGNOFF_OWN_DIR=build/eco/round_1``) passed in 12 minutes: the floorplan
check 47 of 47,
the clock report at each corner (port registers' mean 5.131 ns at ss,
2.929 ns at tt, 1.944 ns at ff, as in the base to the picosecond), the
scan shift simulation through all eight chains and the four-state reset
check.

Since round 1 closed the revision, ``make eco`` ran one round in release
1.0 and the revision was this round's database. On the current RTL it runs
two (``eco_two_rounds.rst``).
