Protocol models
===============

Pairing is the part of Weald-IOV where requests meet: two sides push into the
same queue, the scheduler pops both heads at once, the compare frees slots that
ingress is waiting to refill, and a freeze can arrive while a transaction is
half released. We check that protocol with two small Murphi models before the
scheduler RTL is written. ``models/pairing.m`` follows the messages between the
units, and ``models/sched_pipeline.m`` follows the scheduling pipeline cycle by
cycle. ``make model`` runs both (``models/model.mk``) with rumur, compiles the
generated C with ``cc -O2 -mcx16`` and fails if a model reports an error, misses
a cover point, or runs past 300 seconds. The target is not part of CI.

Pairing model
-------------

Each side sends the same stream of three transactions, every one of them to
either of two queues with zero or one data beat (all 64 streams are start
states). The two link channels, the ingress units, both queue managers with
their rings and descriptor FIFOs, the scheduler, the bank reads, the compare,
the release FIFO with its credits and the port block behind the release link
are separate processes that talk through bounded channels, so every
interleaving of the two sides is explored. Every receiver checks the state it
is in, and a message it does not expect is an error.

A run is in one of three modes, fixed at the start:

* clean: identical streams, no fault. Every transaction must be released, in
  push order per queue.
* fault: at most one of parity error on a beat, a diverged beat value, a
  diverged queue field, a diverged length, a misframed header (length field
  disagrees with the beats that follow), an upset of a stored word in one
  bank, and a skew timeout whenever one side has pushed more descriptors into
  a queue than the other.
* reset: one core reset at any moment. The senders carry on where they were,
  and ingress hunts for the next beat with ``first``.

The checks are:

=========== ===================================================================
check       how
=========== ===================================================================
ownership   Every bank slot carries a shadow owner (free, reserved, stored,
            reading, read). Ingress may reserve only free slots and write only
            reserved ones, a read command needs a stored slot, and a free
            message needs every slot read. Frees must start at the free
            pointer.
data        A header leaves only when both copies and both CRCs are equal, a
            data beat with good parity only when both copies are equal, and
            every beat after a differing beat leaves with inverted parity.
            Pairing follows push order (the k-th push of A with the k-th of B).
order       The port block expects the k-th transaction of each queue in the
            stream order (in reset mode, strictly increasing), and no header
            inside a transaction.
deadlock    A "quiescent" rule is the only legal end. In clean mode it needs
            every transaction released. In the other modes it needs a frozen
            and drained pipeline, or all traffic sent and every descriptor
            released. Any other state without an enabled rule is a deadlock.
            Liveness properties require that in clean mode every transaction
            can still be released and that a passed transaction can always
            finish.
credits     Credits plus beats in the read and compare channels and the
            release FIFO equal the FIFO depth, and the FIFO never overflows.
=========== ===================================================================

Scheduling pipeline model
-------------------------

One rule firing is one clock cycle. The state holds the registers and tables
that the RTL will have: per side the ingress stage (idle, header held, data
beats remaining) and the write-stage push register, per side and queue the
unscheduled descriptor count and the ring slots in use, the head lengths of
every queue, the registered request flags, the round-robin pointer, the
transaction being issued, the four read pipeline stages (address, SRAM read,
compare, transport), the compare state, the release FIFO count and the
credits. Each cycle chooses the header offered by each side (the lagging side
must offer the same transaction as the leading one), ``rel_ready``, and in
fault mode one of: a freeze cause from elsewhere (parity, format, skew), a
header or CRC mismatch, or a differing data beat.

Only the stalls and bypasses of the design are modelled. Ingress holds a
header while the ring or descriptor FIFO is full, counting the descriptor in
the push register. A read command waits for a credit. The next grant is made
in the cycle in which the previous transaction's last read address drives
port 1. A credit returns in the cycle after its beat leaves the release link,
and freed slots are seen by ingress in the cycle after the compare.

The checks are assertions in the cycle and invariants:

* counts never overflow (a push finds a free entry) or underflow (a grant
  finds both heads present),
* the registered request flags equal "both heads present" in every cycle,
* a read command is issued in every cycle that has a credit and work (a
  transaction with beats left, or a queue with both heads when not frozen),
  so there is no bubble between transactions,
* credits plus beats in the stages plus the release FIFO count equal 8, and the
  FIFO never overflows,
