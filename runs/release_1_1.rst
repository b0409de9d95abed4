Release 1.1
===========

Release 1.1 adds the derivative ``weald_iov_lp`` (the 83.3 MHz grade
implemented afresh for lower power) to release 1.0, which stays as it was
released (commit 48a3e4b: ``weald_iov`` and ``weald_iov_eco``, both signed
off). The derivative was built in one piece from a clean checkout at commit
b8dadca, and judged at commit 17b2602, which changed no input of its flow.
It is **not signed off**: its sign-off run ended on the power goal, which three attempts have missed (147.98 mW against
145.0 mW), and which stays open in ``signoff/pending``. Every other check
of the run passed, and so did our own checks.

The checkout and the command
----------------------------

The checkout is a clone of the repository at commit b8dadca, with
``build/`` a link to an empty folder and ``HOME`` an empty folder.

1. At b8dadca, one command built the derivative from an empty ``build/``::

       HOME=<empty folder> make signoff-lp THREADS=12 SIGNOFF_FLAGS="--release --record"

   It ran from 2026-12-27T08:54:58Z to 13:26:00Z (4 hours 31 minutes, real
   4:31:02, user 27 h 33 min) and exited 2. The flow from synthesis to the
   fourth closing round's GDS ran in one piece and took 4 hours 25 minutes.
   The sign-off run then stopped at once with ``SIGNOFF ERROR: CI and
   releases compare figures with the record; write it in a run of your
   own``: the command takes ``--release`` and ``--record`` only in separate
   runs. Our own checks ran after it: the scan shift simulation passed
   8 of 8 chains, the four-state reset simulation and the scan chain view
   passed, the clock reports found no parasitics (the sign-off run had
   written none), and the floorplan view check failed because it read the
   ECO revision's final DEF from ``build/eco``, which a checkout that builds
   only the derivative does not have.
2. Commit 17b2602 answers the last: the ECO revision's die, pins and SRAM
   places are cut from its final DEF by ``make pin-reference`` into a
   committed reference, ``doc/weald_iov_eco_floorplan.def``, which the
   check reads. ``make pin-reference-check`` held the reference to the
   working build's ECO DEF (the one that release 1.0's run compared byte
   for byte), and failed on a copy with ``a_data[0]`` one track east. No
   input of a flow stage changed. The checkout was moved to a folder where
   the sign-off command finds the locked limits (at its first folder
   ``lock`` was not applicable) and fast-forwarded to 17b2602.
3. At 17b2602, two runs went side by side from 13:30:02Z, each on 6 cores
   (the same pair, started three minutes earlier in the first folder, was
   stopped when ``lock`` read not applicable):

   ::

       HOME=<empty folder> signoff run signoff/weald_iov_lp.toml --out build/signoff/lp_release -j 6 --release
       HOME=<empty folder> make signoff-lp THREADS=6

   The first is the release run. The second is the target's own sign-off
   run (``build/signoff/lp``, without flags) and our own checks; make
   hashed the inputs of every flow stage and ran none of them.
   The release run took 50 minutes (13:30:02Z to 14:20:21Z) and exited 1
   with ``SIGNOFF FAIL weald_iov_lp (not signed off): 29 passed; failed:
   goals``. make took 60 minutes (to 14:30:01Z) and exited 0: its sign-off
   run ended ``SIGNOFF OPEN weald_iov_lp (not signed off): 29 passed; open:
   goals``, and our own checks passed.

Stage times
-----------

Read from the times at which each stage's database and log were written in
the checkout's ``build/lp`` (the flow pins its thread counts: 8 threads up
to detailed routing, 8 for routing, 12 in the closing rounds):

