Derivative's fourth attempt: a clock tree designed from the floorplan
=====================================================================

Release 1.1's tree came from the tree builder's clustering and four rounds
of edits after routing: 2,016 cells over 27 levels, 1,320 of them
``clkbuf_16``, insertion delay at ss from 4.88 to 8.41 ns, and 2,641 hold
delay cells at sign-off. The tree of ``flow/lp/tree.tcl`` is built as the
plan's derivative section describes. It has a root at the clk pin, a
``clkbuf_16`` trunk of spines, chains and short ladders to taps in eleven
regions placed by register density, and the tree builder only below the
taps and the clock gates. No cell is added to it after the tree stage. The
figures below are OpenSTA on placement estimates with the 5% derate, from
``flow/lp/tree_report.tcl`` on ``11_hold.odb``.

Trials
------

The trials ran on release 1.1's placement at 4 threads, tree stage and hold
stages, and were judged by the tree report and the own power estimate at
``11_hold`` (``make power-estimate``). Release 1.1's own tree read 10.05 mW
there, with 1,585 hold cells at that stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - four south taps and a channel tap, one builder call below them, 1,500 um spine stages
     - insertion 3.38 to 6.18 ns at ss, free-running registers 2.27 ns apart, gated ones 0.7 to 1.0 ns after the free-running ones
   * - 2
     - 800 um trunk stages
     - 2.3 to 2.7 ns to the taps, slower: each stage costs more than the wire it saves
   * - 7
     - gate taps driving the gates' clock pins directly, the spine's last buffer at the junction
     - input slews on the trunk from 0.8 to 0.3 ns; 1,600 hold cells, port registers -0.79 to +0.55 ns from the mean
   * - 8 to 10
     - trunk built last, from the delay measured below each tap; slow leaves split
     - port registers within 0.493 ns; clock pins over 150 ps at tt from 640 to 7
   * - 12
     - splits above the leaves as well
     - a gate's root overloaded, 1.82 ns at its output; dropped
   * - 15
     - the builder's root buffers below gates on ``clkbuf_16``, one chain for each tap
     - every clock net under 0.75 ns, 141 trunk buffers, clock tree 11.93 mW, more than release 1.1's
   * - 16
     - one chain for each region, ending in a ladder
     - 56 trunk buffers, clock tree 9.78 mW, port registers 0.616 ns
   * - 18, kept
     - the junction's load counted per region chain, chains end at the region's first tap
     - 50 trunk buffers, 13 levels, port registers 0.458 ns, 950 hold cells, clock tree 9.68 mW (total 141.32 mW against 141.76 mW)

Build
-----

Run ``lp_tree_design`` is ``make lp-global-route`` on run
``lp_data_flow``'s placement at the flow's 8 threads. The tree stage found
2,089 sinks on clk (1,943 free-running flops and 146 clock gates) and 16
SRAM clock pins, 7,614 registers in the south band and 274 above it. It
built eight south regions and three above, and a trunk of 60 ``clkbuf_16``.

.. list-table::
   :header-rows: 1

   * - figure at ``11_hold``, placement estimates
     - aim
     - release 1.1 (sign-off)
     - run ``lp_tree_design``
   * - clock cells
     -
     - 2,016, 1,320 of them ``clkbuf_16``
     - 1,764, 150 of them ``clkbuf_16``
   * - cells from the clk pin to a clock pin, gates counted
     - at most 12
     - 27
     - 13, missed
   * - nets that drive clock pins, mean sinks
     - 15 to 25
     - 1,220, 6.5
     - 1,218, 6.5, missed
   * - insertion delay at ss
     - at most about 4.5 ns
     - 4.88 to 8.41 ns
     - 3.87 to 5.07 ns (mean 4.68), missed
   * - insertion delay at tt
     -
     - 2.77 to 4.64 ns
     - 2.30 to 3.00 ns
   * - port registers against the mean at ss
     - within 0.5 ns, no delay cells after routing
     - 0.422 ns on the 145 registers that the released search found, after 31 delay cells
     - 0.363 ns on 545 registers
   * - hold delay cells
     - fewer than 2,641
     - 2,641 at sign-off, 1,585 at this stage
     - 1,180 at this stage

Each miss has a reason in the layout. The trunk alone takes 2.3 to 2.9 ns
at ss, since the root is on the west edge and the registers reach 3.2 mm
east of it. The widest gated trees sit about 2.5 ns below their tap:
synthesis gates 11 and 12 gate 131 skid-entry flops each, which the anchors
spread over all four columns (2,690 um of half-perimeter). The leaves are
small because the 60 flops of a queue entry lie over a median of 753 um of
half-perimeter (497 to 1,206 um), so an 80 um leaf finds few of its gate's
registers, and the slew splits halve more of them. The levels add up to 13
where a ladder of up to five rungs stands above a deep gated tree. Of the
``clkbuf_16`` below the trunk, 47 are the builder's root buffers right
below clock gates. With a ``clkbuf_8`` there the gate's spread tree saw 0.8
to 1.3 ns of slew, and splitting it loaded the gate, but these switch only
while their gate is open. The ladders are trunk stages whose only job is
delay. They are part of the tree as built, not cells added after it.

Tool behaviour
--------------

- ``clock_tree_synthesis -repair_clock_nets`` also repaired the clk net
  while the gates still hung on it, and put 25 buffers on it (RSZ-0048).
  The flag is left out.
- Raw odb edits after the builder left stale pins in the timer, and the
  next ``repair_design`` crashed (signal 11 in ``RepairDesign::repairDriver``).
  The tree edits the netlist through ``make_instance``, ``connect_pin`` and
  ``disconnect_pin`` only. ``insert_buffer`` after the builder stops with
  EST-0104.
- ``-clk_nets`` takes the net names as one string. A Tcl list braces the
  escaped names and gives CTS-0056.
- This OpenROAD has no layer range for one net. The global router keeps
  every clock net that drives no register on the clock layers (met3 and
  met4), and the trunk's 60 nets also get a rule of double spacing there
  (``create_ndr``, ``assign_ndr``).

Register search
---------------

``flow/lp/registers.tcl`` holds the derivative's own test of a register: a
macro, or a cell whose Liberty view has a clock-to-output or latch-enable
arc. The hold delay cell ``dlygate4sd3_1``, which the released
``flow/clock_lib.tcl`` takes for a latch, is no register there. On release
1.1's final database the released test gives 1 for the delay cell
``hold28413`` and the own one 0. Its port-register search walks the timing
graph from the data inputs to the registers that they reach and back from
the outputs, and finds 545 registers (306 ``sdfxtp_1``, 238 ``sdfrtp_1``,
1 ``sdfstp_1``) where the released search stopped at 561 cells with hold
cells among them. Sign-off counted 454 port registers in run
``lp_closing``; the difference was not traced.