* drain: from every reachable state, the cycle with no new header, the
  lagging side finishing its stream and ``rel_ready`` high must lower a
  weighted count of outstanding work (each beat weighted by its distance to
  the release port) unless the pipeline is drained. Drained means empty
  release path and, unless frozen, empty ingress and descriptor FIFOs. This
  proves there is no deadlock, and, because the compare cannot rest in the
  middle of a passed transaction when drained, that a passed transaction
  always completes after a freeze.

Sizes, results and what is left out
-----------------------------------

============================ ================== ==================
item                         pairing model      pipeline model
============================ ================== ==================
queues                       2                  2
ring slots per queue         3 (wraps by clear) 4
descriptor FIFO              2                  4
data beats per transaction   0 or 1             0 or 2
release FIFO and credits     2                  8
transactions                 3 per side         unbounded, lead 1
states                       12,735,871         1,069,210
run time (check only)        151 s, 4 threads   96 s, 8 threads
result                       no error, 14 of 14 no error, 7 of 7
                             covers hit         covers hit
============================ ================== ==================

The generated C takes about 45 seconds to compile per model. The pipeline
model first ran with lengths 0 to 2 and a liveness property. It took 458
seconds (with the drain check) and did not finish the liveness proof in ten
minutes, so it was cut to lengths 0 and 2 and the liveness property was
replaced by the drain check above.

The models leave out:

* lengths 3 and 4, and length 1 in the pipeline model. Transactions of two or
  three beats already have a header, a middle and a last beat,
* the real ring depth. At 42 slots or more the ring never fills (see below),
  so the small rings are there only to exercise the ring-space stall,
* the skew timer, ``SKEW_LIMIT`` and push times. A skew timeout is a
  nondeterministic event while one side leads a queue,
* CRC arithmetic, byte parity and the format checks on header fields. A CRC
  is the transaction identity plus a flag that a beat diverged,
* the link handshake (registered ready, skid buffer) in the pipeline model,
  where a header simply arrives in any cycle that ingress can take it,
* the AXI4-Lite bank readout and its share of port 1,
* reset in the pipeline model, and more than one fault or reset per run in
  the pairing model.

Decisions for the specification
-------------------------------

The models needed the following rules, which the specification must state.

#. Ring slots of a transaction are freed when its last beat passes the
   compare, with every beat equal. Freeing at the header pass lets ingress
   overwrite a slot whose data read still waits for a credit (see the first
   bench case). A transaction with a differing data beat is not freed.
#. "Once the transaction is complete" for the data-mismatch freeze means the
   cycle in which its last beat is compared, not the cycle in which it leaves
   the release link. A transaction granted behind it compares its header after
   the freeze and is dropped.
#. A transaction takes side A's length plus one read commands. When the two
   lengths differ the headers differ too, so the reads of side B past its own
   transaction (which may hit slots that ingress is writing) are dropped.
#. A beat dropped at the compare returns its release credit in the next cycle,
   as a released beat does.
#. After a freeze the scheduler still issues every read command of the
   transaction it has granted. Only new grants stop.
#. The grant cycle loads the header's read address, which drives port 1 in the
   next cycle. The next grant is made in the cycle in which the last read
   address of the current transaction drives port 1. The grant needs a credit
   for the header read, and each data read needs its own.
#. The request flag of a queue is registered from the counts of the next
   cycle. Each side's term is ``push | count >= 2 | (count == 1 && !pop)``,
   and the flag is the AND of both sides' terms. A flag registered from the
   current counts makes every grant one cycle late (latency 9), and a flag
   left set after the last pop grants an absent head.
#. Admission counts the descriptor in the write-stage push register and
   reserves length plus one slots at the header. A pop in the same cycle is not
   counted. Frees are seen by ingress one cycle after the compare.
#. The credit loop is 6 cycles (issue, address, read, compare, transport, on
   ``rel_data``), so a release FIFO of 8 leaves 2 spare and never throttles a
   link that keeps ``rel_ready`` high.
#. A diverged queue field is caught only by a later pairing in one of the two
   queues (header mismatch) or by the skew timer. When both queues time out
   in the same cycle, the specification must say which queue is recorded (we
   propose the lowest numbered).
