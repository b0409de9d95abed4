Stage 21 with repeaters in the channels (run ``close_channel``)
===============================================================

Run ``close_channel`` is run ``close_round`` with its last stage, 21, run
again after ``flow/close_wires.tcl`` learned where to put a repeater on a
net that goes round an SRAM. Stages 2 to 20 are those of run
``close_round`` (commit 87abb0e; ``flow/close_edits.tcl`` and
``flow/route_eco.tcl`` have not changed since). Stage 21, fill and GDS
ran at commit a0c1a94 on 8 threads and took 17 minutes 33 seconds with
fill and streaming, on a machine otherwise nearly idle.

What was left, and its cause
----------------------------

Run ``close_round`` ended ``SIGNOFF FAIL`` on one pin: ``wire19049/A`` at
0.770 ns at ss against 0.75 ns. Its net had been split in stage 21 by a
``buf_16`` that the legalizer put at the top edge of SRAM row A, because
the straight halfway point between driver and load lay on the macro. The
routed wire of that net, read from the database, does not cross the
macro: it runs from the top edge east along met1 to the channel between
SRAM columns 0 and 1 (x about 855 um), down the channel on met1 and met2
to below row A, and back west to the load, about 1.2 mm. A single
``buf_16`` drove the whole detour.

Fix
---

For a net whose straight halfway point is on an SRAM, stage 21 now builds
the net's routed wire as a graph (its points, its segments, and points
less than 2 um apart joined, since paths that meet on a pin's shape share
no point), finds the wire distance from the driver to each far load, and
puts the repeater at the point halfway along the wire to the farthest
one, which lies in the channel that the router chose. Where that point is
on an SRAM too (a wire over the macro on met4), the repeater stays at the
straight halfway point as before. Everything else in the stage is as in
run ``close_round``: a ``buf_16`` with the driver one size up for these
nets, a ``buf_8`` halfway for the others, and the clock net's dummy load
to ``clkinv_1``.

``build/flow/reports/close_wires.txt`` lists each net: of the 20 nets
split, 17 got their repeater halfway along the routed wire: 7 west of
column 0 (x 116 to 142 um), 4 between columns 0 and 1 (x 870 to 897 um),
4 between columns 1 and 2 (x 1,603 to 1,669 um) and 2 between columns 2
and 3 (x 2,420 to 2,423 um); 3 kept the straight halfway point since
their wire crosses the macro.
``wire19049``'s net (``net19033`` in stage 20) got its repeater at
(129, 812) um, west of column 0, where the stage 20 wire ran.

The stage touched 38 cells (20 repeaters, 17 drivers one size up, one
dummy load), removed the wires of 54 nets, and routed them again with one
antenna round (7 diodes); the router ended with no violation.

The header comment of ``flow/close_wires.tcl`` was rewritten after the
stage had run, with no change to the code. Its stamp in ``build/flow``
was refreshed by hand so that make did not run the stage again; the
clean-checkout run of ``make signoff`` in the README runs it from the
committed file.

Sign-off
--------

