Weald-IOV interface
===================

Weald-IOV sits in the I/O bridge between two lockstep processor sides, A and B, and the bridge's port block.
Each side sends the same outbound DMA writes and doorbells on its own 128-bit link.
The block stores each copy in that side's bank, pairs the copies of each device queue, compares them beat by beat, and sends side A's copy out on the release link.
Any disagreement, a late side or a corrupted beat freezes the block with both banks intact, and software then reads the cause and the banks over AXI4-Lite.
This document states everything that can be seen at the ports and registers.
It is the reference for the testbench and the reference model.

Clocks and parameters
---------------------

``clk`` is the core clock, 12.5 ns (80 MHz) in the first stepping and 12.0 ns (83.3 MHz) in the second.
``axil_clk`` is ``clk`` divided by two inside the block, and every AXI4-Lite port is sampled and driven on its rising edges.
``axil_clk`` rises on every second rising edge of ``clk``.
``axil_phase`` is high in the ``clk`` cycle that ends with an ``axil_clk`` rising edge, so a master that runs from ``clk`` can use it as its clock enable.

``NUM_QUEUES`` is the number of device queues, 8 in this implementation (the design accepts 6 to 12).
Each queue owns a ring of ``DEPTH`` = floor(512 / ``NUM_QUEUES``) beats in each bank (64 at 8 queues) and four descriptor entries on each side.
Software reads both figures from the CONFIG register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - AXI4-Lite domain reset, active low
   * - ``a_valid``, ``a_first``, ``a_data``, ``a_parity``
     - in
     - 1, 1, 128, 16
     - side A link: beat valid, header marker, beat, even parity per byte
   * - ``a_ready``
     - out
     - 1
     - side A link ready
   * - ``b_valid``, ``b_first``, ``b_data``, ``b_parity``, ``b_ready``
     - in/out
     - as side A
     - side B link
   * - ``rel_valid``, ``rel_first``, ``rel_data``, ``rel_parity``
     - out
     - 1, 1, 128, 16
     - release link: side A's copy of paired, matching transactions
   * - ``rel_ready``
     - in
     - 1
     - release link ready
   * - ``freeze``
     - out
     - 1
     - high while the block is frozen
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - mixed
     - 16-bit address, 32-bit data
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``bvalid``, ``bready``, ``bresp``, ``arvalid``, ``arready``, ``araddr``, ``rvalid``, ``rready``, ``rdata``, ``rresp``
   * - ``axil_phase``
     - out
     - 1
     - phase of ``axil_clk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - eight scan chains

Every link uses valid/ready handshakes.
A beat transfers at a rising edge of ``clk`` where valid and ready are both high.
Once ``rel_valid`` is high, it stays high and ``rel_first``, ``rel_data`` and ``rel_parity`` stay unchanged until the beat transfers.
The block accepts beats on ``a_*`` and ``b_*`` whether or not the sender holds valid steady, although the port block is expected to.

Transactions
------------

A transaction is a header beat followed by 0 to 4 data beats.
A doorbell is a header alone.
The header beat is marked by ``first`` high, and data beats have ``first`` low.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - address
   * - 51:48
     - device queue, 0 to ``NUM_QUEUES`` - 1
   * - 54:52
     - length, the number of data beats that follow (0 to 4)
   * - 55
     - reserved
   * - 57:56
     - type: 0 write, 1 doorbell
   * - 127:58
     - reserved

Reserved bits are stored and compared like every other bit.
A write may have length 0.
``parity[i]`` is the XOR of ``data[8i+7:8i]``, so each byte and its parity bit hold an even number of ones.

The CRC of a transaction is the CRC-32 of IEEE 802.3, as zlib's ``crc32`` computes it (reflected, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), over the 16 bytes of the header beat followed by those of each data beat, byte 0 of a beat being ``data[7:0]``.
The CRC never leaves the block except in the failing-descriptor registers.

Format errors
~~~~~~~~~~~~~

Ingress checks the framing of each side.
These are format errors:

- a length above 4,
- a queue number of ``NUM_QUEUES`` or more,
- a type of 2 or 3,
- a doorbell with a nonzero length,
- ``first`` high where a data beat is expected,
- ``first`` low where a header beat is expected.

