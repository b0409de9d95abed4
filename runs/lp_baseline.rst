Power baseline for the low-power derivative (run ``lp_baseline``)
=================================================================

The derivative ``weald_iov_lp`` must bring sign-off power at 12.0 ns from
the ECO revision's 158.2 mW to 145.0 mW or less, with the clock tree at
13.0 mW or less. Sign-off's power check needs extracted wires, so ideas are
judged before routing with an estimate of our own. This record gives the
released tables split into groups, and the estimate on the released flow's
stages, so that later estimates have something to compare with.

Every figure rests on the kit's typical-only SRAM Liberty with 6.0 mW added
to each SRAM, as the specification's limits file gives for sign-off, and is
an estimate.

How the figures were made
-------------------------

Sign-off's figures are the per-instance tables of release 1.0, written by
``make signoff SIGNOFF_FLAGS=--release`` at commit 48a3e4b in a clean
checkout: ``build/signoff/eco/power/instances.tsv`` (the ECO revision at
12.0 ns, ``signoff/weald_iov_eco.toml``) and
``build/signoff/full/power/instances.tsv`` (the base at 12.5 ns,
``signoff/weald_iov.toml``). ``make power-table`` groups each with the
classes of the database it came from (``build/eco/final/final.odb`` and
``build/flow/final.odb``, which are the released ones), and the groups add
up to sign-off's own ``power_mw`` in both.

The estimate is ``make power-estimate`` (``scripts/power_estimate.sh``).
It writes the stage's netlist, runs the testbench's workload on it
(``+test=workload +period_ns=12.0``) as a gate-level Verilator build with
cell models from the kit's tt Liberty, and keeps the toggle counts as SAIF.
OpenROAD then reads the SAIF onto the cell pins and reports power at
tt_025C_1v80 with the functional SDC at 12.0 ns and the stage's estimated
parasitics (``flow/power_estimate.tcl``). Every run below ended
``BENCH PASS`` with 1,761 transactions in 63,534 ns, as in sign-off's own
workload run. An estimate took 12 to 14 minutes at 2 or 3 threads, most
of it in the Verilator build, and the workload itself about 10 seconds.
``flow/power_classes.tcl`` sorts the instances:

.. list-table::
   :header-rows: 1

   * - group
     - what it holds
   * - clock tree
     - buffers, inverters and clock gates reached from the ``clk`` port
       through the tree, the divider's gate and the gated branches
       included, down to the flops and SRAMs; the tree's dummy loads
       (``clkload*``) count here
   * - repeaters
     - every other ``buf`` and ``clkbuf`` that the flow inserted
   * - flops, hold delay cells
     - scan flops; ``dlygate``, ``dlymetal`` and ``clkdlybuf`` cells off
       the tree
   * - other logic
     - everything else: gates, tie cells, and the 400 buffers and 16
       inverters that ``weald_sram_512x32`` places at the SRAM pins

Our clock tree and flops equal sign-off's ``clock_power_mw`` and
``sequential_power_mw`` to 0.01 mW on both tables, so the groups can be
set against sign-off's own split.

Sign-off and the estimates
--------------------------

Power in mW. The first two columns are sign-off's, the rest are estimates
on the database named at the top of each column.

.. list-table::
   :header-rows: 1

   * - group
     - base, 12.5 ns, sign-off
     - ECO revision, sign-off
     - ``build/flow/9_place.odb``, placement RC
     - ``build/flow/11_hold.odb``, placement RC
     - ``build/flow/12_grt.odb``, global-route RC
     - ``build/eco/final/final.odb``, placement RC
   * - SRAMs (8)
     - 83.63
     - 85.11
     - 84.96
     - 84.96
     - 84.96
     - 84.96
   * - repeaters
     - 21.89
     - 22.81
     - 18.77
     - 18.82
     - 22.73
     - 21.15
   * - clock tree
     - 18.02
     - 18.77
     - 0.40
     - 18.63
     - 19.30
     - 19.17
   * - flops
     - 18.31
     - 19.06
     - 19.55
     - 19.25
     - 19.21
     - 19.11
   * - hold delay cells
     - 0.49
     - 0.51
     - 0
     - 0.41
     - 0.44
     - 0.53
   * - other logic
     - 11.48
     - 11.96
     - 11.66
     - 11.67
     - 12.97
     - 11.82
   * - total
     - 153.81
     - 158.22
     - 135.34
     - 153.75
     - 159.63
     - 156.74
   * - repeaters (count)
     - 7,856
     - 7,858
     - 7,471
     - 7,514
     - 7,758
     - 7,858
   * - pins with SAIF activity
     - all
     - all
     - 97.1%
     - 96.2%
     - 96.2%
     - 96.1%

On the ECO revision's own database the estimate gives 156.7 mW against
sign-off's 158.2 mW. Most of the gap is in the repeaters (21.2 against
22.8 mW). Switching power is 1.35 mW lower than sign-off's (36.96 against
38.31 mW) while internal power agrees within 0.13 mW, which points at the
placement estimate of wire capacitance, and the repeaters drive most of
the long wires. The clock tree comes out 0.4 mW higher, and flops, logic
and SRAMs agree within 0.15 mW.

