Weald-IOV integration notes
===========================

Weald-IOV is delivered as one hard block, ``weald_iov``, in sky130hd.
It holds eight 512 x 32 SRAMs in two rows and the logic around them, runs from one clock pin, ``clk``, and divides its AXI4-Lite clock from it inside.
Two revisions are built from the same RTL and floorplan: the first stepping at 12.5 ns (80 MHz) and the second at 12.0 ns (83.3 MHz), which is a timing ECO on the routed first one.
Both have the same outline, pins and clock tree structure, so a parent that takes one can take the other.
A third implementation of the same RTL, ``weald_iov_lp``, is the 83.3 MHz grade rebuilt for lower power on the same outline, pins and SRAM places, with a clock tree of its own; its section below gives what differs.
What the ports do is specified in the Weald-IOV interface document, and how the block is built is in the Weald-IOV plan.
These notes cover what a parent needs to place, feed, clock and time the block.

The first stepping is signed off: run ``close_channel`` ended ``SIGNOFF PASS`` in a whole sign-off run at 12.5 ns.
The second stepping is run ``eco_round_1``, one ECO round on that database. Both are release 1.0's, and the README's status section gives the verdicts of the current RTL's builds.
Every figure below names the run that gave it, and the open items close these notes.

Outline
-------

The outline is fixed at a die of 3,555 x 1,778 um, derived in the plan's floorplan section for 46% utilization.
Run ``route_closure`` is the first routed layout on it, run ``close_round`` its closing round on the routed database, and run ``close_channel`` that round with its last stage run again: the signed-off first stepping. Run ``route_repair`` used the first outline and is kept for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - fixed outline
     - run ``route_repair``
     - run ``close_channel``
   * - die
     - 3,555 x 1,778 um
     - 3,460 x 1,730 um
     - 3,555 x 1,778 um
   * - core, inside margins of 11.04 um (24 sites) and 10.88 um (4 rows)
     - 3,532.6 x 1,756.2 um
     - 3,437.6 x 1,708.2 um
     - 3,532.8 x 1,754.4 um
   * - utilization of the core (cells, taps and SRAMs)
     - 46%, planned
     - 48.5%
     - 46.3%
   * - standard cells, with the clock tree, repair and antenna cells
     -
     - 56,404
     - 53,553 (the ECO revision adds 13)

The block is a rectangle with its origin at the lower left corner of the die.
Only the south and west edges carry pins.

Pins
----

All three 128-bit links and their sideband sit on the long south edge on met2, facing the port block and in its order.
The south edge runs west to east as a[0], b[0], a[1], b[1] ... a[127], b[127], then the release link in bit order.
Each byte's two parity pins follow its bit 7, and the release link starts with ``rel_valid``, ``rel_first``, ``rel_ready`` and ``freeze``.
The data pins of bits 32k to 32k+31 of both sides stand under SRAM column k, 40 to 420 um from the column's west edge.
The valid, first and ready pins of both processor links sit together in the gap between columns 1 and 2, and the release pins are spread from 460 um east of column 3's west edge to 20 um short of the east corner.
Clock, resets, scan and AXI4-Lite sit on the west edge on met3, from 900 um above the south edge downward at a pitch of 6.12 um.

South pins are 0.28 x 1.0 um and west pins 1.0 x 0.30 um, each touching the die edge.
The table below is generated from a routed database by ``make pin-table``, which also holds the pins to the order above and fails on any difference.

.. include:: integration_pins.rst

Layers and supply pins
----------------------

Signals route on met1 to met4 inside the block, and no signal reaches met5.
The abstract covers every layer from the wells to met4 over all of the block's shapes, so a parent routes around it.
Only the empty margin inside the north and east edges, about 11 um wide, is left open.
On met5 it covers only the extent of the supply straps, because they are the only shapes there.

The supply pins ``VDD`` and ``VSS`` are the block's own met5 straps.
They run east to west across the core, 1.6 um wide at a pitch of 27.2 um for each net, with ``VDD`` and ``VSS`` alternating 13.6 um apart, and they join the block's met4 straps and met1 rails below.
In run ``route_repair`` there were 62 ``VDD`` and 63 ``VSS`` straps from x = 11.04 um to x = 3,448.62 um. They were not counted on run ``route_closure``, whose grid script is the same.
Since sky130 has no metal above met5, a parent can reach them only on met5, at their west and east ends.
The parent's met5 straps should therefore meet the block's straps end to end on the same tracks, on both sides of the block.