#. After ``rst_n`` the block does not realign the two streams. Each ingress
   hunts for ``first`` alone, and if the sides resume at different
   transactions the first pairing freezes (header mismatch) or the skew timer
   does. A transaction cut by ``rst_n`` on the release link is not completed.

The ring never fills at the real size. Per queue and side, the descriptor FIFO
and the push register together hold at most 4 transactions (20 slots).
Transactions that are granted but not yet freed are the one being issued and
those whose last read was issued in the previous three cycles (compare three
cycles after the issue, free seen one cycle later), at most 12 slots, for
example a five-beat write ending three cycles ago, two doorbells and a
five-beat write being issued. That is 32 slots against 42 at 12 queues, so the
descriptor FIFO is the only admission limit that binds.
The ring-space check stays in the RTL.

Bench cases from the models
---------------------------

Each case gives the traffic at the ports and the expected outcome. Unless
stated, both sides send the same stream, ``rel_ready`` is high and
``SKEW_LIMIT`` is at its reset value.

#. Early free (pairing model, freeing at the header pass). Queue 0 gets
   writes with four data beats on both sides back to back, ``rel_ready`` falls
   right after each header leaves and rises after 20 cycles. Every released
   beat must equal the sent beat and no freeze occurs. At the real depth the
   ring never wraps onto a pending read, so the RTL also carries an assertion
   that the free pointer never passes a slot with a read in flight.
#. Stale request flag (pipeline model, flags from current counts). One
   doorbell to queue 0 on both sides in the same cycle: the header is on
   ``rel_data`` exactly 8 cycles after the last beat is accepted. Then 20
   doorbells to queue 0 on both sides, one per cycle: exactly 20 releases on 20
   consecutive cycles, and nothing more.
#. Freeze with a passed transaction owing beats. Both sides send a write with
   four data beats to queue 0, ``rel_ready`` falls after the header leaves,
   then side A sends a beat with a parity error. After ``rel_ready`` rises,
   all four data beats leave with good parity, ``freeze`` stays high with cause
   parity on side A, and nothing else is released.
#. Data mismatch with a transaction behind it. Side B's write to queue 0 has
   two data beats that differ from side A's but give the same CRC-32; a
   doorbell to queue 1 follows on both sides. The write leaves with the first
   differing beat and every later one having all parity bits inverted, the
   doorbell is never released, and the cause is data mismatch.
#. Diverged length. Side A sends a write of length 2 and side B a doorbell
   with the same address and queue. Nothing is released, the cause is header
   mismatch, and ``rel_valid`` never rises.
#. Diverged queue. Side A sends a doorbell to queue 0 and side B the same
   doorbell to queue 1, with no more traffic: freeze by skew after
   ``SKEW_LIMIT`` cycles with the queue the specification names. Repeat with
   a doorbell to queue 0 on both sides right after: freeze by header mismatch,
   nothing released.
#. Misframed header. Side A's header says length 1 but the next beat carries
   ``first``: format freeze on side A. With no further beat on side A, the
   freeze comes from the skew timer instead.
#. Reset in mid-transaction. ``rst_n`` is asserted for its minimum length in
   the middle of a write on both sides while the senders keep their
   remaining beats valid. No data beat is released as a header. If the sides
   resume at different transactions, the block freezes and releases nothing
   from after the reset.
#. Head-of-line block. Side A sends five doorbells to queue 0 and one to
   queue 1 while side B is silent, then side B sends the same six. Side A is
   held after its fourth queue 0 doorbell, nothing deadlocks, and all six are
   released with queue 0 in push order.
#. Release back-pressure. Mixed traffic to both queues with ``rel_ready`` low
   for 20 cycles: at most 8 beats wait at the release port, none is lost, and
   after ``rel_ready`` rises one beat leaves in every cycle until the traffic
   ends.
#. Back to back across queues. Alternating writes with two data beats to
   queues 0 and 1: the release link carries a beat in every cycle with no gap
   between transactions.

Running
-------

``make model`` leaves the generated C, the binaries and the logs in
``build/model``. A failing run prints the end of the counterexample. The check
was seen to fail once on purpose: with the slots freed at the header pass, the
pairing model fails with "slot freed before its read" after 13 steps, and with
request flags registered from the current counts, the pipeline model fails
"request flags match the heads" in the second cycle (and, with that invariant
removed, "read command bubble with credit and a ready queue").
