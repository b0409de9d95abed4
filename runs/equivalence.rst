Equivalence of both revisions
=============================

The statement of work asks, under Late change, that each ECO round be proved
equivalent to the frozen RTL. Sign-off has two checks for this, ``equiv``
and ``rtl``. Both take the netlist that the command writes from the final
database and compare it register by register from matching start states:
every output, the next state of every register, each register's clock, edge,
reset and set, and every SRAM input. ``equiv`` compares it with
``files.synth`` and must prove every point. ``rtl`` compares it with the RTL
of ``design.json`` and leaves a point that it cannot decide to 64 random
runs of 20,000 cycles. In both revisions the comparison is made with
``scan_en`` and ``scan_mode`` held low, and the eight ``scan_out`` ports are
not compared.

The ``rtl`` folder of a run shows the method. The RTL is read by
``read_slang`` (Yosys' own reader stops at line 49 of ``weald_ingress.sv``,
as ``read_verilog-written/read.log`` shows, and is not used), flattened,
with the SRAMs as black boxes. The proof is ABC's SAT sweep of a miter
(``&fraig -x -C 3000; &sat -a -z -C 3000``). In every ``rtl`` run
read here, the miter that reached ABC had 7,134 outputs and none was left
open (``abc.rest.aig`` has no gate).

This record reads the release runs of both revisions at 48a3e4b
(``build/signoff/full`` and ``build/signoff/eco`` of the release checkout,
``runs/release_1_0.rst``) and four runs of our own on the same databases,
whose sums equal the release runs' inputs. The two ``rtl`` runs ran side by
side at ``-j 2`` each, and so did the two ``equiv`` runs.

.. list-table::
   :header-rows: 1

   * - run folder
     - command
     - verdict
     - time
   * - ``build/equiv_probe/base``
     - ``signoff run signoff/weald_iov.toml --only rtl -v``
     - ``PASS rtl 7 of 7 items passed``
     - 4 min 28 s
   * - ``build/equiv_probe/eco``
     - ``signoff run signoff/weald_iov_eco.toml --only rtl -v``
     - ``PASS rtl 7 of 7 items passed``
     - 4 min 22 s
   * - ``build/equiv_probe/eco_vs_synth``
     - ``--only equiv -v`` on a copy of the ECO configuration, below
     - ``PASS equiv 6 of 6 items passed``
     - 53 s
   * - ``build/equiv_probe/eco_vs_base``
     - the same, with the base's final netlist
     - ``PASS equiv 6 of 6 items passed``
     - 56 s

What each check compares
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - revision
     - final netlist against
     - result in the release run
   * - ``equiv``
     - base
     - ``build/flow/synth.v``, the Yosys netlist before scan insertion
     - 191 of 191 outputs, 7,888 of 7,888 registers (next state, clock,
       reset) and 472 of 472 SRAM inputs proved, 54 s
   * - ``equiv``
     - ECO
     - ``build/eco/final/weald_iov.v``, which the round's route step writes
       from the same database as ``final.odb``
     - the same counts, 67 s, but the netlist is compared with itself
   * - ``rtl``
     - base
     - the RTL
     - 24,518 of 24,616 compare points proved, 98 on random cycles with
       0 differences, 876 s
   * - ``rtl``
     - ECO
     - the RTL
     - the same 98 points on random cycles, 0 differences, 996 s

The 24,616 compare points of ``rtl`` are 191 outputs, 8,113 RTL register
bits (next state), 7,920 clocks, 7,920 resets and 472 SRAM inputs. All 98
open points are register next states, so the release run prints
``8015 of 8113 registers' next states proved equal to the RTL``. The
``equiv`` runs have no open point, and their ``equiv/points.txt`` is empty.

The base revision therefore has two proofs. ``equiv`` shows that scan
stitching, the tree, repair and routing changed no function of the
synthesized netlist, with no point left open. ``rtl`` shows the routed
netlist equal to the RTL except for the 98 points below.

In the release run the ECO revision had one. Its configuration named the
round's own netlist as ``files.synth``, and the netlist that sign-off writes
from ``build/eco/final/final.odb`` (``layout/final.v`` in the run's folder)
is byte for byte ``build/eco/round_1/weald_iov.v``, so its ``equiv``
compared the netlist with itself and proved nothing about the round. The
link from the revision to the frozen RTL was ``rtl``, with the same 98
points on random cycles, beside ``frozen``, which compares the revision's
netlist with the base's structurally (only sizes, buffers, inverter pairs,
cloned gates and swaps of like pins may differ) and found no logic change.

To see what ``equiv`` gives with a real reference, we ran it on the
revision with a copy of ``signoff/weald_iov_eco.toml`` in which only
``files.synth`` differs:

