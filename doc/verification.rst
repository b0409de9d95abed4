Weald-IOV verification
======================

The top-level testbench ``weald_iov_tb`` (``tb/weald_iov_tb.sv``) drives the block only through its ports and checks everything it sees against the reference model in ``tb/weald_ref_model.sv``.
Both were written from the interface specification, before and apart from the RTL.
The bench reads ``NUM_QUEUES`` and ``DEPTH`` from the CONFIG register at the start of every run, so it follows the parameter without being told.

Reference model
---------------

The model takes each side's accepted beats with their cycle numbers.
It parses them as ingress does (hunting for ``first`` after ``rst_n``, format and parity checks), computes zlib's CRC-32 of each transaction, pairs the k-th transaction of side A in a queue with the k-th of side B, and decides for each pair whether it is released, released with inverted parity (data mismatch) or never released.
It also applies the skew rule as seen at the ports and predicts the first freeze cause with its side or queue, ranked as the specification ranks causes found in the same cycle.

The bench checks every transaction on the release link against the next pair its queue may release: whole transactions only, ``rel_first`` on the header alone, side A's data, even parity (inverted from the first differing beat after a data mismatch) and per-queue order.
A released transaction that no pair explains fails the run, which is how a payload beat taken for a header is caught.
Every cycle it also checks the reset rules (readies, ``rel_valid`` and ``freeze`` low while the core is in reset, AXI4-Lite readies and valids and ``axil_phase`` low while that domain is in reset), ``rel_*`` held while ``rel_ready`` is low, readies low while frozen, ``freeze`` sticky until ``rst_n``, ``axil_phase`` alternating with its first edge within two cycles of the AXI4-Lite reset, and AXI4-Lite responses that change only at ``axil_clk`` edges and hold until taken.
While ``scan_mode`` is high the synchronizers are bypassed, so the bench then takes a domain to be in reset exactly while its reset input is low.
A watchdog ends a run after 400,000 cycles.

Runs
----

