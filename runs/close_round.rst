Closing round on the routed database (run ``close_round``)
==========================================================

Run ``close_round`` is run ``route_closure`` taken on from its last routed
database (``16_eco_typical.odb``) through five more stages on the routed
database, then fill and GDS. Stages 2 to 16 were not run again for it, apart
from a rerun of stages 14 to 16 after ``flow/route_eco.tcl`` learned to
take its databases, report names and edits from the make rule: at 8
threads that rerun wrote databases byte for byte equal to the ones of run
``route_closure`` (``cmp`` on ``15_eco_fast.odb`` and
``16_eco_typical.odb``), so the pinned thread counts reproduce the run. The
flow is at commit 87abb0e. Every stage below ran at 8 threads.

What the sign-off of run ``route_closure`` left, and where each went
---------------------------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - miss in run ``route_closure``
     - cause found
     - edit (``flow/close_edits.tcl``, ``flow/close_wires.tcl``)
   * - setup -0.524 ns at ss on the 8 ``scan_in`` paths
     - the ff hold session put a ``dlygate4sd3`` (1.21 ns at ss) on each,
       and it cannot see ss setup
     - part ``paths``: each ``dlygate`` on an input port's path that misses
       0.2 ns at ss becomes ``clkdlybuf4s25_1`` or ``clkdlybuf4s18_1`` (about
       0.5 ns at ss), and the nets of these paths are held from hold repair
       in the ff and tt sessions (part ``guard``)
   * - port-register skew 0.553 ns at ss, 215 of 1,510 registers, all in
       the release unit and all early
     - 48 leaf buffers of the release unit's registers sit on branches
       0.4 to 0.55 ns before the mean arrival
     - part ``skew``: a ``clkbuf_2`` ahead of each such leaf, once or twice
       (82 in all), until its earliest port register is within 0.35 ns
   * - clock-pin slew 199.7 ps at tt on ``readout_slot[8]`` and 9 more
     - a leaf net of ``axil_clk`` also carries a far-sink buffer 470 to
       650 um away
     - part ``clock``: near and far loads split, and the side whose port
       registers have more room to their limit goes behind a ``clkbuf_8``
       (3 nets; a fourth slow net got a larger driver)
   * - slew 1.11 ns at ss at ``clkbuf_regs_0_clk/A``
     - the root buffer at the ``clk`` pin drives a 1.7 mm leg to the
       free-running registers' tree and a 700 um leg to the gated branches
     - part ``tree``: a ``clkbuf_16`` halfway along the long leg, and three
       ``clkbuf_2`` ahead of the short leg's buffer, so both legs move
       about 0.14 ns later (placement estimates at ss on the database of run
       ``route_closure``: +0.137 and +0.150 ns)
   * - 59 slew pins and 3 load pins at ss behind the ss round's repeaters
     - the routed-database repair timed its new nets with no wire (EST-0027)
     - part ``repair`` in stages 17 and 20: placement estimates for the
       nets that the repair changes, the extracted wires read again over
       the others, and margins of 20%; then stage 21 puts a ``buf_8``
       halfway along each net whose extracted slew is still over 0.7 ns
       behind a strong driver

Three tries were needed, each judged by a whole sign-off run:

- The first closing round met setup and the port skew of ``clk``, but
  isolating every far clock load pushed ``readout_bank`` 0.93 ns past the
  mean arrival of ``axil_clk`` (limit 0.75 ns), and it left the root leg's
  1.11 ns and 47 slew pins.
- The second chose the side by port-register room and split the root net.
  ``clocks`` passed, but the ff session, which saw two of the resized
  ``scan_in`` paths under its 0.03 ns margin, put a ``dlygate4sd3`` on them
  again (-0.961 ns at ss), and 22 pins stayed over the slew limit on
  rerouted nets with up to 11 antenna diodes.
- The third held the resized port paths from hold repair and added stage
  20. Its sign-off passed ``slack`` and ``clocks`` and found 20 slew pins
  at ss (worst 0.87 ns): repair_design counted them and left them, since on
  placement estimates, which draw the wire straight, they pass. Every one
  of these nets crosses an SRAM row.
- A first stage 21 split each of them with a ``buf_8`` at the halfway
  point. That point lay on an SRAM for all 20, so the legalizer put the
  buffer at one of the macro's edges. Sign-off went to 5 pins: one buffer
  at the far edge drove the wire across the macro (``wire19049/A``,
  0.90 ns), and four leaf inputs of ``clknet_5_13_0_clk_regs`` were 2 to
  9 ps over the limit behind an ``inv_16`` dummy load of the tree builder.
