Release 1.0
===========

Release 1.0 is commit 48a3e4b: the base revision ``weald_iov`` at 12.5 ns
(run ``close_channel``) and the ECO revision ``weald_iov_eco`` at 12.0 ns
(run ``eco_round_1``), both built by ``make signoff`` in one checkout and
both judged by ``signoff run ... --release``. Both release runs ended
``SIGNOFF PASS`` with nothing pending, and our own checks passed on both
databases.

The checkout
------------

The checkout is a clone of the repository made at commit a0c1a94, with
``build/`` a link to an empty folder and ``HOME`` an empty folder.

1. At a0c1a94, ``make signoff`` ran in one piece from 2026-12-25T19:37:45Z
   to 2026-12-26T01:26:43Z (5 hours 49 minutes) and exited 0. At that
   commit the target was the base revision alone (its recipe is now
   ``make signoff-base``): the flow from synthesis to GDS, the whole
   sign-off run and our own checks. It ended
   ``SIGNOFF PASS weald_iov: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults``. Its record is in ``close_channel.rst``.
2. The same checkout was moved to a folder where the sign-off command
   finds the locked limits that its ``lock`` check compares with (at
   a0c1a94 that check was not applicable), and fast-forwarded to 48a3e4b. No input of a flow stage changed between the two commits: the
   files that changed are documents and records, ``Makefile``,
   ``eco/check_eco.tcl``, ``eco/eco.mk``, ``scripts/signoff.mk``,
   ``scripts/eco_table.py``, ``signoff/weald_iov_eco.toml`` and
   ``flow/timing_report.tcl``, which only the own 12.0 ns report and
   ``make eco-paths`` read.
3. At 48a3e4b, ``make signoff`` covers both revisions, and ran as

   ::

       HOME=<empty folder> make signoff SIGNOFF_FLAGS=--release

   from 2026-12-26T01:58:35Z to 04:02:35Z: 2 hours 4 minutes (real
   123m59s, user 382m48s), exit 0. make hashed the inputs of every flow
   stage and ran none of them; the log's first command is the base's
   sign-off run. The parts took: the base's sign-off run 48 minutes, our
   own checks on it 7, the ECO round with its GDS and check 14, the
   revision's sign-off run 46 and our own checks on it 9. The machine also
   ran a flow from an empty ``build/`` in another checkout at the same
   time (below).

Base revision
-------------

