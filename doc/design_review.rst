Design review
=============

The plan was reviewed against the statement of work before any design work, by reading it for three kinds of failure: ordinary operation, limits, errors and mode changes, and the budgets.
A second reading of the plan and the requirements later added cases S1 to S3.
Each case below was worked through the plan, and the plan and the specification now carry its fix.
A case stays open until the test or run beside it exists and passes, and the last column says where that stands.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A skew timer that runs only while exactly one side has an unscheduled descriptor restarts at every pairing. With a limit of 100, side B sending two doorbells at cycles 99 and 198 after side A's at 0 and 1 is never caught, although the second is 197 cycles late.
     - serious
     - Each descriptor carries a 16-bit push time, pairing follows push order, and a queue freezes when the leading side's oldest unpaired descriptor reaches ``SKEW_LIMIT`` cycles of age.
     - bench run ``test=skew``, passes
   * - R2
     - Holding each descriptor from ingress to the compare pass, about six cycles, lets four entries carry at most four doorbells in six cycles to one queue, and the whole link stalls.
     - serious
     - A grant pops both descriptors, whose fields travel with the read commands. Ring slots are still freed at the compare pass. The specification states one doorbell per cycle to one queue.
     - bench runs ``test=doorbell`` and ``test=workload`` (release rate 100%), pass
   * - R3
     - After a freeze the read port was handed to the readout, but a transaction that passed its header compare can still owe data reads while ``rel_ready`` is low, and the two collide.
     - serious
     - The read port is arbitrated every cycle. Release reads go first, and a readout takes any cycle that issues no release read.
     - bench run ``test=axil``, frozen with ``rel_ready`` low and reads owed, passes
   * - R4
     - Without a framing marker, a reset or freeze in mid-transaction leaves data beats that ingress takes as headers, and about 30% of random payloads parse as valid headers.
     - serious
     - ``a_first``, ``b_first`` and ``rel_first`` mark headers. After a reset, ingress drops beats until ``first``, and a misplaced ``first`` is a format error.
     - bench run ``test=reset_core``, passes
   * - R5
     - Comparing only headers and ingress CRCs releases a data word that changed in bank A after ingress, with fresh good parity.
     - serious
     - Both banks read every beat and every beat is compared. A data mismatch after the header left inverts the parity of that beat and the rest of the transaction, completes it, and freezes.
     - bench run ``test=freeze_compare`` (payloads of equal CRC-32), passes
   * - R6
     - With freeze cause and ``SKEW_LIMIT`` in the AXI4-Lite domain, ``axil_rst_n`` alone cleared the cause of a standing freeze and reset the limit in mid-traffic.
     - minor
     - Freeze, cause and limit are core registers reset by ``rst_n`` alone.
     - bench run ``test=reset_axil``, passes
   * - R7
     - Each SRAM address bit fans out to eight pins over 2.9 mm, and no driver meets the pins' 0.04 ns slew at ss.
     - serious
     - Each SRAM input has its own driver cell in ``weald_sram_512x32``, placed at its pin, and the pins are held to the SDC's transition limit as listed macro pins.
     - sign-off ``electrical`` on run ``close_round``: the listed SRAM inputs pass against the SDC's 0.75 ns at every corner (0.157 ns at most at ss on run ``route_closure``), closed
   * - R8
     - A capture register 300 um from ``dout1`` loads it with about 26 fF of wire, against the pin's 27.6 fF.
     - serious
     - Capture registers stand within about 100 um of their pins, and the readout takes data from them.
     - sign-off ``electrical`` on runs ``route_closure`` and ``close_round``: no ``dout1`` pin over its 27.56 fF at any corner, closed (case C2)
   * - R9
     - A count by hand gives about 19,000 cells at 8 queues and 23,000 at 12, not the 36,000 of the statement of work, and the outline rests on that size.
     - serious
     - The first synthesis counts cells at 8 and 12 queues, ``NUM_QUEUES`` is set to the nearest, and a remaining gap corrects the planned size. Nothing is added to reach a size.
     - first synthesis record: 38,852 logic cells at 8 queues, closed
   * - R10
     - The scheduler loop was budgeted as 12 levels in 12.1 ns, but at 12.0 ns there are about 10 ns after clock-to-output, setup, OCV and uncertainty, and the ECO may add no flops.
     - serious
     - Every path is designed for 12.0 ns, and the per-queue request flags are registered so no adder or wide multiplexer sits in the loop.
     - run ``close_channel`` (the signed-off base) at 12.0 ns at ss with its own SDC: WNS -0.281 ns over 41 endpoints, led by ``scan_in`` paths, the release unit's entry registers (-0.16 ns) and ``scan_out``. Run ``eco_round_1``: three cells resized on the entry-register paths, and the whole sign-off of the ECO revision at 12.0 ns ends ``SIGNOFF PASS`` with setup +0.066 ns at ss. Closed
   * - R11
     - A 10% derate on the typical-only SRAM Liberty makes a read about 0.6 ns at ss, where the cells' own ratio suggests about 1 ns.
     - minor
     - SRAM arcs are derated by the cells' slow-to-typical ratio at ss (about 1.9) and by 0.6 early at ff, and figures resting on them are marked as estimates.
     - the functional SDC's SRAM derate by corner role, in use in every placed timing run
   * - S1
     - ``axil_rst_n`` alone falls just before the ``clk`` edge that loads a ``SKEW_LIMIT`` write. The AXI4-Lite flops clear at once, so the core register can load a mix of bits and freeze healthy traffic, and the divider can put a runt pulse on ``axil_clk``. ``rst_n`` alone does the same to live AXI4-Lite state. Zero-delay simulation and synchronous timing both miss it.
     - serious
     - Both resets assert and release on ``clk`` edges through ``weald_reset_sync``, so every change that one reset makes reaches the other domain as a path from a second stage, and the divider stops at a clock edge. The timer leaves paths through clear and preset arcs out unless ``sta_preset_clear_arcs_enabled`` is set, so the SDCs set it; they leave out only paths that end at a register the same stage clears and those to the AXI4-Lite outputs and the release payload, which ``axil_phase`` and ``rel_valid`` qualify.
     - bench run ``test=reset_min`` passes. Base on the current RTL, run ``rebuilt_base`` (``SIGNOFF PASS``, sign-off's ``slack`` times these paths at every corner in both modes): our own report (``flow/reset_paths.tcl``) on the sign-off's parasitics at 12.5 ns reads, for the core reset, setup +0.111 ns at ss (into ``u_queue_b.g_queue[1].u_gate_alloc.u_gate``'s enable, which is also the worst gating setup), hold +0.765 ns at ff and gating hold +1.539 ns at ff; for the AXI4-Lite reset, setup +0.370 ns at ss at ``axil_phase``, hold +0.474 ns at ff, gating setup +5.287 ns and gating hold +1.788 ns. ECO revision at 12.0 ns, two rounds on that base (run ``eco_two_rounds``, ``SIGNOFF OPEN`` on one of these paths): the same report on its sign-off's parasitics reads, for the core reset, setup +0.057 ns at ss (into ``u_ingress_b.crc_state[29]``), hold +0.763 ns at ff and gating setup +0.059 ns at ss; for the AXI4-Lite reset, setup -0.119 ns at ss at ``axil_phase``, which stands in ``signoff/pending`` as a miss, and hold +0.471 ns at ff. Open for the ECO revision
   * - S2
     - With ``rel_ready`` low and every credit used, a transaction that passed its header compare owes reads that cannot issue. A freeze then leaves a readout that is served only in cycles that owe no release read waiting for ever, and a readout with no freeze had no defined response.
     - serious
     - A frozen block serves a readout in every cycle that issues no release read, including cycles without credit. A readout while not frozen answers SLVERR at once.
     - bench run ``test=axil`` (the R3 case, which exhausts all eight credits before the freeze, and a readout while not frozen), passes
   * - S3
     - ``axil_phase`` leaves a ``clk`` register one core cycle before the ``axil_clk`` edge it marks. Against ``axil_clk`` with the 10 ns output budget, it has 1.75 ns at 80 MHz and 1.25 ns at 83.3 MHz, and the ECO may add no flop to rescue it.
     - serious
     - ``axil_phase`` has its own register beside its west pin. Its budget counts against ``clk``, the clock of the master that uses it, which leaves 2.1 ns at 80 MHz and 1.6 ns at 83.3 MHz, and it is closed at 12.0 ns in the base.
     - run ``close_round`` at ss after the final tree and the closing round (``flow/timing_report.tcl`` with sign-off's parasitics): ``axil_phase`` -0.09 ns at 12.0 ns, met at 12.5 ns in sign-off; it was about +0.06 ns at 12.0 ns on run ``route_closure``, and the root net's split moved the tree 0.14 ns later. Those figures were taken with the port reference computed before the parasitics were read; with them read first, ``axil_phase`` has +0.07 ns at 12.0 ns on the signed-off base (run ``close_channel``, ``make signoff``'s 12.0 ns report), and the ECO revision signs off at 12.0 ns with every port budget met. Closed

Changes after the review
------------------------

Three changes to the reviewed plan were worked through the same way before they were built.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - case worked through it
     - covered by
   * - A transport stage between the compare in the read channel and the release buffer, so the latency is 8 cycles, not 7.
     - The credit loop grows to six cycles (read command in cycle 4, credit back in cycle 9). Six credits would just sustain one beat per cycle with no margin for the registered ``rel_ready``, so the release buffer has eight entries. The latency stays two cycles inside the limit of 10.
     - bench runs ``test=workload`` (100%) and ``test=latency`` (8 cycles)
   * - Both resets assert as well as release on ``clk`` edges (case S1).
     - A reset pulse shorter than two ``clk`` edges could pass unseen, and ``clk`` must run during reset. The specification states a minimum of four cycles and a running clock. A port stays ready for two cycles after its reset input falls, which the specification states as the time the domain enters reset.
     - bench run ``test=reset_min``
   * - A ring slot is freed when its own beat passes the compare, not when the header passes.
     - The pairing model shows that freeing all of a transaction's slots at the header pass lets ingress overwrite a slot whose read still waits for a credit (a counterexample of 13 steps). The model frees a transaction's slots when its last beat passes. The RTL frees each slot when its own beat passes, which the model does not cover. By then that slot's read is complete, so the hazard cannot arise, but this rests on reasoning alone.
     - ``make model`` (pairing model, freeing at the last beat), bench run ``test=backpressure``

Review of the routed layout
---------------------------

The records, scripts and routed picture of run ``route_repair`` were read again against the statement of work, without new runs.
Each case below names what that layout showed, the fix now in the flow, and the run that covers it: run ``route_closure`` for the rebuild, run ``close_round`` for the closing round on its routed database, and run ``close_channel`` for that round's last stage run again, the signed-off base.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - id
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - Slew, load and setup were repaired on extracted parasitics and the design was then routed again from the start. The new wires did not fit the repeaters sized for the old ones: 990 slew pins at ss (worst 4.67 ns), 78 load pins, ``clkbuf_1`` repeaters on 257 fF.
     - Slew and load are repaired on global-route parasitics before the one detailed routing, with margins of 25% and 20%, and ``buf_1`` and ``clkbuf_1`` are kept off repeater duty. What is left is repaired on the routed database at each corner with extracted parasitics, and only the changed nets and their neighbours' nets are routed again (``flow/route_eco.tcl``).
     - run ``route_closure``: 59 slew pins at ss (worst 1.81 ns) and 3 load pins, all behind repeaters that the routed-database repair sized with no wire (EST-0027). Run ``close_round`` repairs with placement estimates for new nets and 20% margins, twice at ss, and splits the nets that still miss on their extracted slew: 1 pin left at ss (``wire19049/A``, 0.770 ns against 0.75 ns, a net that the router took round SRAM row A). Run ``close_channel`` puts such repeaters halfway along the routed wire, in the channel it takes: no slew, load or fanout pin over at any corner, and the whole sign-off ends ``SIGNOFF PASS``. Closed.
   * - C2
     - ``dout1`` pins carried up to 76.2 fF against the macro's 27.56 fF, although the capture flops were meant to stand beside them (finding R8).
     - Each read capture flop is placed beside its ``dout1`` pin by query before global placement, one global-route tile clear of the macro edge, and held there during placement.
     - run ``route_closure``: no ``dout1`` pin over its limit at any corner in sign-off's ``electrical`` check (76.2 fF in run ``route_repair``). Closed, and with it R8.
   * - C3
     - Hold was repaired at ss in the tree stage and at ff alone, never at tt, and sign-off missed hold at tt (-0.027 ns) and ff (-0.044 ns) on the link input registers.
     - Hold is repaired in sessions of one corner each, at ss, ff and tt, on placement estimates with a margin of 0.1 ns at ff and tt (the measured step to extraction was about 0.1 ns), and again on the routed database at each corner with extracted parasitics. Delay cells are allowed for hold repair alone.
     - run ``route_closure``: hold met at ss, tt and ff in both modes (hold buffers 290 at ss, 459 at ff, none needed at tt, then 30 at ss and 42 at ff on the routed database). The ff session lengthened the ``scan_in`` paths past ss setup, see C7. Run ``close_round``: hold met at every corner in both modes, worst +0.037 ns at ff, with the resized ``scan_in`` paths held from hold repair at ff and tt. Closed.
   * - C4
     - The clock tree followed the tool's defaults with 228 buffers chained in front of early gates, SRAM clock pins hung on leaves after the tree, trunks partly on met1 and met2, and four readout registers 480 um from their leaf buffer. Port-register skew was 0.569 ns against 0.5 ns and clock-pin slew 318.6 ps at tt against 150 ps.
     - Clock gates are placed at the centre of the flops that they gate, sinks more than 200 um from their leaf driver get a clock buffer of their own, and the SRAM clock pins join the leaves of the capture and write flops beside them, which the anchors now place there. The gate balance stays. Clock guides on met1 and met2 are reported per net at global route.
     - run ``route_closure``: port-register skew 0.553 ns at ss (215 of 1,510 registers, all early, all in the release unit), clock-pin slew 199.7 ps at tt (10 pins, on leaf nets that also carry a far-sink buffer), and 1.11 ns of slew at the input of the free-running tree behind the unbuffered 1.7 mm root leg. Run ``close_round``: a ``clkbuf_2`` ahead of each of 48 early leaves, the far loads or the near ones (whichever side has more room) behind a ``clkbuf_8`` on 3 slow nets, the root leg split halfway with the other leg delayed to match; ``clocks`` passes at every corner in both modes. The clock layers still go only to clock nets without a register pin. Closed.
   * - C5
     - The logic sat in one clump between about x = 450 and 1,780 um, the band under columns 2 and 3 was nearly empty, and bits 64 to 127 crossed about a millimetre west and back.
     - The ends of the data flow are anchored at their pins before global placement, and each column's skid entries and write registers stand above their pins. Fences were tried and failed in the placer. The descriptor and scheduler block is still west of the middle.
     - run ``place_anchors``: column 3's slices moved 555 um east, nets over 1 mm fell from 52 to 22
   * - C6
     - The base was repaired to 12.5 ns alone, and stood at -0.286 ns at 12.0 ns after the hold stage (finding R10).
     - Setup is repaired with 0.5 ns in hand at placement and after the tree, so the base is built for 12.0 ns. At global route, where every move reroutes its nets, the margin is 0.1 ns. ``make signoff`` reports setup at 12.0 ns on the final database at ss.
     - ``flow/timing_report.tcl`` at 12.0 ns on the final database with sign-off's ss parasitics: run ``route_closure`` WNS -1.064 ns, TNS -17.56 ns over 91 endpoints; run ``close_round`` WNS -0.300 ns, TNS -2.77 ns over 19 endpoints, all on ports (a figure taken with the port reference computed before the parasitics were read, since corrected); run ``close_channel`` WNS -0.281 ns, TNS -4.05 ns over 41 endpoints, led by ``scan_in`` paths and the release unit's entry registers. With the ECO revision's SDC the base misses on 25 endpoints by -0.161 ns at most, and one ECO round of 17 cells (``runs/eco_round_1.rst``) closes them: the revision's whole sign-off at 12.0 ns ends ``SIGNOFF PASS``. Closed.
   * - C7
     - ``scan_in`` hold and setup in functional mode share a window of about 1.2 ns at 12.5 ns, which shrinks at 12.0 ns.
     - At 12.5 ns the base closes both checks in the layout, with the 10 ns budgets and no exception: the closing round resizes the delay cell on each ``scan_in`` path for ss setup and holds those nets from the later hold repairs. At 12.0 ns the window closes (measured on run ``route_closure``: the cell that meets hold at ff misses ss setup by about 0.12 ns), so the ECO revision's own functional SDC takes the setup check from ``scan_in`` and to ``scan_out`` out of functional mode, with hold and the budgets kept, on the proof that sign-off's equivalence with scan held low gives.
     - run ``route_closure``: -0.524 ns at ss in func mode on the 8 ``scan_in`` paths, after the ff hold repair added a ``dlygate4sd3`` (1.17 ns at ss). Run ``close_round``: setup met at every corner in both modes; the ``scan_in`` paths hold at ff with about 35 to 45 ps (measured on the closing round's second database with sign-off's parasitics). Closed for the base; the ECO revision's exception is in ``constraints/weald_iov_eco_func.sdc``, and its sign-off passes ``exceptions``, and ``equiv`` against the base's synthesized netlist with scan held low. Closed.

Review of the low-power derivative
----------------------------------

Release 1.1's records, its tree report, the derivative's scripts and its
routed picture were read again against the statement of work. Each case
names what release 1.1 showed, the fix in the derivative's flow, and the
runs of its fourth attempt at the power goal that cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - id
     - failing case
     - fix, or reason for none
     - covered by
   * - Q1
     - The clock tree was the builder's, with balance chains, split nets, register buffers and delay cells added in four closing rounds: 2,016 cells over 27 levels, 1,320 ``clkbuf_16``, leaves of 6.5 sinks on average, insertion delay at ss from 4.88 to 8.41 ns, and 2,641 hold delay cells.
     - ``flow/lp/tree.tcl`` builds the tree from the floorplan, as the plan's derivative section derives it: a root at the pin, a ``clkbuf_16`` trunk to taps in eleven regions placed by register density, gate taps for the clock gates of each region, and the builder only below the taps and gates. The first closing round edits nothing in the tree. The later rounds take a leaf driver one size up, or put a second ``clkbuf_16`` beside a gate tap's on the same input, where the routed clock pins exceed 140 ps at tt (``flow/lp/clock_leaves.tcl``, ``flow/lp/routed_edits.tcl``); they add no level and no delay cell.
     - run ``lp_tree_design``: 1,764 clock cells, 150 of them ``clkbuf_16``, port registers within 0.363 ns of the mean on placement estimates. Run ``lp_fourth_attempt``'s sign-off: clock tree 9.78 mW (10.71), insertion delay at ss 3.72 to 5.19 ns (4.88 to 8.41), port skew 0.388 ns, 1,253 hold cells (2,641), but 22 clock pins over 150 ps at tt. Run ``lp_closing_edits``, after the third closing round: clock tree 9.82 mW, 1,767 cells, insertion delay at ss 3.72 to 5.09 ns, port skew 0.382 ns, 1,256 hold cells, and no clock pin over 150 ps at tt (worst 140.15 ps). Missed: 13 cells from the pin to the deepest clock pin against 12, leaves of 6.5 sinks against 15 to 25, and 5.09 ns against about 4.5 ns, for the reasons in ``runs/lp_tree_design.rst``. Open.
   * - Q2
     - The logic clumped between about x = 530 and 1,850 um, with a second clump under the release pins and the band under SRAM columns 2 and 3 nearly empty.
     - Trials found the cause: the 135 ports on the west edge (AXI4-Lite, resets, scan) hold the descriptor, scheduler and readout logic west, and a placement without them centres it. Centred, it raised the wire that switches with the data by 2.3% to 4.0% and the buffers by 700 to 900, since the logic that moves seldom switches, so the ports stay and that logic stays west of the middle. The compare slices now stand in the read channel between their captures.
     - run ``lp_data_flow`` (``runs/lp_data_flow.rst``): placer HPWL 2.311e6 um against 2.301e6, nets over 1 mm 185 against 199, switched wire 3.642e9 against 3.687e9 toggle-um, the read data of bank B from 1.29e8 to 2.64e7. Not fixed as asked: the descriptor and scheduler logic is still west of the SRAM span's middle, for the power reason given.
   * - Q3
     - Release 1.1's derivative carried 9,848 repeaters drawing 27.8 mW, against the ECO revision's 7,858 and 22.8 mW.
     - ``make repeater-table`` classes every repeater by the net it serves and joins it with a power table. On release 1.1 at sign-off the largest classes are the CRC inputs (1,896 repeaters, 7.02 mW), bank B's write data (500, 5.14 mW) and bank A's read data (995, 4.80 mW), all on wires between fixed pins, and the compare slices take part of the read data's wire away.
     - ``runs/lp_repeaters_release_1_1.txt``, and run ``lp_fourth_attempt``'s tables in ``runs/lp_repeaters.txt``: 8,953 repeaters drawing 25.73 mW at global route (release 1.1 8,949 and 26.51 mW) and, after the third closing round (run ``lp_closing_edits``), 9,080 drawing 25.67 mW at sign-off (9,848 and 27.75 mW). Bank B's read data fell from 152 repeaters and 0.84 mW to 75 and 0.18 mW. Missed: fewer than 7,858 and at most 20 mW. The classes that stay high run between fixed pins: the CRC inputs (7.02 mW, the skid output of every column into one CRC per side), bank A's read data to the transport register beside the release pins (4.67 mW) and bank B's write data to pins that face north (4.63 mW). Open.