All twelve runs take about two seconds together in Verilator once built.
Each ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the cycle and the cause.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - findings
   * - ``+test=workload``
     - Identical streams of about 1,700 mixed writes and doorbells across all queues with both senders saturated and ``rel_ready`` high. Every queue appears once per round in random order, so no queue fills its four descriptor entries. The first transaction is one of the longest, so store-and-forward leaves no bubble, and prints ``FIGURE release_beat_rate_pct``, which must be 100.
     - R2
   * - ``+test=latency``
     - 48 transactions one at a time, either side later by 0 to 12 cycles, some with a gap before the last beat. Each header must be on ``rel_data`` exactly 8 cycles after the later side's last beat. Prints ``FIGURE latency_cycles``.
       Then every queue with each side later and lengths 2 to 4, under the same check.
       While a sender is idle its data lines carry beats that read as headers of length 5 to 7, and no side may be held back (valid high with ready low) in the whole run.
     -
   * - ``+test=doorbell``
     - Three bursts of 300 doorbells to one queue at one per cycle on both sides, each leaving at one per cycle, then 200 more with ``rel_ready`` at 50%.
     - R2
   * - ``+test=backpressure`` (seeds 1 and 2)
     - Random valid gaps on both sides (50 to 100%), random ``rel_ready`` (40 to 100%), random queues including a phase on two queues only, payloads that read as headers.
     -
   * - ``+test=freeze_ingress``
     - Parity on a data beat (A) and on a header (B), length above 4, queue out of range, type 2 or 3, doorbell with a length, ``first`` where a data beat is expected, no ``first`` where a header is expected, parity on B with a format error on A in the same cycle, parity on both sides in one cycle. Each checks the cause, side and freeze timing, FAIL registers at 0, that nothing sent with or after the fault is released, and that a transaction whose header was already on ``rel_data`` (two of its beats taken, ``rel_ready`` then low) completes after the freeze.
     -
   * - ``+test=freeze_compare``
     - Header mismatch in the address and in a reserved bit, CRC mismatch, and a data mismatch built from two payloads that differ by a multiple of the CRC-32 generator, so their CRCs are equal. Checks cause and queue, the FAIL registers (length, flag, each side's CRC, push-time difference, start slot in the queue's ring), both banks' copies read back word by word, the inverted parity of the released data-mismatch transaction, and the completion of a transaction already on ``rel_data``.
     - R5
   * - ``+test=skew``
     - Lag 1,023 and 1,024 at the reset limit, 39 and 40 at a written limit with side B leading, the review's case (A at 0 and 1, B at 99 and 198, limit 100), a drift of 3 cycles per doorbell that freezes once the lag reaches 100, a steady 3-cycle lead over 300 doorbells that never freezes, a limit written below a running age of 300 (no freeze before the write, freeze after it), and limit 0 with a one-cycle lead.
       Every queue at limit 100 with lags 63, 64 and 99 (no freeze) and 100 (freeze, with the queue and leading side), so that each age bit up to bit 6 is seen set and clear below the limit.
       Four unpaired transactions on side A, then on side B, of every queue at limit 60, which must freeze with that queue and side, and not before the oldest has waited 60 cycles.
     - R1
   * - ``+test=reset_core``
     - ``rst_n`` alone while side A, side B and both are inside a transaction whose payload reads as valid doorbell headers. The senders then finish their transaction and restart at a common boundary, and nothing but the model's transactions may be released. Registers during a long core reset (ID and CONFIG OKAY, the rest SLVERR with no effect), a STATUS read and a transaction in the first cycle after ``rst_n`` ends, and ``rst_n`` in mid-traffic with AXI4-Lite reads running.
       Last, with ``scan_mode`` high, ``rst_n`` must take ``rel_valid`` (a beat held by ``rel_ready``) and both readies low, and later a standing ``freeze``, before the next ``clk`` edge, and traffic and registers must then run normally.
     - R4
   * - ``+test=reset_axil``
     - ``axil_rst_n`` alone in mid-traffic with accesses running (no transaction lost or added), a read in the first cycle after it, and ``axil_rst_n`` alone after a parity freeze, reading STATUS and ``SKEW_LIMIT`` in the first cycle after, with ``freeze`` still high.
       A refused bank readout (not frozen) abandoned by ``axil_rst_n`` at each of 12 offsets, each followed by a freeze and a readout that must answer OKAY with the stored word.
       A frozen bank readout abandoned at each of 20 offsets, each followed by two readouts that must answer OKAY with the stored words within 11 ``axil_clk`` cycles.
       Last, with ``scan_mode`` high and traffic running, ``axil_rst_n`` must take ``axil_phase`` and a read response held by ``rready`` low before the next ``clk`` edge, the abandoned read gets no answer, and a read from the first cycle after keeps ``SKEW_LIMIT``.
     - R6
   * - ``+test=reset_min``
     - Resets at their minimum of four cycles from random traffic states (some frozen): ``rst_n`` alone, ``axil_rst_n`` alone, both together, and both with a random offset, each followed by traffic and register checks. Then each reset and both together at each of 20 cycle offsets into a ``SKEW_LIMIT`` write (the value afterwards is the old or the new one, never a mix), and ``rst_n`` at each of 16 offsets into a bank readout (OKAY with the right word or SLVERR with 0).
     -
   * - ``+test=axil``
     - ID, CONFIG, SKEW_LIMIT and its strobes (bytes 2 and 3 ignored, bits 1:0 of the address ignored), STATUS, FAIL registers at 0, twelve unmapped addresses read and written, writes to read-only registers and banks, address before data and data before address, responses held back by ``bready`` and ``rready``, a write and a read presented together (the read returns the new value), every register access within eight ``axil_clk`` cycles, bank readout while not frozen (SLVERR), and register reads during traffic. It then freezes with ``rel_ready`` low while 5-beat transactions still owe reads, finds them in both banks by reading each queue's ring, checks each readout within 11 ``axil_clk`` cycles, and raises ``rel_ready`` to check that the held transaction completes.
       Last, it freezes with four 5-beat transactions waiting in every queue, raises ``rel_ready`` at once, and reads words of each queue's first slot in both banks, each within 11 ``axil_clk`` cycles.
     - R3
   * - ``make sim4``
     - Icarus four-state run of the design (elaborated to plain Verilog by Yosys, since Icarus cannot read packed-array parameters) through both resets, a write, a doorbell and a STATUS read. No ready, valid, ``freeze`` or ``axil_phase`` may be unknown after reset. The same run with ``axil_rst_n`` left unknown (``+bad_input``) must fail, and does.
     -

``make sim`` builds the bench once with Verilator and runs every entry of design.json, and fails if any run does not end with ``BENCH PASS``.

Readout bench
-------------

A second bench of the same top, ``weald_iov_readout_tb`` (``tests/weald_iov_readout_tb.sv``), takes a bank readout into release reads on the bank's read port.
No run of the main bench has a release read in the first cycle of a readout's request, so none shows whether the readout then waits for its turn, as the specification's readout rule asks.
The sign-off configuration lists the bench as an extra bench, so the coverage and mutant checks run it (though not at a release, where the main bench alone counts), and ``make sim`` runs it after the main bench's runs.

The bench runs 29 rounds, each from a reset of both domains.
With ``rel_ready`` low it sends transactions of 3, 5 and 5 beats in queues 0, 1 and 2 on both sides, so the release buffer's credits run out after the third transaction's header and its four data reads are owed.
A parity error on side A's header of a queue 5 doorbell then freezes the block, and a readout of bank A's word 1 in queue 1's first slot begins.
``rel_ready`` rises 0 to 28 cycles after ``arvalid``, one offset per round, so the owed reads take the read port in each cycle of the readout's wait in turn.
Each readout must answer OKAY with the stored word within 11 ``axil_clk`` cycles, and the three transactions must then leave the release link whole and in order.

``tests/faults/readout_issue_inverted.patch`` makes the compare leave its request state when ``readout_issue`` is low instead of high.
On that copy of the RTL every run of the main bench passes, and the readouts of this bench at offsets 0 to 2 get no response.
The configuration's fault entry has the sign-off command's ``faults`` check show the bench failing on it.

