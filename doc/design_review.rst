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
     - slew at every SRAM input on the placed database of run ``place_q8`` at ss with estimated wires: at most 0.099 ns on address and data pins and 0.145 ns on chip selects, against the SDC's 0.75 ns. Sign-off ``electrical`` on the routed layout not run yet
   * - R8
     - A capture register 300 um from ``dout1`` loads it with about 26 fF of wire, against the pin's 27.6 fF.
     - serious
     - Capture registers stand within about 100 um of their pins, and the readout takes data from them.
     - capacitance of the ``dout1`` nets after routing, not run yet
   * - R9
     - A count by hand gives about 19,000 cells at 8 queues and 23,000 at 12, not the 36,000 of the statement of work, and the outline rests on that size.
     - serious
     - The first synthesis counts cells at 8 and 12 queues, ``NUM_QUEUES`` is set to the nearest, and a remaining gap corrects the planned size. Nothing is added to reach a size.
     - first synthesis record: 38,852 logic cells at 8 queues, closed
   * - R10
     - The scheduler loop was budgeted as 12 levels in 12.1 ns, but at 12.0 ns there are about 10 ns after clock-to-output, setup, OCV and uncertainty, and the ECO may add no flops.
     - serious
     - Every path is designed for 12.0 ns, and the per-queue request flags are registered so no adder or wide multiplexer sits in the loop.
     - placed timing at ss, run ``place_q8``: +0.100 ns at 12.5 ns, -0.400 ns at 12.0 ns on scan-out paths alone, open
   * - R11
     - A 10% derate on the typical-only SRAM Liberty makes a read about 0.6 ns at ss, where the cells' own ratio suggests about 1 ns.
     - minor
     - SRAM arcs are derated by the cells' slow-to-typical ratio at ss (about 1.9) and by 0.6 early at ff, and figures resting on them are marked as estimates.
     - the functional SDC's SRAM derate by corner role, in use in every placed timing run
   * - S1
     - ``axil_rst_n`` alone falls just before the ``clk`` edge that loads a ``SKEW_LIMIT`` write. The AXI4-Lite flops clear at once, so the core register can load a mix of bits and freeze healthy traffic, and the divider can put a runt pulse on ``axil_clk``. ``rst_n`` alone does the same to live AXI4-Lite state. Zero-delay simulation and synchronous timing both miss it.
     - serious
     - Both resets assert and release on ``clk`` edges through ``weald_reset_sync``, so every change that one reset makes reaches the other domain as a timed path, and the divider stops at a clock edge.
     - bench run ``test=reset_min`` (each reset and both at 20 offsets into a ``SKEW_LIMIT`` write), passes; sign-off timing of the reset paths not run yet
   * - S2
     - With ``rel_ready`` low and every credit used, a transaction that passed its header compare owes reads that cannot issue. A freeze then leaves a readout that is served only in cycles that owe no release read waiting for ever, and a readout with no freeze had no defined response.
     - serious
     - A frozen block serves a readout in every cycle that issues no release read, including cycles without credit. A readout while not frozen answers SLVERR at once.
     - bench run ``test=axil`` (the R3 case, which exhausts all eight credits before the freeze, and a readout while not frozen), passes
   * - S3
     - ``axil_phase`` leaves a ``clk`` register one core cycle before the ``axil_clk`` edge it marks. Against ``axil_clk`` with the 10 ns output budget, it has 1.75 ns at 80 MHz and 1.25 ns at 83.3 MHz, and the ECO may add no flop to rescue it.
     - serious
     - ``axil_phase`` has its own register beside its west pin. Its budget counts against ``clk``, the clock of the master that uses it, which leaves 2.1 ns at 80 MHz and 1.6 ns at 83.3 MHz, and it is closed at 12.0 ns in the base.
     - placed timing of run ``place_q8`` at ss: ``axil_phase`` has +0.34 ns at 12.0 ns. Sign-off timing not run yet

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
