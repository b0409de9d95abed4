History of the revisions
========================

The base revision ``weald_iov`` (12.5 ns) was signed off on the outline
fixed at RTL freeze, and the ECO revision ``weald_iov_eco`` (12.0 ns) is one
ECO round on its routed database. Both were released together as release
1.0. The derivative ``weald_iov_lp`` (12.0 ns, implemented afresh for lower
power) was added as release 1.1 without being signed off on its power goal.
This page gives the path to each verdict in short, with the commit of each
run, and the records named beside each step give the detail. Every run is
also a line of ``runs.csv``.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - run (commit)
     - what it was
     - what its sign-off left
   * - ``route_repair`` (ec75d11)
     - repair on the routed database, on the first outline
     - 990 slew pins at ss, 78 load pins, hold misses of up to 44 ps
   * - ``route_closure`` (6eba437)
     - the first build on the outline fixed at RTL freeze, 3,555 x 1,778 um
     - ``SIGNOFF FAIL`` on 8 ``scan_in`` setup paths at ss (-0.524 ns),
       59 slew pins at ss, 3 load pins, port-register skew 0.553 ns and
       clock-pin slew 199.7 ps at tt
   * - ``close_round`` (87abb0e)
     - the closing round on that routed database
     - ``SIGNOFF FAIL`` on one slew pin at ss (``wire19049/A``, 0.770 ns)
   * - ``close_channel`` (a0c1a94)
     - the closing round's last stage run again, with long-wire repeaters
       halfway along the routed wire in the channels between SRAM columns
     - nothing: ``SIGNOFF PASS weald_iov: 29 passed``, empty pending list,
       ``make signoff-own`` passed

Each of these runs has a record under its own name (``route_repair.rst``
and so on).

The signed-off database of run ``close_channel`` was built by the flow at
these commits. Stages 2 to 16 are those of run ``route_closure`` (6eba437),
and stages 14 to 16, run again with the ``flow/route_eco.tcl`` of afaa43d,
gave the same databases byte for byte. Stages 17 to 20 are those of run
``close_round`` (87abb0e), and stage 21, fill and GDS ran at a0c1a94. At
a0c1a94, ``make signoff`` (then the base alone) rebuilt it in one piece from
an empty ``build/`` in 5 hours 49 minutes, with every database equal
but ``12_grt.odb``, whose routed successor is equal again
(``close_channel.rst``).

ECO revision
------------

Run ``eco_round_1`` is one ECO round on the base's final database at
a0c1a94, judged with the revision's configuration at 220abd3 and later. It
touched 17 of 53,561 instances, added no flop and kept the tree, pins and
SRAMs. Its whole sign-off ended ``SIGNOFF PASS weald_iov_eco: 30 passed``,
and our own checks passed on its database (``eco_round_1.rst``). Its
``equiv`` check at first compared the round's netlist with itself. It was
then pointed at the base's synthesized netlist and proved every point in a
whole run that again ended ``SIGNOFF PASS`` (``equivalence.rst``).

Release 1.0
-----------

Release 1.0 is commit 48a3e4b. In one clean checkout, ``make signoff``
built the base in one piece at a0c1a94, and the same checkout,
fast-forwarded to 48a3e4b with no flow input changed, ran
``make signoff SIGNOFF_FLAGS=--release`` for both revisions in 2 hours
4 minutes. The base's release run ended ``SIGNOFF PASS weald_iov: 30
passed`` and the revision's ``SIGNOFF PASS weald_iov_eco: 31 passed``.
``make views`` and ``make views-eco`` then wrote 16 files a revision. A
second clone rebuilt the base from an empty ``build/`` at 48a3e4b with
``make gds`` in 3 hours 42 minutes, equal to the released databases. The
kit's density rules passed in DRC runs of their own after the release, and
both configurations have run them since (``release_1_0.rst``). The scan
chain view was added later as each revision's 17th view
(``handoff_checks.rst``).

Not done: one ``make signoff`` of both revisions from an empty ``build/``,
which takes the flow's time and about 2 hours more.

Derivative
----------

``weald_iov_lp`` has the ECO revision's outline, pins and SRAM places and
its own placement, clock tree and repair. Three attempts have missed its
power goal of 145.0 mW at 12.0 ns. Every figure below is from sign-off's
power check on the workload.