Of the 170,009 pins, 6,629 (3.9%) take no activity from the SAIF. 5,767
of them are clock pins of the free-running tree (3,814 flop clock pins,
the 16 SRAM clocks and the tree's own pins), which OpenSTA gives the
clock's own rate and duty, the same as the simulation shows for ``clk``.
Every pin behind a clock gate, the 4,120 gated flops and the ``axil_clk``
branch included, takes its simulated activity, so gating counts. The other
862 have no activity at all, although the SAIF holds them: the SRAMs'
``dout0`` and ``dout1`` pins, the 256 capture flops' ``D`` pins behind
them, and 94 diode and buffer pins. OpenSTA reaches the first two only
through the SRAMs' clock arcs, which its activity search does not cross,
so the read data nets count no switching. Our SRAM group falls 0.15 mW
short of sign-off's, about what those nets would switch, but that was not
checked.

At ``9_place.odb`` there is no tree, the ``clk`` port drives 3,830 pins
over one net, and the clocks are left ideal, so the clock tree column holds
the 129 gates alone and the flops see an ideal clock slew. That stage can
judge repeaters, logic and flops, never the tree.

From ``11_hold.odb`` to ``12_grt.odb`` the estimate rises by 5.9 mW. The
global route's repair adds 235 repeaters, and the global-route parasitics
give more wire than the placement estimate: switching power is 40.4 mW on
``12_grt.odb``, against 37.0 mW on the ECO revision's routed database with
placement parasitics and 38.3 mW in sign-off. The global-route estimate
of ``12_grt.odb`` (159.6 mW) is already 1.4 mW above sign-off's figure for
the finished revision, which has 100 more repeaters and the routed repair
after it, while the placement estimate of the finished database is 1.5 mW
below that figure. An idea should therefore be compared at the same stage,
with the same parasitics, as its baseline column above.

Where the power goes
--------------------

In the ECO revision's table, 1,244 of the tree's 2,515 cells are
``clkbuf_16`` and take 15.7 mW of its 18.8 mW. The 424 cells at level 10
from the ``clk`` port take 9.1 mW, and the tree's 822 dummy loads
(``clkload*``) 1.6 mW. The table below gives the repeaters by the stage
that inserted them, each instance dated by the first stage database in
which it appears (``make power-stages``, the released flow's stage
databases and the ECO round's):

.. list-table::
   :header-rows: 1

   * - stage
     - what inserts them
     - buffers
     - mW
   * - synthesis
     - Yosys
     - 4
     - 0.00
   * - global placement
     - timing-driven ``repair_design`` inside ``global_placement``
       (``place*``, 6,319 cells), its long-wire buffers (``wire*``) and one
       ``max_cap*``
     - 6,354
     - 17.25
   * - placement
     - ``buffer_ports`` (``input*``, ``output*``), ``repair_design``
       (``wire*``, ``load_slew*``, ``max_cap*``), ``repair_timing``
       (``rebuffer*``)
     - 1,112
     - 2.97
   * - clock tree and hold
     - far-sink split in ``flow/cts.tcl`` (``clock_reach*``), repair in
       ``flow/cts.tcl`` and ``flow/hold.tcl`` (``hold*``, ``wire*``)
     - 53
     - 0.05
   * - global route
     - ``repair_design`` on global-route parasitics (``wire*``,
       ``load_slew*``, ``max_cap*``)
     - 235
     - 1.74
   * - routed repair and closing round
     - stages 14 to 21 (``fanout*``, ``wire*``, ``load_slew*``,
       ``wire_split*``) and 2 cells of the ECO round
     - 100
     - 0.80
   * - total
     -
     - 7,858
     - 22.81

The buffers of global placement carry three quarters of the repeater
power, and 1,528 of all repeaters are ``buf_1``. Of the 32
``clock_reach*`` buffers, 14 sit on data nets, because the far-sink split
in ``flow/cts.tcl`` takes every ``clkbuf`` as a tree cell, the ``clkbuf``
repeaters of placement too.

Bad inputs
----------

``make power-bad`` (``tests/cases/power_bad.sh``) ran every case as
expected: the grouping fails on a row whose parts do not add up to its
total, on a table whose total differs from its run's figure, and on an
instance with no class, and passes the good table. The estimate, on the
ECO revision's database with that run's SAIF, fails when the SAIF names
the 6,319 ``place*`` buffers wrongly (``annotated pins 88.67% is below
95.0%``), when the SAIF is missing, and when it is cut short (OpenSTA's
reader stops).

The first workload runs on the gate netlist failed, and two faults of our
own setup were found on the way. Set flops (``sdfstp``) in the AXI4-Lite
domain never took their set, because the reset is held from time 0 and the
divided clock is stopped during reset, so the models' edge-triggered set
saw no edge; the read of the configuration register was never accepted.
The models now wake every flop with an asynchronous set or reset on an edge
at 1 ps. Verilator also leaves out of its trace every instance whose name
starts with an underscore, which is every cell that synthesis named, so
only 35.6% of the pins had activity until ``--trace-underscore`` was set.

What was not done
-----------------

No estimate was made with global-route parasitics on a database later than
``12_grt.odb``, and none with the extracted SPEF of the routed database,
which would isolate how much of the repeater gap is wire estimation. The
estimate has not been run on any database of ``weald_iov_lp``.