After ``rst_n`` ends, each ingress drops beats silently until it sees a beat with ``first`` high, which it takes as a header.
Dropped beats are accepted (ready is high) but are not checked for parity.

Normal operation
----------------

Each side's transactions are stored in that side's bank and their descriptors queued per device queue, in arrival order.
The k-th transaction that side A sends to a queue is paired with the k-th that side B sends to it.
A queue is ready when both sides have a transaction waiting in it.
A round-robin arbiter picks the next ready queue after the one last served, in increasing queue number, wrapping after ``NUM_QUEUES`` - 1.
Every beat of the chosen transaction is read from both banks and compared.
When the two headers are equal, the two CRCs are equal and all beats match, side A's copy leaves on the release link with ``rel_first`` high on its header and freshly generated even parity.
Both copies are then freed.

Transactions of one queue leave in the order in which they arrived.
Transactions of different queues interleave only at transaction boundaries, so a transaction's beats always leave consecutively.
The release link carries one beat per cycle, back to back across transactions and queues, as long as ``rel_ready`` is high and paired transactions are waiting.
A stream of doorbells to a single queue, one per cycle on both sides, also leaves at one per cycle.

Latency
~~~~~~~

With no contention (``rel_ready`` high, no other transaction waiting or in flight, no back-pressure), the header beat is on the release link exactly 8 cycles after the cycle in which the later side's last beat transfers at its port.
Counting that cycle as 0, the header is on ``rel_data`` with ``rel_valid`` high in cycle 8, and its data beats follow in cycles 9 onward.
The statement of work allows at most 10.

Back-pressure
~~~~~~~~~~~~~

``a_ready`` and ``b_ready`` are register outputs.
They rise on the first ``clk`` edge after the core domain leaves reset.
Ingress admits a transaction into its queue only when the queue's ring has room for all its beats and the queue has a free descriptor entry on that side.
Otherwise it holds the header, and ready falls once its two-entry skid buffer is full.
A side is therefore held back only by its own queue's room, which frees as paired transactions leave.
``rel_ready`` low stops the release link, and once the release buffer's credits are used, no further reads are issued.

Skew check
~~~~~~~~~~

The skew check bounds how far one side may run ahead of the other.
A free-running 16-bit cycle counter stamps every descriptor when it is pushed.
For each queue, if one side has pushed more descriptors than the other, the oldest unpaired descriptor of the leading side has the age (counter - push time) mod 65536.
The block freezes with cause skew when that age is at or above ``SKEW_LIMIT``.

Seen at the ports with no back-pressure: if the later side's last beat of a transaction arrives s cycles after the earlier side's last beat of the same transaction, the block freezes when s >= ``SKEW_LIMIT`` and does not freeze for that transaction when s <= ``SKEW_LIMIT`` - 1.
This holds for a limit of 1 or more, and while the leading side has fewer than four unpaired transactions in the queue.
A fifth transaction of the leading side waits in its ingress until a descriptor entry frees, so its push time, and therefore its age, starts later than its arrival at the port.
For a doorbell, the last beat is the header.
A side that drifts slowly behind the other freezes once its lag reaches the limit, however many transactions it spreads over.
``SKEW_LIMIT`` resets to 1024.
A limit of 0 freezes as soon as one side leads by a cycle or more, and copies that arrive in the same cycle do not freeze.

Freeze
------

The block freezes on the first of these causes.

.. list-table::
   :header-rows: 1

   * - code
     - cause
     - recorded with
   * - 1
     - parity error on a beat accepted by ingress
     - side
   * - 2
     - format error
     - side
   * - 3
     - header mismatch between the paired headers
     - queue, both descriptors
   * - 4
     - CRC mismatch between the paired transactions
     - queue, both descriptors
   * - 5
     - data mismatch in a data beat after the header passed
     - queue, both descriptors
   * - 6
     - skew timeout
     - queue, leading side

Causes found in the same cycle are ranked by code, lowest first, then side A before side B, then the lowest queue number.
Only the first cause is recorded.
``freeze`` goes high no later than three cycles after the cause is detected, and a parity or format error is detected in the cycle after its beat transfers at the port.

While frozen:

- ``a_ready`` and ``b_ready`` are low,
- no further transaction is chosen for release,
- the transaction with the failing header, and every transaction behind it that has not yet passed its header compare, is never released,
- a transaction whose header passed the compare before the freeze completes on the release link, every beat of it,
- both banks keep every transaction that ingress admitted and that was not released, for readout. A transaction that ingress still holds for want of room in its queue may be missing from its bank, whole or in part.

A transaction never leaves cut short, except by ``rst_n``.
If a data beat differs between the banks after its header passed, that beat and every later beat of the transaction leave with all 16 parity bits inverted, so the port block rejects them, and the block freezes with cause 5 once the transaction's last beat has been compared.
The transaction granted behind it is dropped.
A data beat can differ after the header passed when the two payloads differ but have equal CRC-32, or when a stored word changed in a bank after ingress.

A transaction that contains a parity or format error is never released, since its descriptor is never queued.

``freeze`` stays high until ``rst_n``.
``axil_rst_n`` does not change it.

Release link
------------

``rel_data`` is side A's beat.
``rel_first`` is high on header beats.
``rel_parity`` is the even parity of ``rel_data``, inverted as above after a data mismatch.

AXI4-Lite registers
-------------------

Addresses are byte addresses, and bits 1:0 are ignored.
Only ``SKEW_LIMIT`` can be written.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x57494F56
     - fixed identifier
   * - 0x0004
     - CONFIG
     - RO
     - see contents
     - [3:0] ``NUM_QUEUES``, [15:8] ``DEPTH``, [18:16] descriptor entries per queue (4), other bits 0
   * - 0x0008
     - SKEW_LIMIT
     - RW
     - 0x00000400
     - [15:0] skew limit in ``clk`` cycles, [31:16] read as 0
   * - 0x000C
     - STATUS
     - RO
     - 0x80000000 once the core is out of reset
     - [0] frozen, [3:1] cause code, [4] side (0 A, 1 B), [11:8] queue, [31] core active
   * - 0x0020
     - FAIL_A_SLOT
     - RO
     - 0
     - side A's failing descriptor: [8:0] start slot, [18:16] length, [24] reads 0
   * - 0x0024
     - FAIL_A_CRC
     - RO
     - 0
     - side A's failing descriptor: CRC
   * - 0x0028
     - FAIL_A_TIME
     - RO
     - 0
     - side A's failing descriptor: [15:0] push time
   * - 0x0030
     - FAIL_B_SLOT
     - RO
     - 0
     - side B's failing descriptor, as FAIL_A_SLOT
   * - 0x0034
     - FAIL_B_CRC
     - RO
     - 0
     - as FAIL_A_CRC
   * - 0x0038
     - FAIL_B_TIME
     - RO
     - 0
     - as FAIL_A_TIME
   * - 0x4000 to 0x5FFF
     - BANK_A
     - RO
     - none
     - bank A readout, slot = address[12:4], word = address[3:2]
   * - 0x6000 to 0x7FFF
     - BANK_B
     - RO
     - none
     - bank B readout, as BANK_A

STATUS side is set for causes 1, 2 and 6, and queue for causes 3 to 6; unused fields read 0.
The FAIL registers are set for causes 3, 4 and 5 and read 0 otherwise.
A bank word holds bits 32w+31:32w of the beat stored in that slot, and queue q's ring occupies slots q * ``DEPTH`` to q * ``DEPTH`` + ``DEPTH`` - 1.
The start slot of a descriptor is the bank slot of its header.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - read of ID, CONFIG
     - OKAY
   * - read of SKEW_LIMIT, STATUS or FAIL_* with the core active
     - OKAY
   * - write of SKEW_LIMIT with the core active
     - OKAY, bytes written as ``wstrb`` selects (bytes 2 and 3 ignored)
   * - bank readout while frozen
     - OKAY with the stored word
   * - bank readout while not frozen
     - SLVERR at once, data 0
   * - any access to SKEW_LIMIT, STATUS, FAIL_* or the banks while the core is in reset
     - SLVERR, data 0, no effect
   * - write to any other address, read of an unmapped address
     - SLVERR, data 0, no effect