Results on the RTL
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - specification
   * - release beat rate, workload
     - 100% (5,264 beats in 5,264 cycles)
     - 100%
   * - uncontended latency
     - 8 cycles in every sample
     - 8 (at most 10)

Every run passes at 12.5 ns and 12.0 ns with ``NUM_QUEUES`` = 8.
The sign-off mutant check passes with 29 of 30 mutants and 19 of 20 control mutants caught, with the same verdict for each mutant with and without the readout bench (``signoff run signoff/weald_iov.toml --only lock,design,bench,mutants,coverage``, the same draw).
Neither survivor changes anything seen at the ports.
One lowers the admission room of queue 6 on side B by up to nine slots, but a ring of 64 slots never holds more than four descriptors' worth of beats (20) and the transaction being read, so no admission changes.
The other alters the readout error flag only while no readout is acknowledged, and the flag is used only together with the acknowledge.

Results on the netlists
-----------------------

In the whole sign-off run of ``route_repair``, every run passed on the synthesized netlist and on the routed one, from three random starts and from all ones (``gatesim``, 24 of 24), and the equivalence check passed with ``scan_en`` and ``scan_mode`` low.
The scan shift simulation (``scripts/scan_shift_sim.sh``) passed all eight chains on the routed netlist, and the four-state reset simulation (``make sim4``) passes in CI.
None of these runs has cell or wire delays, so timing rests on the sign-off command's static checks.

Coverage
--------

The sign-off command measures line and branch coverage of the RTL over the main bench's twelve runs and the readout bench's run, counting each module once however many instances it has, and CI runs it with the function checks.
The figures below come from ``signoff run signoff/weald_iov.toml --only lock,design,bench,mutants,coverage --out build/signoff/readout_function -j 8`` on the current RTL, with the readout bench, which adds no point to the main bench's.
The earlier column is ``signoff run signoff/weald_iov.toml --only coverage --out build/cov/run1 -j 4`` on the bench before its ``scan_mode`` reset phases.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier bench
     - now
     - required
   * - lines
     - 98.1% (575 of 586)
     - 98.4% (571 of 580)
     - 90%
   * - branches
     - 97.0% (225 of 232)
     - 97.8% (226 of 231)
     - 90%

The earlier bench never raised ``scan_mode``, so the synchronizer bypass in ``weald_reset_sync`` was the one branch that a specified input could reach and no run did.
The ``scan_mode`` phases of ``reset_core`` and ``reset_axil`` now cover it, and both fail on a copy of the RTL whose synchronizers ignore ``scan_mode``.

One point is excluded in ``signoff/weald_iov.toml``.

.. list-table::
   :header-rows: 1

   * - module
     - point
     - reason
   * - ``weald_axil_regs``
     - ``default`` arm of the access state case
     - The state register holds seven named codes in three bits. Reset sets ``STATE_IDLE`` and every assignment names one of the seven, so no input reaches the eighth code.

Five branches stay uncovered and are not excluded, because the ports can reach them, though only with inputs that the specification or AXI4-Lite rules out.

.. list-table::
   :header-rows: 1

   * - module, line
     - branch
     - reached only by
   * - ``weald_axil_regs``, 185
     - write accept with ``awvalid`` or ``wvalid`` gone
     - a master that drops ``awvalid`` or ``wvalid`` before its handshake, which AXI4-Lite forbids
   * - ``weald_axil_regs``, 213
     - read accept with ``arvalid`` gone
     - a master that drops ``arvalid`` before its handshake
   * - ``weald_axil_regs``, 239 and 240
     - readout answered with the compare's error flag
     - an ``rst_n`` glitch between two ``clk`` edges with ``scan_mode`` high, during a frozen bank readout
   * - ``weald_compare``, 332
     - readout request seen while not frozen
     - an ``rst_n`` pulse shorter than two cycles during a frozen bank readout

Both need the readout request to be still high when the core leaves reset.
The AXI4-Lite side withdraws it at the first ``axil_clk`` edge that sees STATUS bit 31 low, and a reset of the specification's minimum of four cycles keeps that bit low for at least five ``clk`` edges, which always include such an edge.
After a pulse of one cycle the compare can still see the request, but the AXI4-Lite side has then already answered SLVERR with data 0.
Only a glitch that the bypass passes between two ``clk`` edges lets the compare answer first, and the read is again answered SLVERR with data 0, as the specification asks of a readout waiting when the core is reset.
No run applies a reset shorter than the minimum.

Points settled in the specification
-----------------------------------

Writing the bench raised seven points that the specification now settles: a limit of 0 and same-cycle arrivals, the port rule for skew holding only below four unpaired transactions, data mismatches with equal CRCs, transactions of other queues around a fault, when a data-mismatch freeze is recorded, where each ring restarts after ``rst_n``, and unlisted CONFIG bits.
The bench's checks agree with each of these readings, so none changed.
