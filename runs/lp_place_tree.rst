Derivative: placement repair and the clock tree
===============================================

These runs set up ``weald_iov_lp``, the 83.3 MHz grade rebuilt for power
from the frozen netlist, on the released outline, pins, grid and SRAM
places. Stages 1 to 6 are the released flow's scripts run in ``build/lp``,
and their databases equal ``build/flow``'s byte for byte (``synth.v`` and
``6_scan.odb`` compared with ``cmp``). Every figure below is at 12.0 ns,
at ss_100C_1v60 on placement estimates unless it says otherwise.

Setup margins
-------------

The released flow repaired every path to 0.5 ns beyond 12.0 ns at
placement and after the tree. ``flow/lp/setup_step.tcl`` wrote the endpoint
slacks of the released stage databases with estimated parasitics and of
the released final database with its extracted ss parasitics (the ECO
round's ``1_ss.spef``), and ``scripts/setup_step.py`` compared them over the
endpoints within 1 ns at the stage:

.. list-table::
   :header-rows: 1

   * - stage database
     - endpoints
     - loss to extraction, median
     - 90%
     - largest
   * - ``9_place.odb`` (ideal clocks)
     - 166
     - 0.720 ns
     - 0.875 ns
     - 0.902 ns
   * - ``10_cts.odb``
     - 670
     - 0.253 ns
     - 0.453 ns
     - 0.777 ns
   * - ``12_grt.odb`` (global-route parasitics)
     - 1,036
     - -0.090 ns
     - 0.109 ns
     - 0.292 ns

Most of the step at placement is the tree's skew, which a repair with ideal
clocks cannot aim at. The derivative's placement therefore repairs to the
period itself, the tree stage repairs with the median step (0.25 ns) in
hand, and global route keeps the released 0.1 ns, which covers 90% of its
step. The released base was closed after routing as well, so these losses
are smaller than the raw step. The comparison stops, as it should, on a slack file with an
unparsed line and on a missing one.

Repeaters at placement
----------------------

The released global placement keeps the repairs of its timing-driven passes
(``keep resizer changes at: 1``), and left 6,292 ``place*`` buffers in
``9_place.odb``, 1,562 of them ``buf_1``, since that stage barred only the
kit's dont-use cells.

.. list-table::
   :header-rows: 1

   * - trial
     - buffers in ``9_place.odb``
     - WNS at 12.0 ns
     - result
   * - released placement
     - 7,871 (1,562 ``buf_1``)
     - +0.00 ns (+0.50 ns at 12.5 ns)
     - the reference
   * - no repairs kept (``-keep_resize_below_overflow 0``)
     - 15,035
     - -3.83 ns
     - dropped
   * - repairs kept, ``buf_1``, ``clkbuf_1`` and flops above drive 1 barred
     - 8,834 (no ``buf_1``)
     - +0.37 ns, no setup repair needed
     - kept

Without the kept repairs, ``repair_design`` on the spread placement found
5,775 slew and 1,071 load misses and inserted 12,671 buffers, chaining up to
30 of them along the ingress slices' control nets, which span the die under
the four columns::

  2     0.011    0.045    0.254    0.976 v load_slew30060/X (sky130_fd_sc_hd__buf_6)
  ...
  2     0.011    0.043    0.209    8.084 v wire29965/X (sky130_fd_sc_hd__buf_8)
  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max -3.83

With the repairs kept, placement needs no setup repair at 12.0 ns, but it
carries about 960 more buffers than the released one: the kept repairs now
use ``buf_2`` where the released ones used ``buf_1``. Flops stay at drive 1
in every stage of the derivative. On the released base's sign-off table an
``sdfxtp_4`` drew 8.1 uW against 1.7 uW for an ``sdfxtp_1``, since its clock
pin switches every cycle, and repair had upsized 636 of them.

Clock tree
----------

The released tree took every buffer as ``clkbuf_16`` (``CTS-0051 Sink
buffer is sky130_fd_sc_hd__clkbuf_16``), clustered the 3,685 free-running
flops ten to a leaf within 50 um, and added 822 dummy loads. Four trees were
built by ``flow/lp/cts.tcl`` on the released ``9_place.odb``, so that only
the tree differed. Clock power here is OpenSTA's clock group at tt with
placement parasitics and its default activities, which serves to rank trees,
not to predict sign-off. Clock-pin slew is the worst at tt on the same
estimate, which read 145 ps on the released final database where sign-off
read 127 ps.

.. list-table::
   :header-rows: 1

   * - tree
     - clock cells
     - clock power
     - worst clock-pin slew, pins over 150 ps
     - gate balance buffers
   * - released (``11_hold.odb``)
     - 2,426 (822 dummy loads)
     - 18.6 mW
     - 178 ps, 20
     - 228 ahead of the gates
   * - A: ``clkbuf_8`` leaves of 20 within 80 um, no dummy loads
     - 1,589
     - 11.4 mW
     - 251 ps, 126
     - 312 behind the gates
   * - B: as A, 60 um, no ``clkbuf_16`` but the root
     - not counted
     - 11.6 mW
     - 391 ps, 68
     - 134
   * - C: as A, 60 um leaves, gate groups within 100 um
     - not counted
     - 11.9 mW
     - 306 ps, 49
     - 181
   * - D: as A, then each clock buffer whose sinks see over 0.20 ns at ss
       one size up, twice
     - 1,600
     - 12.0 mW
     - 192 ps, 23
     - 323

The slow leaves of A were long rows of capture flops and the clock gates'
own groups on a ``clkbuf_8``. Tree D keeps the small leaf buffer wherever
its slew allows and sizes up the 144 and then 33 that it doesn't, which
brought the slew back to the released tree's while keeping most of A's
saving, so D is the derivative's tree. The bar of 0.20 ns at ss is 0.13 ns at
tt, by the ratio of 1.53 measured on tree A.

Balance buffers now go on the gate's output, ahead of all its loads, so
they switch only while the gate is open; the released tree chained them ahead
of the gate's clock pin, where they switch every cycle.

Global route on the first derivative placement
----------------------------------------------

The first global route of the derivative ended::

  met2            821913        174580           21.24%             0 /  1 / 44
  met3            709492        104315           14.70%             2 /  0 / 32
  met4            447717         36340            8.12%             1 /  5 / 20
  [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 49 congested tiles lay in the row of tiles from 1,014.3 to
1,021.2 um, which holds the top edge of SRAM row A along the read channel.
Their nets were ``wire*`` buffers on scan hops between capture flops, a few
``place*`` buffers and one tree buffer, all in the first cell row above the
halo (y = 1,020.0 um). The anchors already stand one tile beyond the halo
there. The derivative's placement now cuts the rows of that band along every
SRAM's top and bottom edge, as the floorplan cuts those of the halo, and
removes their taps (10 rows cut, 1,400 taps, 220 cells moved out).

With the bands cut, global route ended with no overflow on any layer and
4.208 m of wire (the released base: 4.263 m), and its repair left setup at
-0.03 ns on one endpoint at 12.0 ns and hold at +0.17 ns at ss on
global-route parasitics. Antenna repair added 4,690 diodes (2,795 in the
released base).

Power estimate at the tree and at global route
----------------------------------------------

``make power-estimate`` (``runs/lp_baseline.rst`` describes it) on the
derivative's databases, set against the same estimate on the released
flow's databases at the same stage and with the same parasitics. Power in
mW at 12.0 ns on the workload, tt.

.. list-table::
   :header-rows: 1

   * - group
     - released ``11_hold.odb``
     - derivative ``11_hold.odb``
     - released ``12_grt.odb``
     - derivative ``12_grt.odb``
   * - SRAMs
     - 84.96
     - 84.96
     - 84.96
     - 84.96
   * - repeaters
     - 18.82 (7,514)
     - 22.92 (8,445)
     - 22.73 (7,758)
     - 26.22 (8,633)
   * - clock tree
     - 18.63 (2,426 cells)
     - 11.77 (1,466 cells)
     - 19.30
     - 12.32
   * - flops
     - 19.25
     - 16.95
     - 19.21
     - 17.08
   * - hold delay cells
     - 0.41 (734)
     - 0.43 (813)
     - 0.44 (724)
     - 0.46 (812)
   * - other logic
     - 11.67
     - 11.09
     - 12.97
     - 12.31
   * - total
     - 153.75
     - 148.11
     - 159.63
     - 153.35

The tree saves about 7 mW and the flops at drive 1 about 2 mW, as planned.
The repeaters lose 3.5 mW of it: the kept repairs of global placement,
barred from ``buf_1``, took ``buf_2`` and ``buf_6`` instead (6,548
``place*`` buffers, 20.7 mW at global route, against 6,319 and 17.9 mW in
the released flow), and long-wire repair added 660 more ``wire*`` buffers.
Most of a repeater's figure is the switching of the wire it drives (19 of
23 uW for the busiest ``buf_12``), which would move to the driver before it
without the repeater, so fewer repeaters alone would not recover it.

On the released flow the estimate at global route read 1.4 mW above the
finished revision's sign-off figure. At that offset the derivative would
sign off at about 152 mW, under the released 158.2 mW but over the 145.0 mW
goal, with the clock tree at about 12 mW, under its 13.0 mW goal.

The tree stage's far-sink split and its slew sizing take any ``clkbuf``
as a tree cell, so they also acted on the ``clkbuf`` repeaters of placement:
9 ``clock_reach*`` buffers stand on data nets in this run, and some of the
sized buffers are repeaters. Both steps should look at clock nets alone.

Power recovery trial
--------------------

``repair_timing -recover_power 100 -setup_margin 0.1`` on the derivative's
``11_hold.odb`` resized 2,961 cells down (511 ``buf_6`` and 148 ``buf_12``
to ``clkbuf_2`` among them) and left 2.71 ns of slew on the nets it
weakened, far over the SDC's 0.75 ns. The ``repair_design`` that must follow
it put back 684 buffers and resized 873 cells, and OpenSTA's total at its
default activities went from 260 to 263 mW. The step is not in the flow.