.. list-table::
   :header-rows: 1

   * - stages
     - ended (UTC)
     - took
   * - kit views and synthesis (``synth.v``)
     - 08:56:09
     - 1 min
   * - floorplan, pins, taps, grid, scan flops (``6_scan.odb``)
     - 08:56:29
     - under 1 min
   * - global placement, scan stitching, placement (``9_place.odb``)
     - 09:04:02
     - 7.5 min
   * - tree and hold (``10_cts.odb``, ``11_hold.odb``)
     - 09:08:40
     - 4.5 min
   * - global route (``12_grt.odb``)
     - 09:21:38
     - 13 min
   * - detailed routing (``13_route.odb``)
     - 10:26:38
     - 65 min
   * - routing padding (``13_route_padding.odb``)
     - 10:34:10
     - 7.5 min
   * - closing round 1
     - 11:17:18
     - 43 min
   * - closing round 2 (with its first session)
     - 12:16:19
     - 59 min
   * - closing round 3 (with its first session)
     - 13:01:39
     - 45 min
   * - closing round 4, with fill and GDS
     - 13:20:05
     - 18.5 min
   * - sign-off (error at once) and our own checks
     - 13:26:00
     - 6 min

The machine ran nothing else during the flow. These times are shorter than
the sum of the stage times of earlier sessions (about 5 hours 15 minutes
for the same stages), which ran beside other runs.

The databases against run ``lp_closing``
----------------------------------------

Each file that the clean build wrote was compared with the one that the
working build of run ``lp_closing`` holds (``runs/lp_closing.rst``):

* ``synth.v`` and every database from ``2_floorplan.odb`` to
  ``11_hold.odb``: equal byte for byte.
* ``12_grt.odb``, ``13_route.odb``, ``13_route_padding.odb`` and the
  rounds' databases differ as files. The DEF that OpenROAD writes from
  ``13_route.odb`` and from round 1's ``3_hold_tt.odb`` of each build is
  equal byte for byte (read for those two), as are every round's
  ``final.def``, netlist ``weald_iov.v`` and setup step's critical list, the
  stitching report ``scan_chains.txt``, and every SPEF the rounds extracted
  apart from its ``*DATE`` line. As at release 1.0, where ``12_grt.odb``
  differed between builds and the databases read from it were equal, the
  difference lies in what the database file holds beyond the design that
  DEF gives; it was not traced further.
* The fourth round's ``final.gds`` (the released GDS) equals the working
  build's record by record apart from the dates of its library and
  structure records (11,772,677 records, read with a short Python
  comparison).

So the derivative of run ``lp_closing`` rebuilds from the commit alone.

The sign-off run
----------------

``signoff run signoff/weald_iov_lp.toml --out build/signoff/lp -j 12
--release --record``, the tool's lines without its notes::

    signoff 1.6d: weald_iov_lp (block, sky130hd)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  crossings    3 of 3 items passed, 241 s
    PASS  grid         7 of 7 items passed, 759 s
    PASS  bench        15 of 15 items passed, 761 s
    PASS  placement    4 of 4 items passed, 786 s
    PASS  antenna      1 of 1 items passed, 838 s
    PASS  coverage     4 of 4 items passed, 843 s
    PASS  parasitics   3 of 3 items passed, 855 s
    PASS  electrical   19 of 19 items passed, 856 s
    PASS  corners      12 of 12 items passed, 857 s
    PASS  slack        42 of 42 items passed, 858 s
    PASS  macros       7 of 7 items passed, 931 s
    PASS  power        3 of 3 items passed, 1107 s
    PASS  routing      6 of 6 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1215 s
    PASS  rtl          7 of 7 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  clocks       13 of 13 items passed, 1420 s
    PASS  exceptions   3 of 3 items passed, 1420 s
    PASS  constrained  19 of 19 items passed, 1420 s
    PASS  sdc          20 of 20 items passed, 1421 s
    PASS  mutants      2 of 2 items passed, 1454 s
    PASS  lvs          10 of 10 items passed, 1574 s
    PASS  drc          3 of 3 items passed, 3004 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL weald_iov_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

``--release`` allows nothing open, so the power goal, which stays in
``signoff/pending``, fails the run. Without the release bars the same
checks give ``SIGNOFF OPEN`` on that row alone, as make's own run did with
the same 29 passes. ``record`` held the run's main figures to
``runs/signoff.csv``, written by the recorded run of ``lp_closing``, and
all 17 passed. The figures in both runs' ``report.json`` equal run
``lp_closing``'s:

* setup +0.052 ns at ss (0.051666 ns);
* hold +0.051 ns at ff (0.050513 ns);
* clock-pin slew 129.7 ps at tt;
* 147.98 mW against 145.0 mW (``fail power_mw: 147.98 (at most 145)``),
  clock tree 10.71 mW against 13.0 mW;