- This run's stage 21 uses a ``buf_16`` where the halfway point is on an
  SRAM and takes the net's driver one size up as well, and makes the clock
  net's dummy load a ``clkinv_1``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - edits and repair
     - rerouted
     - time
   * - 17, ss
     - 7 slow clock nets (3 split, 1 resized, 3 left: ``clkbuf_16``
       drivers without a far load, under the tt limit); 82 ``clkbuf_2``
       ahead of 48 early leaves; 8 ``scan_in`` delay cells resized; the
       root net split; repair at 20%: 279 slew pins, 147 resized, 44
       buffers
     - 289 cells, 1,002 nets
     - 24 min
   * - 18, ff
     - 32 port-path nets held; hold 3 endpoints under 0.03 ns, 1 buffer
     - 7 nets
     - 9 min
   * - 19, tt
     - hold 2 endpoints, 1 buffer
     - 4 nets
     - 9 min
   * - 20, ss
     - repair at 20%: 122 slew pins, 16 resized, 4 buffers
     - 20 cells, 60 nets
     - 16 min
   * - 21, ss
     - 23 nets over 0.7 ns extracted (``reports/close_wires.txt``): 20
       split by a ``buf_16`` (each halfway point on an SRAM) with 17
       drivers one size up, one clock net's ``inv_16`` dummy load to
       ``clkinv_1``, 2 left behind flops' own outputs (0.70 and 0.72 ns)
     - 38 cells, 52 nets, three antenna rounds
     - 30 min

The port-path nets were checked unchanged from stage 19 to stage 20. In
stage 20, part ``repair`` runs before part ``guard`` in the script's order,
so the first repair there could have touched them; it did not (their cells,
masters and places compared equal). The order is left as it ran; the next
change to ``flow/close_edits.tcl``, which reruns stages 17 to 21, should put
the guard first.

Stage 21 of this run ran in a side folder from a copy of stage 20's
database, with the make rule's settings, while the sign-off of the first
stage 21 was still reading ``build/flow``. Its database, fill and reports
were then copied in after the stamps of their inputs, and ``make gds``
found every stage up to date and streamed the GDS.

Sign-off
--------

The whole ``signoff run signoff/weald_iov.toml --record`` on the final,
filled and streamed database, at ``-j 12``, took 41 minutes (DRC 40 of
them) and ended::

  SIGNOFF FAIL weald_iov (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

``electrical`` failed on one pin at ss in both modes, ``wire19049/A`` at
0.770 ns against 0.75 ns; every other pin at every corner is within the
slew, load and fanout limits. The pending list held no row when the run
started; it now holds that pin, in both modes, and ``signoff run
signoff/weald_iov.toml --only electrical`` with it gives ``electrical``
open (``SIGNOFF PARTIAL``, as any ``--only`` run ends), so a whole run
would now end ``SIGNOFF OPEN``.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``route_closure``
     - run ``close_round``
   * - setup at 12.5 ns, worst
     - -0.524 ns at ss, 8 ``scan_in`` paths
     - +0.225 ns at ss, func; met at every corner in both modes
   * - hold, worst
     - +0.026 ns at ff
     - +0.037 ns at ff
   * - setup at 12.0 ns, ss, func (own report)
     - -1.064 ns, 91 endpoints, TNS -17.56 ns
     - -0.300 ns, 19 endpoints, TNS -2.77 ns, all on ports
   * - slew pins at ss / tt / ff
     - 59 / 25 / 1, worst 1.81 ns
     - 1 / 0 / 0, 0.770 ns
   * - load pins at ss
     - 3
     - 0
   * - port-register skew, worst corner
     - 0.553 ns at ss, 215 registers over
     - 0.448 ns, none over
   * - clock-pin slew at tt
     - 199.7 ps, 10 pins over
     - 127.0 ps
   * - clock latency at ss, all registers (own report)
     - 4.58 to 6.08 ns
     - 4.87 to 6.47 ns
   * - cells placed (without fill and taps), cell area
     - 53,353, 523,088 um2
     - 53,561, 526,317 um2
   * - utilization (own check)
     - 46.2%
     - 46.3%
   * - power, IR drop
     - 153.2 mW, 0.05%
     - 153.8 mW, 0.05% (0.90 mV)
   * - DRC, LVS, antennas
     - clean
     - clean

``make signoff-own`` on the same database passed: the floorplan check 47 of
47, the clock report at each corner, the 12.0 ns report, the scan shift
simulation through all eight chains and the four-state reset check. An
earlier call of it in this work, on the database of the first stage 21,
failed the reset check's bad-input case once, and ``make sim4`` alone passed
at once after it; the cause was not found.

``wire19049``: its net runs from a repeater chain above SRAM row A to a
``buf_16`` below it at x = 509 um. Stage 21's buffer landed beside the
driver at the top edge of the macro, so a ``buf_16`` still drives about
430 um across or around the macro. The next fix puts such a buffer in the
nearest channel between SRAM columns at mid-height.

Not run: ``make signoff`` in one piece from a clean checkout (the stages
ran one by one, as above), the 83.3 MHz ECO rounds on this base, and DRC
density.