Static IR drop
--------------

The specification allows a static drop of 3% per rail (54 mV of 1.8 V on ``VDD`` and on ``VSS``), and in a hierarchy that limit is shared between the levels, since their drops add.
The parent may spend 3% less the block's own drop, and less the drop along the block's straps described below.

The block's own drop is measured by the sign-off command with the supply held at every point of the met5 pins.
Run ``route_repair`` gave 0.05% (0.9 mV) at 152.3 mW of workload power, with 6 mW for each SRAM as the specification sets it.
It is an estimate, because the SRAM power rests on that figure rather than on a model.
Run ``route_closure`` gave 0.05% on both rails (0.90 mV on ``VDD``, 0.85 mV on ``VSS``), and so did run ``close_channel`` (0.050% and 0.047%) at 153.8 mW.
The ECO revision's figure, with its workload run at 12.0 ns, is in the README's target table.

The drop along the straps themselves belongs to neither figure.
We estimate it as follows.
At 152.3 mW the block draws about 84.6 mA on each rail, so each of 62 straps carries about 1.37 mA.
A strap of 1.6 um met5 (0.0285 ohm per square) and 3,437.6 um has about 61 ohm.
Fed at both ends with the current drawn evenly along it, its middle sags by IR/8, about 10 mV (0.6%).
Fed from one end, it sags by IR/2, about 42 mV (2.3%), which leaves the parent little of the 54 mV.
The straps must therefore be fed at both ends, and the parent's flat IR analysis should include them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - pin ``clk``
     - 12.5 ns, ECO revision 12.0 ns
     - 40 ns
   * - ``axil_clk``
     - the divider's clock gate on ``clk`` inside the block
     - 25 ns, rising on every second rising edge of ``clk``
     - not defined, the gate is held open by ``scan_en``

``clk`` is the only clock pin.
``axil_clk`` never leaves the block, and ``axil_phase`` shows its phase at the boundary instead.
``axil_phase`` is high in the ``clk`` cycle that ends with an ``axil_clk`` rising edge, so an AXI4-Lite master that runs from ``clk`` can use it as its clock enable.

The block's clock tree starts at the ``clk`` pin and reaches its registers, clock gates and SRAMs after the insertion delay below.
Every port budget counts from the mean arrival of the clock at the block's registers, so the parent's registers on the links and on AXI4-Lite must be clocked at about that latency.
In the Liberty views the ``clk`` pin carries the smallest and largest insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, for a parent's tree builder to balance against.

The table gives the late latency of the rising edge with the 5% derate, as ``flow/clock_report.tcl`` reports it with the sign-off command's extracted parasitics.

.. list-table:: Clock insertion delay of ``clk``
   :header-rows: 1

   * - corner
     - run ``close_round``, smallest to largest, and mean of ``clk``'s port registers
     - run ``close_channel``, smallest to largest, and mean of ``clk``'s port registers
   * - ss_100C_1v60
     - 4.868 to 6.474 ns, 5.133 ns
     - 4.865 to 6.446 ns, 5.131 ns
   * - tt_025C_1v80
     - 2.780 to 3.686 ns, 2.924 ns
     - 2.785 to 3.674 ns, 2.929 ns
   * - ff_n40C_1v95
     - 1.845 to 2.418 ns, 1.941 ns
     - 1.845 to 2.410 ns, 1.944 ns

Run ``close_round`` split the 1.7 mm leg from the root buffer with a buffer
and delayed the other leg to match, which moved the whole tree about
0.14 ns later at ss; it counts its port registers by any depth of logic
from a port (1,218 of ``clk`` and 75 of ``axil_clk``), where run
``route_closure`` counted those within four cells. The ECO revision keeps
the tree's cells and connections (its own check compares them with the
base).

The Liberty views carry the insertion delay without the derate, from
``make views`` and ``make views-eco``:

.. list-table:: ``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` in the Liberty views
   :header-rows: 1

   * - corner
     - ``weald_iov`` (run ``close_channel``)
     - ``weald_iov_eco`` (run ``eco_round_1``)
   * - ss_100C_1v60
     - 4.559 to 6.065 ns
     - 4.559 to 6.065 ns
   * - tt_025C_1v80
     - 2.613 to 3.459 ns
     - 2.614 to 3.460 ns
   * - ff_n40C_1v95
     - 1.732 to 2.270 ns
     - 1.731 to 2.270 ns

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` resets the AXI4-Lite side and the divider, both active low.
Either may be driven asynchronously.
The block synchronizes both edges of each to ``clk`` in two flops, so ``clk`` must run while either is low.
A domain is in reset from the second rising edge of ``clk`` after its reset falls until the second rising edge after it rises.