.. list-table::
   :header-rows: 1

   * - ``files.synth``
     - run folder
     - result
   * - ``build/flow/synth.v`` (the base's synthesized netlist)
     - ``build/equiv_probe/eco_vs_synth``
     - ``PASS equiv 6 of 6 items passed, 49 s``: 191 outputs, 7,888
       registers and 472 SRAM inputs proved, no open point
   * - the base's final netlist, as sign-off writes it
     - ``build/equiv_probe/eco_vs_base``
     - ``PASS equiv 6 of 6 items passed, 51 s``, the same counts

The revision's configuration now names the base's ``synth.v``. The whole
``signoff run signoff/weald_iov_eco.toml --record -j 4`` with it, on the
released databases, ended ``SIGNOFF PASS weald_iov_eco: 30 passed`` in 60
minutes, with ``PASS equiv 6 of 6 items passed``. Of the recorded figures
only ``synth_cells`` moved, from 50,342 (the routed netlist) to 40,594 (the
synthesized one), and ``runs/signoff.csv`` holds the new value.

The 98 points
-------------

The list is in ``rtl/points.txt`` of each run, and
``runs/equivalence_points.csv`` holds it with each point's meaning. That
file is written by ``scripts/equiv_points.py`` from the base's release run::

    python3 scripts/equiv_points.py RUN_FOLDER --csv runs/equivalence_points.csv

The script reads ``report.json``, ``rtl/points.txt`` and the run's final
netlist, and fails when a file is missing, a line can't be read or the
count differs from the ``rtl`` note. It failed as it should on copies of the
run with one line altered, one line removed, the ``rtl`` check removed and
the netlist removed. The two release runs, the ECO round's own logic run
and our two ``rtl`` runs give the same list. Every earlier whole run kept
in ``build/signoff`` has the same ``points.txt`` too, from before run
``route_closure`` on, so the list follows from the RTL and synthesis, not
from the layout.

.. list-table::
   :header-rows: 1

   * - registers
     - bit
     - queues
     - points
   * - ``push_queue_a[3]``, ``push_queue_b[3]`` (``txn_queue[3]`` of each ingress)
     - queue number bit 3
     - all
     - 2
   * - ``u_queue_a`` and ``u_queue_b``, ``g_queue[q].entry[61*k + 58]``, k = 0 to 3
     - start slot bit 6
     - 0, 2, 4, 6
     - 32
   * - the same, ``entry[61*k + 59]``
     - start slot bit 7
     - 0, 1, 4, 5
     - 32
   * - the same, ``entry[61*k + 60]``
     - start slot bit 8
     - 0, 1, 2, 3
     - 32

Each queue's ``entry`` holds four 61-bit descriptors,
``{push_start, push_length, push_crc, 1'b0, cycle_count}``, so bits 58 to 60
of descriptor k are the top three bits of its start slot. Queue q's ring
takes slots 64q to 64q + 63, and ``txn_start`` and ``txn_queue`` load
together at admission. Those bits therefore always equal q. The listed bits
are exactly those where q has a 0. The same bits where q has a 1 (all three
of queue 7's, for example) are proved. Bit 3 of the pushed queue number is
only ever loaded with 0, because admission needs ring room, which only a
queue below 8 has, and the header check rejects a queue of 8 or more.

The command's outputs call these points ``undecided registers`` and give no
reason. The usual causes don't fit them. Every one is a flop kept under its
RTL name in ``synth.v`` and in the final netlist (``sdfxtp_1``), and every
descriptor bit loads the same ``push_start`` bit through buffers behind the
same clock gate as in the RTL. None of them is a large cone, an SRAM output,
a recoded state or a retimed or merged register. What sets them apart is
that each has no reset and is only ever loaded with 0, a fact that holds in
reachable states alone. Our reading, not checked against the command's code,
is that such a register looks constant to the command and can't be proved
constant from matching start states.

The random runs found no difference, but their reports don't say how often
these flops were loaded. Two other results cover them. The testbench's
workload run passes on the final netlist from three random starts and from
all ones (``gatesim``). It sends 220 transactions to every queue on each
side, and each of these flops is loaded about 55 times. The start slot is
the bank read address of the pair's release, and the testbench checks every
released transaction against its reference model, so a wrong bit would read
another queue's ring and fail. Since ``equiv`` proves the 98 registers of
the final netlist equal to those of ``synth.v`` (for the ECO revision since its configuration
names the base's ``synth.v``), what stays open in both revisions is the step from
the RTL to ``synth.v`` for these registers.

Not done
--------

- The command's code was not read, so the reason for the undecided points
  above is our reading of its outputs.
- No proof of the 98 points by another method was run.