* IR drop 0.051%;
* cell area 551,286 um2.

The notes are those of run ``lp_closing``. Among them, ``rtl`` rests 98
of 24,616 compare points on random cycles, not a proof.

Our own checks
--------------

make's run of our own checks on the same database (``make signoff-own``,
``make pin-compare-lp``, ``make scan-view-lp``) passed:

* the floorplan and scan check, 47 of 47;
* the clock reports at ss, tt and ff with the sign-off run's parasitics,
  equal byte for byte to those of run ``lp_closing``;
* the scan shift simulation, 8 of 8 chains of 986 flops;
* the four-state reset simulation, with its bad input failing;
* the floorplan view against the committed reference
  (``pin compare: PASS, die area, every pin and every SRAM equal to the
  reference``);
* the scan chain view, equal to the stitching report
  (``scan view: PASS, 7888 flops on 8 chains``).

Released files
--------------

The sign-off run read these files, with these SHA-256 sums (from its
``report.json``). The GDS sum holds the build's dates.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/lp/close/final/final.odb``
     - ``3121c858f61ed341bd3ab789eebd7f928b618ea68e1c47490433bf6aa7d1f91a``
   * - ``build/lp/close/final/final.gds``
     - ``10c984184dd63825f2a0a88adb87fbd4d4b7f214163d7cc93bda207a699bb61a``
   * - ``build/lp/synth.v``
     - ``e097f628c4279a6d2dcd6de8e191e84ada23f6e1092a493733f73be1b963800c``

Hand-off views
--------------

``make views-lp`` ran in the same checkout at b8dadca while the sign-off
runs were set up (from 13:20:37Z, 11 minutes, exit 0), and wrote the
derivative's 17 files: GDS, abstract LEF, netlists, Liberty views, SPEF and
SDC at each corner, and the scan chain view (``scan view: PASS, 7888 flops
on 8 chains``). Each Liberty view was written in an OpenROAD session of
its own with one corner loaded (``flow/load.tcl``). Their sums are in
``release_1_1_views.sha256``. Against the views that the same target wrote
from the working build, the LEF, netlists, Liberty views and SDCs are
equal byte for byte, the SPEF files differ only in their ``*DATE`` line,
the GDS in its dates, and the scan chain view only in the database sum on
its first line.

The released pair's views are release 1.0's (``release_1_0_views.sha256``);
``make views`` and ``make views-eco`` now also write their scan chain views.
This release did not build the pair again.

Release 1.0's pair
------------------

Release 1.1 leaves the base and ECO revisions as release 1.0 made them.
Two inputs of released stages have changed since commit 48a3e4b, and each
was shown to leave the released output byte for byte the same:
``flow/synth.tcl`` takes the derivative's clock gate list as a setting
(``lp_clock_gates.rst``), and ``eco/eco_round.tcl`` has the closing rounds'
edit hooks, which the released round leaves unset (``lp_closing.rst``). The
sign-off configurations of both revisions have since added the density
rules to ``drc``. To build them, check out 48a3e4b (or
any later commit) with ``build/`` empty and run ``make signoff
SIGNOFF_FLAGS=--release``, then ``make views`` and ``make views-eco``;
``runs/release_1_0.rst`` gives what those took and what they ended with.

What was not done
-----------------

- ``make signoff-lp`` did not run in one piece from an empty ``build/`` to
  a sign-off verdict. Its flow did, but its sign-off step stopped on the
  flags given to it, and its floorplan view check could not run. The
  verdicts come from a second invocation in the same checkout, at a commit
  that changed no flow input, which rebuilt nothing.
- The release run and make's sign-off run shared the machine (6 cores
  each). Their times are not those of a run alone.
- Release 1.0's pair was not built again. Its released databases are in
  ``release_1_0.rst``.
- Why the ``.odb`` files from global routing on differ between builds,
  while the DEF, netlists, parasitics and GDS that come from them are
  equal, was not traced.
- The power goal is missed, and the derivative is not signed off on it:
  147.98 mW against 145.0 mW after three attempts. The best figure,
  147.09 mW, came on a database that missed setup and the clock targets.