.. list-table::
   :header-rows: 1

   * - attempt (records, flow)
     - what changed
     - power
   * - first (``lp_place_tree.rst``, ``lp_route_close.rst``, e2b72ba)
     - kept placement repairs without ``buf_1``, flops at drive 1, a tree
       sized for power without dummy loads
     - 151.79 mW, clock tree 11.63 mW, in a run that also failed on 315
       slew pins at ss, port skew 0.556 ns and clock-pin slew
   * - second (``lp_clock_gates.rst``, 501cb58)
     - 1,742 rarely loaded registers behind 17 clock gates from synthesis
       (the kit's ``sdlclkp_4``, test enable on ``scan_en``), while the
       released synthesis still writes release 1.0's netlist byte for byte
     - 148.19 mW, of which a closing round that repaired slews with a 40%
       margin gave back 3.3 mW
   * - third (``lp_closing.rst``, 3df26a1)
     - the second attempt's build closed in four rounds with the released
       closing edits and a 20% margin
     - round 1 147.09 mW (the best, but setup and the clock targets
       missed), round 2 147.54 mW, round 4 147.98 mW with every other check
       passed

In the third attempt, round 2 moved stray antenna diodes, slow tree nets'
drivers and far SRAM pin drivers. Round 3 took out the balance buffers that
the released tree edit had put on slow tree nets, split a slow tree net and
gave registers on the tree's upper nets their own buffers. Round 4 delayed
the leaves of the ingress units' input registers, which the released
port-skew edit had not counted as port registers because of the hold cells
ahead of them. Its recorded whole run ended ``SIGNOFF OPEN weald_iov_lp
(not signed off): 28 passed; open: goals``. The power goal has stayed open
in ``signoff/pending`` since then.

Release 1.1
-----------

Release 1.1 is commit 6cbe473. It adds the derivative to release 1.0's
pair, which it did not build again. In a clone at b8dadca with ``build/``
empty, ``make signoff-lp`` built the derivative in one piece to the fourth
round's GDS in 4 hours 25 minutes, equal to run ``lp_closing``'s in DEF,
netlists, parasitics and GDS. Its sign-off step stopped at once, because
the command takes ``--release`` and ``--record`` only in separate runs, and
its floorplan view check could not find the ECO revision's DEF. Commit
17b2602 gave that check a committed reference and changed no flow input.
There ``signoff run signoff/weald_iov_lp.toml --release`` ended
``SIGNOFF FAIL weald_iov_lp (not signed off): 29 passed; failed: goals``,
and ``make signoff-lp``, which rebuilt nothing, ended ``SIGNOFF OPEN`` with
29 passed and our own checks passed. ``make views-lp`` wrote the 17 views
(``release_1_1.rst``).

Fourth attempt at the derivative's power goal
---------------------------------------------

Runs ``lp_data_flow`` and ``lp_tree_design`` rebuilt the placement and the
clock tree, and run ``lp_fourth_attempt`` routed them and closed one round
without edits: its whole recorded sign-off read 144.24 mW, under the goal,
but failed on 196 slew pins at ss and 22 clock pins at tt. Run
``lp_closing_edits`` added two rounds that start with edits on the routed
wires. Its whole recorded sign-off at commit aad7f40's flow ended
``SIGNOFF OPEN weald_iov_lp (not signed off): 28 passed; open:
electrical``, on one slew pin at ss (0.7635 ns), at 144.42 mW. No release
was made from it.

Current RTL
-----------

The RTL mended after release 1.0 and the constraints that time the reset
assertion paths were laid out in the closing round of runs ``leg_balance``
to ``closing_diodes`` on run ``reset_closure``'s routing
(``closing_order.rst``), and then from an empty ``build/``
(``reset_chains.rst``). Run ``rebuilt_base``, the flow at a4e70bc, ended
``SIGNOFF PASS weald_iov: 29 passed`` in a recorded run, with our own checks
passed and the reset assertion paths met at every corner. The ECO round on
it missed two reset assertion paths at 12.0 ns (-0.037 ns and -0.119 ns)
and failed our own ECO check on an antenna diode that its router put on a
clock net. With the route step keeping clock nets' pins and a second round
(run ``eco_two_rounds`` at 35684f2, ``eco_two_rounds.rst``), the revision's
recorded sign-off ended ``SIGNOFF OPEN weald_iov_eco: 29 passed`` on one
path, the AXI4-Lite reset's assertion at ``axil_phase`` (-0.119 ns at ss),
which the ECO cannot close with the tree kept. So the ECO revision has no
sign-off on the current RTL.

Continuous integration
----------------------

On a clean clone at commit 5c2be76, with an empty HOME, ``bash .ci/run``
(``make ci THREADS=8``) took 18 minutes beside the ECO rounds' sign-off
runs, and ended ``ci: 7 passed, 0 failed``. At commit c997910 it took 32
minutes beside a closing round and ended the same way. Earlier, at commit 7fc7560, ``make ci
THREADS=3`` took 35 minutes beside a flow run and a DRC run and ended the
same way. The function checks passed (design, bench,
mutants and coverage, with two mutant survivors argued unobservable in
``doc/verification.rst``), and so did the four-state reset check, the flow
through detailed placement, the placed-database and floorplan checks and
the early sign-off checks.