``signoff run signoff/weald_iov.toml --only electrical`` on the new
database gave every slew, load and fanout item passing at every corner;
its only failures were the two pending rows, now with nothing under them,
so they were removed. The whole run,
``signoff run signoff/weald_iov.toml --record`` at ``-j 6``, beside an ECO
round and the clean-checkout build, ended::

  SIGNOFF PASS weald_iov: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It took 56 minutes (DRC most of it). ``runs/signoff.csv`` holds its main
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``close_round``
     - run ``close_channel``
   * - verdict
     - ``SIGNOFF FAIL`` on ``electrical``
     - ``SIGNOFF PASS``
   * - setup at 12.5 ns, worst
     - +0.225 ns at ss, func
     - +0.219 ns at ss, func; tt +1.143 ns, ff +1.489 ns
   * - hold, worst
     - +0.037 ns at ff
     - +0.038 ns at ff, func and shift
   * - slew pins over the limit at ss / tt / ff
     - 1 / 0 / 0 (``wire19049/A``, 0.770 ns)
     - 0 / 0 / 0
   * - load and fanout pins over
     - 0
     - 0; ``dout1`` at most 20.45 fF at ss against 27.56 fF
   * - port-register skew of ``clk``, ss / tt / ff
     - 0.448 ns at worst
     - 0.437 / 0.209 / 0.130 ns (at most 0.5)
   * - clock-pin slew at tt
     - 127.0 ps
     - 127.0 ps (at most 150)
   * - cells placed (sign-off's count), cell area
     - 53,561 (own count), 526,317 um2
     - 53,553, 526,297 um2
   * - utilization (sign-off)
     - 46.26%
     - 46.26%
   * - wire length
     - 3,468,290 um
     - 3,469,201 um
   * - power, IR drop
     - 153.8 mW, 0.05%
     - 153.8 mW, 0.050% on VDD (0.90 mV), 0.047% on VSS
   * - DRC, LVS, antennas
     - clean
     - clean (236 KLayout rules; the SRAMs are black boxes to LVS)

Of the 29 checks that passed, ``rtl`` (the frozen RTL against the
netlist) notes that 98 of its 24,616 compare points rest on 20,000 random
cycles rather than a full proof; the command passes the check with that
note, and it is written here as a limit of that evidence. ``equiv``
(the synthesized netlist against the final one) proved every output and
register.

``make signoff-own`` on the same database and the run's parasitics passed
in 11 minutes: the floorplan check 47 of 47, the clock report at each
corner, the scan shift simulation through all eight chains (986 flops
each) and the four-state reset check with its bad-input case.

.. list-table:: Clock insertion delay of ``clk`` (``flow/clock_report.tcl``, late, with the 5% derate)
   :header-rows: 1

   * - corner
     - all registers, smallest to largest
     - ``clk``'s port registers (1,218), mean
   * - ss_100C_1v60
     - 4.865 to 6.446 ns
     - 5.131 ns
   * - tt_025C_1v80
     - 2.785 to 3.674 ns
     - 2.929 ns
   * - ff_n40C_1v95
     - 1.845 to 2.410 ns
     - 1.944 ns

Setup at 12.0 ns at ss in func mode (``flow/timing_report.tcl``, the
base's SDC alone, ``build/flow/reports/final_setup_12.0ns.txt``): WNS
-0.281 ns, TNS -4.052 ns over 41 endpoints, led by ``scan_in`` paths into
the ``SCD`` pins of ``u_compare.capture_a`` (-0.28 ns), the release
unit's entry registers (-0.16 ns) and ``scan_out[6]`` (-0.15 ns). The
script now reads the parasitics before the SDC as well as after it, since
the SDC takes its port reference from the mean clock arrival; it read
them only after before, and the figure of run ``close_round`` (-0.300 ns
over 19 endpoints) was taken with a port reference computed without
wires. That figure is not comparable with this one.

Clean-checkout run
------------------

``make signoff`` ran once in one piece on a clean clone at commit a0c1a94,
with ``build/`` a link to an empty folder and an empty HOME, at the flow's
pinned thread counts (4 through global route, 8 after) and ``THREADS=8``
for the sign-off command, from 19:37 UTC, beside the ECO round, both
revisions' whole sign-off runs and a CI run. It took 5 hours 49 minutes: synthesis to
GDS 4 hours 49 minutes, then the sign-off command and our own checks.

Every database it wrote, from ``2_floorplan.odb`` to ``final.odb`` and
``final.def``, compared equal byte for byte (``cmp``) with the one of this
run in ``build/flow``, and so did ``reports/close_wires.txt``, except
``12_grt.odb``: it differs in a few bytes, while its instances (name,
master, place, orientation, status), nets with their pins, and global
route guides compared equal in an OpenROAD session, and ``13_route.odb``
after it is equal again. The synthesized netlist compared equal as well.

The sign-off step ended::

  SIGNOFF PASS weald_iov: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and our own checks passed (floorplan 47 of 47, clock reports at each
corner, 12.0 ns report, scan shift 8 of 8 chains, four-state reset), and
make exited 0. Of the sign-off command's 85 figures, 84 equal those of the
whole run above; the one that differs is the RTL simulation's own run
time. The lock comparison found no locked copy beside the clone's folder
and was not applicable there; it passed in the working checkout's run.
The 12.0 ns report of that run (-0.284 ns) comes from the
``flow/timing_report.tcl`` of commit a0c1a94, which read the SDC before the
parasitics; the figure above (-0.281 ns) is from the corrected script.