``signoff run signoff/weald_iov.toml --out build/signoff/full -j 8
--release``, the tool's lines without its notes::

    signoff 1.6d: weald_iov (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  bench        15 of 15 items passed, 203 s
    PASS  crossings    3 of 3 items passed, 275 s
    PASS  coverage     4 of 4 items passed, 615 s
    PASS  gatesim      24 of 24 items passed, 662 s
    PASS  placement    4 of 4 items passed, 691 s
    PASS  grid         7 of 7 items passed, 735 s
    PASS  macros       7 of 7 items passed, 749 s
    PASS  power        3 of 3 items passed, 818 s
    PASS  parasitics   3 of 3 items passed, 824 s
    PASS  electrical   19 of 19 items passed, 824 s
    PASS  corners      12 of 12 items passed, 826 s
    PASS  slack        42 of 42 items passed, 826 s
    PASS  antenna      1 of 1 items passed, 846 s
    PASS  rtl          7 of 7 items passed, 876 s
    PASS  ir           2 of 2 items passed, 1016 s
    PASS  constrained  19 of 19 items passed, 1076 s
    PASS  exceptions   3 of 3 items passed, 1077 s
    PASS  clocks       13 of 13 items passed, 1077 s
    PASS  sdc          20 of 20 items passed, 1078 s
    PASS  routing      6 of 6 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  lvs          10 of 10 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 2851 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS weald_iov: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run ``close_channel``'s: setup +0.219 ns at ss in func,
hold +0.038 ns at ff, port skew 0.437 ns, clock-pin slew 127.0 ps at tt,
153.8 mW, IR drop 0.050% on VDD, 53,553 placed cells, cell area
526,297 um2. ``record`` held the main figures to ``runs/signoff.csv``.
The notes are those of run ``close_channel``: among them, ``rtl`` rests
98 of 24,616 compare points on 20,000 random cycles, not a proof, and
``drc`` did not check density.

Our own checks (``make signoff-own``) passed: the floorplan and scan
check on the final database 47 of 47, the clock reports at ss, tt and ff,
the 12.0 ns figure at ss (WNS -0.281 ns, TNS -4.052 ns, 41 endpoints, as
before), the scan shift simulation 8 of 8 chains (986 flops each) and the
four-state reset simulation with its bad input.

ECO revision
------------

The round (``make signoff-eco``, ``ECO_ROUNDS`` 1) ran on the base's final
database of this checkout. Its databases ``1_setup.odb``,
``2_hold_ff.odb``, ``3_hold_tt.odb`` and ``final.odb``, its DEF and its
netlist compared byte for byte with those of run ``eco_round_1``, and its
GDS differed only in the dates of the library and structure records (read
record by record). Its check against the base::

    instances base 53561, limit 1606 (3.0%)
    instances touched in all rounds 17 (0.03%): resized 4, added 13, moved 0, removed 0
    flops base 7888, round 7888: 0 added, 0 removed
    srams 8: 0 added, 0 removed, 0 moved
    clock nets 1694: 0 changed, 0 added; clock tree cells 1693: 0 changed
    die 0 0 3555000 1778000
    pins 580: 0 moved or removed, 580 in the round
    eco check: PASS

``signoff run signoff/weald_iov_eco.toml --out build/signoff/eco -j 8
--release``, without its notes::

    signoff 1.6d: weald_iov_eco (block, sky130hd)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  crossings    3 of 3 items passed, 257 s
    PASS  frozen       8 of 8 items passed, 509 s
    PASS  bench        15 of 15 items passed, 532 s
    PASS  coverage     4 of 4 items passed, 568 s
    PASS  gatesim      24 of 24 items passed, 576 s
    PASS  grid         7 of 7 items passed, 598 s
    PASS  antenna      1 of 1 items passed, 618 s
    PASS  parasitics   3 of 3 items passed, 665 s
    PASS  electrical   19 of 19 items passed, 666 s
    PASS  corners      12 of 12 items passed, 675 s
    PASS  slack        42 of 42 items passed, 676 s
    PASS  macros       7 of 7 items passed, 677 s
    PASS  placement    4 of 4 items passed, 692 s
    PASS  power        3 of 3 items passed, 835 s
    PASS  exceptions   3 of 3 items passed, 889 s
    PASS  constrained  19 of 19 items passed, 890 s
    PASS  clocks       13 of 13 items passed, 890 s
    PASS  sdc          20 of 20 items passed, 891 s
    PASS  routing      6 of 6 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 972 s
    PASS  rtl          7 of 7 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  lvs          10 of 10 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 2731 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS weald_iov_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal run ``eco_round_1``'s: setup +0.066 ns at ss in func at
12.0 ns, hold +0.040 ns at ff, port skew 0.436 ns, clock-pin slew
127.0 ps, 158.2 mW, IR drop 0.051%. ``frozen`` gives 13 cells added,
4 resized, 1 moved (``place12912``, resized and shifted 0.46 um by
legalization, which our check counts once, as resized) and 46 nets
rerouted. Our own checks on the revision's database passed: floorplan and
scan 47 of 47, the clock reports at each corner, scan shift 8 of 8 chains
and the four-state reset simulation.

Released files
--------------

The sign-off runs read these files, with these SHA-256 sums (from each
run's ``report.json``). The GDS sums hold the build's dates.

.. list-table::
   :header-rows: 1

   * - revision
     - file
     - SHA-256
   * - base
     - ``build/flow/final.odb``
     - ``2b9001e9f7a73320dc193634f482514bf7c9af986ed86bd137239add4f60d5f8``
   * - base
     - ``build/flow/final.gds``
     - ``5e8bd93023b404c7831e75089d59fd35fe382df424ff0ee94d98500b12d1cff6``
   * - base
     - ``build/flow/synth.v``
     - ``d9f5a3cac76ac204480ebc3f5cf210a16a1e050466f134698fa936fad0d36b61``
   * - ECO
     - ``build/eco/final/final.odb``
     - ``edc7e4217a0af9e737be70c6db521c757c01c43ba34f7045b6fc277d39e3cd4b``
   * - ECO
     - ``build/eco/final/final.gds``
     - ``4f7ceba28bd83b1496c3abe1d9f73a7a3516341c0f263d65e4110cdacf418043``
   * - ECO
     - ``build/eco/final/weald_iov.v``
     - ``d370131818f3e7dd927342905eaec83ffee6ce6ab7f6fa72124ee2e09b096ae9``

Hand-off views
--------------

After the release run, ``make views`` and ``make views-eco`` ran side by
side in the same checkout (about 10 minutes each, 3 threads each) and
wrote 16 files a revision. Their sums are in ``release_1_0_views.sha256``.
Compared with the views written earlier from the working build's
databases of the same runs, the LEF, netlists, Liberty models and SDCs
are equal byte for byte, the SPEF files differ only in their ``*DATE``
line, and the GDS files only in their dates.

The flow from an empty build/ at 48a3e4b
-----------------------------------------

Beside the release run, a second clone at 48a3e4b, with ``build/`` a link
to an empty folder and an empty HOME, ran ``make gds`` from
2026-12-26T01:59:42Z to 05:42:08Z: 3 hours 42 minutes (real 222m26s),
exit 0, at the pinned thread counts. Its ``synth.v``, every database from
``2_floorplan.odb`` to ``final.odb`` and ``final.def`` compared byte for
byte with the release checkout's, except ``12_grt.odb``, which differs
between builds (as at a0c1a94) while ``13_route.odb``, read from it, is
equal. Its ``final.gds`` is equal to the released one apart from dates.
So the released base rebuilds from commit 48a3e4b alone.

What was not done
-----------------

- ``make signoff`` at 48a3e4b did not start from an empty ``build/``: the
  base's flow in this checkout was built from an empty ``build/`` by the
  one-piece run at a0c1a94, and the ECO round and both release runs
  followed at 48a3e4b. A single ``make signoff`` from an empty ``build/``
  takes the flow's time (3 hours 42 minutes above, 4 hours 49 minutes at
  a0c1a94 beside more runs) and about 2 hours more; it has not been run in
  one piece.
- The release runs' ``drc`` did not check the kit's density rules. After
  them, ``signoff run --only drc`` with ``[decks] density = true`` (in a
  configuration that included each revision's own and added only that)
  passed on both revisions in the working build, whose databases equal the
  released ones (the GDS apart from dates) (base 3,017 s, ECO revision 2,858 s,
  one thread each), with the tool's note "the kit's density deck bounds
  each metal from above, over the whole die; it has no minimum and no
  windows". The deck's own lines for the base: ``li1_ca_density is 0.854``,
  ``m1_ca_density is 0.779``, ``m2_ca_density is 0.886``,
  ``m3_ca_density is 0.943``, ``m4_ca_density is 0.910``,
  ``m5_ca_density is 0.885`` (rounded; the ECO revision's agree to three
  places). Both revisions' configurations now set ``density = true``, so
  later whole runs include those rules. The block has no metal fill.