The minimum reset length is four ``clk`` cycles, counted as rising edges of ``clk`` with the reset low, for each reset alone and for both together.
In scan mode (``scan_mode`` high) the synchronizers are bypassed, and during shift the tester holds both resets high.

Port budgets
------------

Each budget is the time that the parent may use outside the block, as the block's SDC states it against the mean clock arrival at its registers.
Every minimum is 0 ns.
An input must not change before the clock edge at that mean arrival, and the block's outputs do not change before it either.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max
     - output, max
   * - ``a_valid``, ``a_first``, ``a_data``, ``a_parity``, the same of side B, and ``rel_ready``
     - ``clk``
     - 5.4 ns
     -
   * - ``a_ready``, ``b_ready``, ``rel_valid``, ``rel_first``, ``rel_data``, ``rel_parity``, ``freeze``
     - ``clk``
     -
     - 6.0 ns
   * - AXI4-Lite inputs and outputs
     - ``axil_clk``
     - 10 ns
     - 10 ns
   * - ``axil_phase``
     - ``clk``
     -
     - 10 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` in func
     - ``clk``
     - 10 ns
     - 10 ns
   * - every port in shift
     - ``clk`` at 40 ns
     - 10 ns
     - 10 ns

So at 12.5 ns the block has 12.5 - 5.4 - 0.375 = 6.7 ns from a link input to its register, and the parent has 6.0 ns from a link output to its own.
The ECO revision keeps the same budgets in nanoseconds at 12.0 ns.
Every input is timed as driven by a ``sky130_fd_sc_hd__buf_4`` and every output as loaded by 10 fF.

On AXI4-Lite the block samples its inputs and changes its outputs only on ``axil_clk`` edges, which are the ``clk`` edges that end an ``axil_phase`` cycle.
A master on ``clk`` that moves only on those edges therefore has two ``clk`` periods on these paths, and its parent may time them as such (multicycle 2 for setup, 1 for hold) with that reason.

``rst_n`` and ``axil_rst_n`` are bounded at 5 ns from the pin to the first synchronizer flop, counted from the clock edge without latency, and carry no hold check.

Scan
----

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, all on the west edge.
A shift runs with ``scan_en`` and ``scan_mode`` high, both resets high and ``clk`` at up to 25 MHz, one bit per cycle.
``scan_en`` also holds every clock gate open, so all scan flops see ``clk``.
In functional use both ``scan_en`` and ``scan_mode`` must be held low.
The ECO revision does not time setup from ``scan_in`` or to ``scan_out`` in func mode (``constraints/weald_iov_eco_func.sdc`` gives the reason and the proof: with scan held low neither carries data); their hold checks and 10 ns budgets stay, and shift mode times them in full.
In runs ``route_repair``, ``route_closure`` and ``close_channel`` each chain held 986 flops, and the scan shift simulation of run ``close_channel`` passed all eight.

Test generation takes the chains from the scan chain view, one text file a revision.
``make views``, ``make views-eco`` and ``make views-lp`` write it as ``weald_iov_scan_chains.txt`` among each revision's views, and ``make scan-view-base``, ``make scan-view-eco`` and ``make scan-view-lp`` write it alone into ``build/handoff/scan_view`` (``make scan-view SCAN_VIEW_DB=... SCAN_VIEW_REVISION=...`` for any other database).
``flow/scan_view.tcl`` follows each chain from ``scan_in[k]`` through the SCD pins, past the buffers, delay cells and inverters on the shift path, to ``scan_out[k]``.
It writes no view if a chain does not close on its own ``scan_out``, if a net reaches two scan flops, if a flop is reached twice or a scan flop is on no chain, if an SCE pin is not driven from ``scan_en``, or if a clock pin does not lead back to ``clk``.
It then compares every chain, position by position, with the stitching stage's report that the scan shift simulation reads, and fails on any difference.
The ECO revision is held to the base's report, because its round added no flop and kept the chains.
Note that the shift simulation checks only each chain's length, so it passes a chain with two flops swapped, and the order used for test generation rests on this comparison.

The view's first line names the revision, the database with its SHA-256 sum, and the script.
Each chain has a line with its two ports, its length and the inversion at ``scan_out``, followed by one line a flop in shift order.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - position
     - 1 for the flop fed from ``scan_in[k]``, so after a full load position 1 holds the bit shifted in last
   * - instance
     - the database name with brackets escaped (``u_ingress_a.port_beat\[0\]$_DFF_P_``), an escaped identifier in the netlist
   * - cell
     - the scan flop's cell
   * - clock
     - ``axil_clk`` for flops behind the divider's gate ``u_axil_clk_gate.u_gate``, otherwise ``clk``
   * - edge
     - the edge of ``clk`` that clocks the flop
   * - gate
     - the nearest clock gate above the flop, or ``-`` for a free-running flop
   * - inversion
     - 1 where an odd number of inverters lies between ``scan_in[k]`` and the SCD pin

In both released revisions 7,813 flops are on ``clk`` and 75 on ``axil_clk``, and 4,203 sit behind one of the 129 clock gates.
Every flop takes the rising edge and no inverter lies on a shift path.

Timing views
------------

``make views`` writes the views of the first stepping into ``build/views/weald_iov`` from the routed database in ``build/flow``, ``make views-eco`` writes those of the second into ``build/views/weald_iov_eco`` from the last ECO round, and ``make views-lp`` those of the derivative into ``build/views/weald_iov_lp`` from its last closing round.
The views are generated, not kept in the repository.
Their generators are ``scripts/views.mk`` and the ``flow/views*.tcl`` scripts, and each file is rebuilt only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``weald_iov.gds``
     - the layout, streamed from the final DEF with the kit's cell and SRAM layouts
   * - ``weald_iov.lef``
     - the abstract: size, pins, obstructions, and the antenna gate and diffusion areas that each pin reaches inside
   * - ``weald_iov.v``
     - the netlist without supply pins and without cells that have no signal pin (fill and taps)
   * - ``weald_iov_pg.v``
     - the netlist with ``VDD`` and ``VSS`` and every cell, for LVS
   * - ``weald_iov_CORNER.lib``
     - the Liberty model at one corner, in func mode
   * - ``weald_iov_CORNER.spef``
     - parasitics extracted with the kit's rules, max at ss, nominal at tt and min at ff
   * - ``weald_iov_MODE_CORNER.sdc``
     - the block's SDC of one mode, as read with that corner's parasitics
   * - ``weald_iov_scan_chains.txt``
     - the scan chain view, each chain's ports and flops in shift order (Scan above)
   * - ``SHA256SUMS``
     - the checksum of each view

Each Liberty model is written in an OpenROAD session that has only its own corner loaded, because with several corners loaded every model takes the slow corner's clock-to-output and a fast view would hide hold at the top.
Its arcs count from the ``clk`` pin and include the block's clock tree.
A link input therefore shows a setup time that is negative and a hold time that is positive, both by about the insertion delay, and an output's clock-to-output delay includes it.
A parent that clocks the port block at about the block's insertion delay sees ordinary figures again.

The arcs carry no on-chip variation, so the parent applies its own 5% derate to the block's instance as to any cell.
They are written with an ideal edge at ``clk``, so the slew of the parent's clock at the pin adds a little to each.
AXI4-Lite arcs also count from ``clk``, from the edges on which ``axil_clk`` rises, as in Port budgets.
``rst_n`` and ``axil_rst_n`` have setup arcs alone, and ``scan_en`` and ``scan_mode`` none, since func holds them low.
Inputs that the block never reads and the two constant outputs (``axil_bresp[0]`` and ``axil_rresp[0]``) have no arcs.
Shift mode has no Liberty model and is timed flat.
The models carry no supply pins, so a parent's power analysis takes the block's power from the block's own run.

The SDC views are the block's own constraints as the sign-off reads them, written out by ``write_sdc``.
Their port delays name a register clock pin inside the block as the reference, so they serve flat timing of ``weald_iov.v`` with a corner's SPEF, not timing of the Liberty model.
The written files lose the comments, and the reason for each exception stands in the block's constraint files.
In the ECO revision the func SDC is the same file read at 12.0 ns followed by ``constraints/weald_iov_eco_func.sdc``, and the Liberty libraries are named ``weald_iov_eco_CORNER``.
The cell is ``weald_iov`` in both revisions, since a parent takes one or the other.

SRAM models
-----------

The kit gives the SRAMs a typical-corner Liberty alone.
Inside the block their arcs are derated late by 1.9 at ss and 1.1 at tt and ff, and early by 0.9 at ss and tt and 0.6 at ff, as the plan derives.
Every port meets a flop before or after any SRAM, so no arc of the Liberty views passes through an SRAM.
The block's own slack on SRAM paths and the SDC views' SRAM derates rest on that model, so those figures are estimates.
The block's power and IR drop take 6 mW for each SRAM, as the specification sets it, so they are estimates too.

The derivative ``weald_iov_lp``
-------------------------------

``weald_iov_lp`` is the 83.3 MHz grade implemented afresh from the frozen RTL for lower power.
It is a variant, not a third stepping of the ECO: its placement, clock tree and repair are its own, on the same outline, pins and SRAM places as the ECO revision.
A parent takes it with the same LEF abstract, but must time it with its own Liberty views, since its clock tree and so its insertion delay differ.
``make pin-compare-lp`` holds its final database to the ECO revision's die, every signal and supply pin (name, direction, layer, shapes and place) and the eight SRAMs' names, masters, places and orientations, and fails on any difference (``make pin-compare-bad`` shows it failing on a pin moved by one track and on a moved SRAM). It reads them from ``doc/weald_iov_eco_floorplan.def``, which ``make pin-reference`` cuts from the ECO revision's final DEF, so that a checkout that builds only the derivative can run it.

Its synthesis gives 1,742 registers whose load enable is rarely true a clock gate in place of the enable (``flow/lp/clock_gates.txt``): 17 ``sdlclkp_4`` named ``u_synth_clock_gate_*``, the cell behind ``weald_clock_gate``, each with its test enable ``SCE`` on ``scan_en``, so that every flop shifts in scan as before and the gates open in shift as the RTL's do.
The netlist therefore differs from the released one in those registers' clocks: they hang behind these gates, and their enable multiplexers are gone.
Its tree is built for power: leaves of about 20 flops on a ``clkbuf_8``, sized up one step only where the clock edge at a far sink would be too slow, no dummy loads, and the balance buffers of early clock gates behind the gate, where they switch only while it is open (``runs/lp_place_tree.rst``).
The table gives its late latency of the rising edge with the 5% derate, as ``flow/clock_report.tcl`` reports it with the sign-off run's extracted parasitics on the database of the third attempt's fourth closing round (``runs/lp_closing.rst``), and the mean arrival of ``clk``'s port registers from that sign-off run.
Its latest clock pin at ss is about 2 ns later than the released tree's (6.45 ns) and its spread is wider, so a parent that balances its port block against the released figures must use these instead.

.. list-table:: Clock insertion delay of ``clk`` in ``weald_iov_lp``
   :header-rows: 1

   * - corner
     - smallest to largest
     - mean of ``clk``'s port registers
   * - ss_100C_1v60
     - 4.881 to 8.411 ns
     - 5.812 ns
   * - tt_025C_1v80
     - 2.771 to 4.637 ns
     - 3.248 ns
   * - ff_n40C_1v95
     - 1.836 to 3.045 ns
     - 2.130 ns

Its port registers are within 0.5 ns of their mean at every corner (0.405 ns at ss in sign-off).
``make views-lp`` wrote the derivative's views from the fourth closing round's database (17 files, 13 minutes), and wrote them again, equal but for dates, in release 1.1's clean checkout (11 minutes, ``runs/release_1_1.rst``). Each Liberty view comes from an OpenROAD session with its one corner loaded. Its Liberty views give ``min_clock_tree_path`` to ``max_clock_tree_path`` of 4.577 to 7.939 ns at ss, 2.601 to 4.378 ns at tt and 1.723 to 2.875 ns at ff, against 4.559 to 6.065 ns at ss for the released revisions.
Its abstract equals the ECO revision's in size, pins and obstructions. It differs only in antenna figures on 61 pins (diffusion area on 42 and gate area on 19), since the derivative's inputs and outputs reach other cells and diodes. A parent's antenna check should read the derivative's own LEF.

On the workload at 12.0 ns the third attempt's fourth closing round draws 147.98 mW in sign-off, against 158.2 mW for the ECO revision. By group: SRAMs 85.1 mW (48.0 of them the 6 mW a macro of the specification), repeaters 27.8, clock tree 10.7, flops 11.8, other logic 10.9 and hold cells 1.7 mW. Its first round drew 147.09 mW, the best of three attempts, on a database that missed setup and the clock targets (``runs/lp_closing.rst``).
Its IR drop is 0.051% on VDD.
The power goal of 145.0 mW is missed after three attempts, and the block is not signed off on that goal; every other check of its sign-off passes (``SIGNOFF OPEN``, 28 passed).

Open items
----------

- Release 1.0 is commit 48a3e4b: both revisions (runs ``close_channel`` and ``eco_round_1``) passed ``signoff run ... --release`` in one clean checkout (``runs/release_1_0.rst``). The base's flow in that checkout was built from an empty ``build/`` by ``make signoff`` at a0c1a94; one ``make signoff`` of both revisions from an empty ``build/`` has not been run.
- The pin table is regenerated from run ``close_channel``. The strap count and the strap-drop estimate above come from runs ``route_repair`` and ``route_closure``, whose grid script is the same; they were not counted again.
- The drop along the block's met5 straps has only the estimate above, and needs a flat analysis with the parent's grid.
- The abstract has not been through a parent's router yet, and its antenna figures leave out the area of the block's own wiring.
- ``weald_iov_lp`` is not signed off on its power goal: it reads 147.98 mW against 145.0 mW (best of three attempts 147.09 mW). Release 1.1 was built from a clean checkout (``runs/release_1_1.rst``). Its release run ended ``SIGNOFF FAIL`` on that goal alone, since ``--release`` allows nothing open, and the run without the release bars ended ``SIGNOFF OPEN`` on it, 29 passed. The build's sign-off verdicts came from a second ``make signoff-lp`` in the same checkout, which rebuilt nothing, not from the one-piece run.
- The released port-register search in ``flow/clock_lib.tcl`` takes the kit's hold delay cells for latches. Its ``is_sequential`` matches ``__(sdf|df|dl|sdl|edf|sedf)`` in a cell's name, and ``dl`` also matches ``sky130_fd_sc_hd__dlygate4sd3``, the cell that hold repair puts after the input ports. ``port_registers`` therefore stops at such a cell and does not count the registers behind it as port registers. In release 1.1 the released port-skew edit (``flow/close_edits.tcl``, part ``skew``, in the derivative's first three closing rounds) missed the two ingress units' input registers for this reason, which is why release 1.1's fourth round had a port-early edit of its own (``runs/lp_closing.rst``). Our own clock report (``flow/clock_report.tcl``) builds its port group of the base and the ECO revision with the same search. Sign-off's ``clocks`` check finds port registers without it, and it was the check that flagged the ingress registers in the third round, so sign-off's port checks are unaffected. The released file stays as it is, because a change to it reruns the base's closing stages, whose stamps in ``flow/flow.mk`` include it. The derivative's flow has its own register test and port-register search in ``flow/lp/registers.tcl``, which does not read the released file (``runs/lp_tree_design.rst``).
- The RTL was mended after release 1.0 (skew causes of one cycle ranked side A first; STATUS bit 31 from the core's synchronized reset), and the constraints now time a reset's assertion through the registers' clear and preset arcs; the SDC views start with ``set sta_preset_clear_arcs_enabled 1``, which a parent's timer needs for the same paths. Every view and figure above comes from the earlier RTL and constraints, release 1.0's. The base on the current RTL is signed off (run ``rebuilt_base``, ``runs/reset_chains.rst``: ``SIGNOFF PASS``, insertion delay at ss about 5.02 ns to clk's mean, port skew 0.476 ns), but its views have not been written. The ECO revision on the current RTL is not signed off (run ``eco_two_rounds``, two ECO rounds, ``runs/eco_two_rounds.rst``): its sign-off is ``SIGNOFF OPEN`` on the AXI4-Lite reset's assertion path to ``axil_phase``, -0.119 ns at ss at 12.0 ns. In the cycle in which an ``axil_rst_n`` assertion reaches the second stage, ``axil_phase`` can therefore fall up to 0.119 ns later at ss than its 10 ns output budget allows. Every other path of that revision meets, and its views have not been written.
- In the cycle in which a domain enters reset, the AXI4-Lite outputs and the release payload may change later than their port budgets; ``axil_phase`` and ``rel_valid`` are the qualifiers that stay timed (interface specification, Resets).
- No test generation tool has read the scan chain view yet.
- The frozen RTL against the netlist rests on simulation, not proof, for 98 of 24,616 compare points (sign-off's ``rtl`` check passes with that note in both revisions).