The slave serves one access at a time.
It accepts a write when ``awvalid`` and ``wvalid`` are both high, raising ``awready`` and ``wready`` together, and a master may present the address and data in either order.
When a write and a read are both waiting, the write is taken first, so a read of the register just written returns the new value.
The slave chooses when it is idle, and a read whose ``arready`` is already high goes before a write that arrives later.
The response stays valid until the master takes it.
A register access completes within eight ``axil_clk`` cycles.
A bank readout waits for a cycle in which the bank's read port is not needed for a release, since release reads go first.
A frozen block issues at most one more transaction's reads, so the wait is at most five ``clk`` cycles plus the register latency, and it does not depend on ``rel_ready``.

A ``SKEW_LIMIT`` write is in use by the skew check from the cycle in which ``bvalid`` rises at the latest.
Checks before the write's handshake use the old limit, and no check uses a mix of old and new bits.

Resets
------

``rst_n`` resets the core domain: the ingress units, queues, scheduler, compare, release and the core registers (freeze, its cause, the FAIL registers and ``SKEW_LIMIT``).
The banks keep their contents, but every ring is emptied, and queue q's next transaction is stored from slot q * ``DEPTH`` on.
``axil_rst_n`` resets the AXI4-Lite slave and the ``axil_clk`` divider.
Each reset alone leaves the other domain running as before.

Both resets are synchronized to ``clk`` on assertion and on release, so ``clk`` must run while either is low.
A domain is in reset from the second rising edge of ``clk`` after its reset input falls until the second rising edge after it rises.
The minimum reset length is four ``clk`` cycles, measured as rising edges of ``clk`` with the reset input low.
Either reset may be applied at any time, alone or with the other, including in the middle of a transaction on any link and in any cycle of an AXI4-Lite access.

While the core domain is in reset:

- ``a_ready``, ``b_ready``, ``rel_valid`` and ``freeze`` are low,
- STATUS bit 31 is low, and core registers answer SLVERR as above,
- a bank readout already waiting is answered SLVERR.

A transaction cut by ``rst_n`` on the release link is not resumed.
The block does not realign the two streams after ``rst_n``, so the senders must restart both sides at the same transaction.
If they resume at different transactions, the pairs differ and the block freezes with a header or CRC mismatch.
After ``rst_n`` ends, each ingress waits for a beat with ``first`` high, so a payload beat left over from before the reset is never taken as a header.

While the AXI4-Lite domain is in reset, ``axil_clk`` is stopped, ``axil_phase`` is low, and ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low.
In the ``clk`` cycle in which a domain enters reset, ``rel_valid`` or ``axil_phase`` is low within its port budget, while ``rel_first``, ``rel_data`` and ``rel_parity``, or the AXI4-Lite outputs, may take their reset values later than theirs.
An access in progress when ``axil_rst_n`` asserts is abandoned with no response, and a ``SKEW_LIMIT`` write in progress either takes effect whole or not at all.
The core's freeze, cause and ``SKEW_LIMIT`` are kept.
The first ``axil_clk`` edge after the domain leaves reset follows within two ``clk`` cycles, and an access presented from the first cycle after reset is served normally.

Scan
----

In functional use ``scan_en`` and ``scan_mode`` are low.
With both high, ``clk`` at up to 25 MHz shifts chain k from ``scan_in[k]`` to ``scan_out[k]``, one bit per cycle.
``scan_mode`` passes both reset inputs straight to the flops, bypassing the synchronizers.
The chain lengths and order are given by the layout's scan report.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI4-Lite write and read waiting in the same cycle
     - write first, then read, at an idle slave
   * - release read and bank readout on a bank's read port
     - release read first, readout in the next cycle without one
   * - ``SKEW_LIMIT`` write and a running skew check
     - as in the Responses section
   * - a freeze and transactions of other queues
     - a transaction whose header passed the compare before ``freeze`` is recorded completes, and one that had not is dropped. Which transactions of other queues that is, around a parity, format or skew cause, is decided by cycle timing that the ports do not show, so the bench accepts either outcome for transactions that completed at the ports before the faulty beat and forbids any completed after it
   * - freeze cause and a grant in the same cycle
     - the granted transaction is released only if its header passes the compare before ``freeze`` is recorded. The order relative to an unrelated cause in the same cycle is free, and the bench accepts either outcome as long as the rules of the Freeze section hold
   * - two freeze causes in one cycle
     - lower code first, side A before side B
   * - push and grant on one queue in the same cycle
     - both take effect
   * - both resets together
     - as each alone, with no ordering between them
