Weald-IOV plan
==============

Weald-IOV is the lockstep voter of a dual-redundant I/O bridge.
Processor sides A and B send the same outbound DMA writes and doorbells on their own 128-bit links.
We store each side's copy in that side's bank, pair the copies per device queue, compare every beat, and send side A's copy out on the release link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact.
What the ports and registers do is specified in the Weald-IOV interface document, and this plan covers how the block is built.

The block is one flat level, ``weald_iov``, in sky130hd.
Our own Yosys and OpenROAD Tcl flow builds it, one script a stage with a saved database after each, driven by make.
It runs at 12.5 ns (80 MHz) in the first stepping and 12.0 ns (83.3 MHz) in the second, which is reached by timing ECO on the routed 80 MHz database.
Since the ECO may add no flops, every path is designed for 12.0 ns.
Timing is flat across the whole block, so no timing budget is shared between levels.
The static IR-drop limit of 3% per rail is shared with the parent's grid, and the integration notes give the block's part.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - contents
   * - ``weald_ingress``
     - ``u_ingress_a``, ``u_ingress_b``
     - input register, two-entry skid buffer behind the registered ready, byte-parity check, 128-bit CRC-32, framing, admission, slot address, write register to the bank
   * - ``weald_queue_mgr``
     - ``u_queue_a``, ``u_queue_b``
     - four SRAMs as one 512 x 128 bank, one ring per device queue, a four-entry descriptor FIFO per queue in clock-gated flops
   * - ``weald_pair_sched``
     - ``u_sched``
     - unscheduled counts of both sides, round-robin grant, skew check, read commands to both banks, read-port arbitration with the readout, cycle counter and ``SKEW_LIMIT``
   * - ``weald_compare``
     - ``u_compare``
     - read capture of both banks, beat, header and CRC compare, freeze state and cause, failing descriptors, readout handshake
   * - ``weald_release``
     - ``u_release``
     - release buffer with credits, parity generation, release link registers
   * - ``weald_axil_regs``
     - ``u_regs``
     - AXI4-Lite slave on ``axil_clk`` and the register file
   * - wrappers
     -
     - ``weald_sram_512x32`` (one SRAM and its pin drivers), ``weald_clock_gate``, ``weald_reset_sync``

Pipeline
--------

Cycle numbers count from the cycle in which the later side's last beat transfers at its port.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - what happens
   * - 0
     - port
     - beat captured by the input register
   * - 1
     - ingress
     - parity check, CRC update, framing, admission, slot address
   * - 2
     - write
     - write register drives SRAM port 0, descriptor pushed with the final CRC
   * - 3
     - schedule
     - both heads present, round-robin grant, both descriptors popped, read command registered
   * - 4
     - address
     - read address registers drive port 1 of both banks
   * - 5
     - read
     - data leaves the SRAMs after the falling edge and is captured beside ``dout1``
   * - 6
     - compare
     - header, CRC and beat compare, freeze decision
   * - 7
     - transport
     - the beat moves from the read channel to the release buffer in the south-east
   * - 8
     - release
     - header beat on ``rel_data``

The latency is 8 cycles against the 10 allowed.
We spend one of the two spare cycles on the transport stage, because the compare sits in the read channel between the SRAM rows and the release pins are up to 3 mm away at the east end of the south edge.

The scheduler loop is the hard timing path.
In one cycle the registered per-queue request flags go through the round-robin arbiter, and both sides' unscheduled counts of the granted queue step down while pushes step them up.
Both counts sit in ``u_sched`` beside the arbiter, and the queue managers only push, so the loop holds no adder or wide multiplexer and no wire longer than the scheduler itself.
A transaction of n beats takes n consecutive read commands, and the next grant is made in the cycle of the last one, so its header read follows with no gap.

Sizes
-----

The ring depth is floor(512 / ``NUM_QUEUES``) beats, 42 at 12 queues and 64 at 8.
A depth that is not a power of two wraps by compare and clear, and each pointer carries a lap bit so a full ring and an empty one differ at equal indices, as in the ring buffer over block memory of the hardware TCP/IP unit thesis (section 3.2.3, with the wraparound comparison of section 3.2.2).
The descriptor FIFO binds before the ring, since four transactions of at most five beats use 20 slots.
A descriptor holds the start slot (9 bits), the length (3), the CRC (32), a format-error flag (1) and the push time (16), 61 bits in all, so the descriptor state is 61 x 4 x 2 x ``NUM_QUEUES`` flops: 3,904 at 8 queues and 5,856 at 12.

The release buffer returns a credit to the scheduler when a beat leaves it or is dropped.
A credit taken at a read command in cycle 4 comes back at the earliest in cycle 9 (read, capture, compare, transport, release, and the registered return), so six credits sustain one beat per cycle.
We use eight, which covers the registered ``rel_ready`` and one spare.

``NUM_QUEUES`` sets most of the flop area.
It was planned at 8 and allowed 6 to 12.
The first synthesis gave 30,822 logic cells at 6 queues, 38,852 at 8 and 46,016 at 12 (buffers and ties aside), so 8 comes nearest to the statement of work's 36,000 and stays.
The ring depth is then 64, a power of two.
The run record of the first synthesis has the counts.

Memories
--------

Each bank is four ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um), SRAM k holding bits 32k+31:32k.
Port 0 only writes (``wmask0`` all ones, ``web0`` low) and port 1 only reads.
Port 0's pins are on the macro's bottom edge and port 1's on its top edge.
Read data arrives after the falling edge, so a read has half a cycle to reach its capture register, and ``dout1`` can drive only 27.6 fF, so that register stands within about 100 um of its pin (review finding R8).
The SRAM inputs carry a 0.04 ns slew limit that no cell meets at the slow corner.
Each SRAM input is therefore driven by its own buffer inside ``weald_sram_512x32``, placed at its pin, and the pins are held to the SDC's own transition limit (finding R7).

The kit gives a typical-corner Liberty alone.
Its arcs are derated late by the standard cells' slow-to-typical delay ratio at ss, about 1.9, and early by 0.6 at ff, never by less than 10% (finding R11).
Every figure that rests on the SRAM timing is therefore an estimate.
Static IR drop is analysed with 6 mW for each SRAM.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
   * - ``clk``
     - port ``clk``
     - 12.5 ns (ECO revision 12.0 ns)
     - 40 ns
   * - ``axil_clk``
     - ``weald_clock_gate`` on ``clk``, enabled every second cycle by a divider register
     - 25 ns, generated
     - not defined, since ``scan_en`` holds the gate open

``axil_phase`` comes from its own register, a copy of the divider kept by synthesis, so it can sit beside its west pin.
Its output budget counts against ``clk``, because the outside master that uses it as a clock enable runs from ``clk``.

Both resets pass through ``weald_reset_sync``, two flops that assert and release on ``clk`` edges.
We synchronize assertion as well as release because the two domains exchange data as synchronous paths.
An asynchronous assertion of one reset would change the other domain's inputs at an arbitrary time, for example in the setup window of a ``SKEW_LIMIT`` load, and could stop the divider with a runt pulse on ``axil_clk``.
With both edges on ``clk``, every such change is a timed path that starts at a synchronizer's second stage.
A reset's assertion reaches other registers through the clear and preset arcs of the registers it clears, so the constraints set the timer to time those arcs.
They leave out only the paths that end at a register the same second stage clears, and those to the AXI4-Lite outputs and the release payload, which the outside takes only with ``axil_phase`` or ``rel_valid`` high; the SDC gives the reasons.
The AXI4-Lite reset's second stage and bypass stand beside the ``axil_phase`` pin with the phase register, whose clear has a bypass of its own so that hold repair on the shared reset net does not delay it. The core's second stage stands at the median of the registers it clears, with the freeze register beside it. Each stage takes its clock from a buffer above its leaf, through repeaters at most 450 um apart and within 0.4 ns of the mean arrival, since these paths count from its clock edge.
In scan mode (``scan_mode`` high) the synchronizers are bypassed.

The modes are ``func`` and ``shift`` (scan shift, ``scan_en`` and ``scan_mode`` high, 25 MHz, eight chains).
Clock gating covers the descriptor entries and queue pointers through ``weald_clock_gate``, an ``sdlclkp`` whose test enable is ``scan_en``.

Timing budgets at ss_100C_1v60
------------------------------

.. list-table::
   :header-rows: 1

   * - path
     - budget at 12.5 ns
     - at 12.0 ns
   * - input port to first register
     - 12.5 - 5.4 - 0.375 = 6.7 ns
     - 6.2 ns
   * - last register to output port
     - 12.5 - 6.0 - 0.375 = 6.1 ns
     - 5.6 ns
   * - ``axil_phase`` to its port (against ``clk``)
     - 12.5 - 10.0 - 0.375 = 2.1 ns
     - 1.6 ns
   * - AXI4-Lite ports (against ``axil_clk``)
     - 25.0 - 10.0 - 0.75 = 14.2 ns
     - 13.2 ns
   * - SRAM read, falling edge to capture
     - 6.25 - 0.375 - read delay
     - 6.0 - 0.375 - read delay
   * - core to ``axil_clk`` and back
     - one core period
     - one core period

Setup uncertainty is 3% of each period (0.375 ns on ``clk``, 0.75 ns on ``axil_clk``, 1.2 ns in shift) and hold uncertainty 50 ps.
The ECO revision keeps the 80 MHz uncertainties, which are 15 ps and 30 ps stricter than 3% of its periods, and keeps the nanosecond I/O budgets.
Its functional SDC adds one file, which takes the setup check from ``scan_in`` and to ``scan_out`` out of functional mode, where scan is held low and neither carries data; hold on those ports and their budgets stay (the design review's case C7 gives why).
On-chip variation is 5% early and late.
Hold is met at ff_n40C_1v95.

Floorplan
---------

The first outline was 3,460 x 1,730 um (2:1), with a core of 3,437.6 x 1,708.2 um inside a margin of 24 sites and 4 rows.
The outline for the frozen RTL (see RTL freeze below) was derived from the routed layout of run ``route_repair``.
Its final database held 514,076 um2 of standard cells (56,404 cells, with clock tree, repair and antenna cells), 59,080 um2 of taps and 2,276,308 um2 of SRAMs, 2,849,464 um2 in all, which is 48.5% of the first core.
At 46% the core needs 6.19 mm2.
With the same margins and a 2:1 die, that is a die of 3,555 x 1,778 um and a core of 3,532.6 x 1,756.2 um (6.20 mm2), where the same cells and a proportional number of taps come to 46.0%.
This outline is fixed, and the flow builds on it from run ``place_anchors`` on.
The SRAMs are 2.28 mm2 of roughly 2.6 to 2.75 mm2 of placed area, so logic density is low except along the south edge.

The floorplan script derives the rows and columns from the outline.
The columns start 150 um from the west edge, which leaves a strip for ``u_regs``, and stand 80 um apart, so the east strip under the release pins is 432 um wide.
Row B stands as high as a north strip of 150 um allows, and row A as high as a read channel of 180 um below row B allows, each with its top edge 0.8 um above a multiple of 6.9 um.
The south band takes what is left, 599 um.

.. list-table::
   :header-rows: 1

   * - region
     - y (um)
     - contents
   * - north strip
     - 1,615 to 1,778
     - write registers of bank B
   * - row B
     - 1,199 to 1,615
     - B0 to B3, mirrored (MX): read pins face the channel, write pins face north
   * - read channel
     - 1,015 to 1,199
     - read capture registers of both banks, beside their ``dout1`` pins, and the compare
   * - row A
     - 599 to 1,015
     - A0 to A3, R0: write pins face south, read pins face the channel
   * - south band
     - 0 to 599
     - link registers under their pins, each column's skid entries and write registers above them, both ingress units, ``u_sched`` and the descriptor state, ``u_release`` in the east under the release pins, ``u_regs`` in the west

The ends of the data flow are placed by script before global placement and held while the placer spreads the rest between them: the link registers above their pins, the skid entries and write register of each bit above its pin, each SRAM pin driver beside its macro pin and each read capture flop beside its ``dout1`` pin.
Clock gates stand at the centre of the flops that they gate.
Run ``place_anchors`` in runs/ gives the trials behind this.

The rows are bit-sliced.
Column k (SRAMs Ak and Bk) stands over the pins of bits 32k+31:32k of both sides, so each interleaved pair of input bits feeds its two banks with a short vertical run.
Gaps of at least 60 um between columns carry bank B's write data up and the read data down, since the SRAMs block met1 to met4.
The south edge sets the congestion, so the release pins are spread over the east end and the release logic is kept out of the ingress fan-in.
Signals route on met1 to met4.
Power uses met1 rails, met4 and met5 straps, and met5 crosses the SRAMs to reach their met4 supply pins.

RTL freeze
----------

The RTL is frozen from the first routed pass ``route_first_pass`` on (the RTL as last changed in commit 931566e).
The function, coverage, mutant, equivalence and gate-level checks pass on it, and the sign-off misses of both routed runs are in the layout and the clock tree, so none calls for an RTL change.
A later RTL change needs a reason from a report, a review or a failing test, and each one is recorded with that reason in the run table.
The 83.3 MHz revision changes no RTL, since it is a timing ECO on the routed 80 MHz database.

Low-power derivative
--------------------

``weald_iov_lp`` is the 83.3 MHz grade built afresh at 12.0 ns for the
power goals of its own sign-off configuration, on the ECO revision's
outline, pins and SRAM places. Its synthesis adds clock gates on 1,742
rarely loaded registers, and everything from global placement on is its
own (``flow/lp``).

Most of its power is in wires that switch with the data, and their ends are
fixed: the link pins on the south edge, the SRAM pins of each column, the
read channel between the SRAM rows and the release pins at the east end of
the south edge. On release 1.1's placement 1.40 m of the 2.21 m of signal
wire toggled more than 1,000 times in the 5,295-cycle workload. The biggest
shares are the skid output into the CRC, the read data of bank A to the
transport register, and bank B's write data, whose pins face north. The
placement therefore holds the ends of the data flow at their pins and lets
the rest follow:

.. list-table::
   :header-rows: 1

   * - anchor
     - place
   * - link registers
     - in rows above their south pins
   * - skid entries and write register of bit i
     - above the link registers, at the x of that side's pin for bit i
   * - SRAM pin drivers
     - beside their macro pins, one global-route tile clear of the halo
   * - read capture flops
     - beside their ``dout1`` pins in the read channel
   * - compare slices (each cell that a capture drives, its transport register aside)
     - in the middle of the read channel, at the x of the two captures of that bit

The compare slices matter because both captures of a bit hold the same
data in lockstep, so the cells that take both have outputs that seldom
switch. Placed in the south band, as they were in release 1.1, they drew
every capture's data down a column gap. The descriptor, scheduler and
readout logic is left to the placer. It is held west of the SRAM span's
middle by the 135 west ports (AXI4-Lite, resets and scan), and a placement
without those ports centres it but lengthens the wires that switch
(``runs/lp_data_flow.rst``), so the ports stay.

The clock tree is built from the floorplan. The clk pin is on the west edge
at y = 900 um, and 7,614 of the 7,888 registers lie in the south band below
the lower SRAM row (y under 598.6 um), the rest in the read channel and the
strips around the SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - derived from
   * - root
     - one ``clkbuf_16`` 12 um east of the clk pin
     - the pin
   * - trunk
     - a spine to a junction on each side of the lower SRAM row, a chain from the junction to each region, and a short ladder at the region's centre, all ``clkbuf_16``, stages at most 1,600 um apart
     - a ``clkbuf_16`` stage at ss takes about 0.25 ns, 0.20 ns more for each mm of wire it drives and 0.07 ns times the square of that length for the wire itself (0.58 ns at 1.4 mm, 0.32 ns at 0.3 mm)
   * - regions
     - eight in the south band (about 1,000 registers each) and three above it (about 100 each), placed by weighted k-means over the register positions
     - register density
   * - taps
     - a ``clkbuf_16`` for the free-running registers of each region, and gate taps that drive up to ten clock gates each
     - the delay below each gate, in classes of 0.25 ns
   * - regional trees
     - the tree builder below each tap and each clock gate, on ``clkbuf_4`` and ``clkbuf_8``
     - leaves of up to 20 sinks within 80 um, about 35 fF of clock pins and 30 fF of wire
   * - leaves
     - ``clkbuf_4``, or ``clkbuf_8`` where the sinks see more than 0.20 ns at ss on placement estimates
     - 0.20 ns at ss read about 0.13 ns at tt against the 150 ps clock-pin limit

Each tap hangs on the rung of its region's ladder that brings its
registers nearest the common arrival, taken as the time by which all but
the latest 5% of the registers are clocked. Balance thus comes from the
trunk's stages and where the taps hang, and no cell is added to the tree
after it is built. Each clock gate stands beside the registers that it
gates and takes its clock from a gate tap of its region. The trunk nets
get a non-default rule of double spacing on met3 and met4, and the global
router keeps every clock net that drives no register on met3 and met4.

Two closing rounds follow on the routed database. The first repairs setup
at ss and hold at ff and tt with extracted parasitics, and edits nothing
else. Its repair judges each fix by placement estimates, which draw a wire
straight, while a wire that crosses an SRAM row cannot pass over the macro
on met1 to met4 and takes a column gap on met1 to met3, often with antenna
diodes. The second round therefore starts with edits judged on the first
round's extracted wires (``flow/lp/routed_edits.tcl``):

.. list-table::
   :header-rows: 1

   * - miss
     - edit
     - derived from
   * - a net over 0.74 ns at ss whose routed wire is 400 um or longer
     - ``buf_12`` repeaters along the routed wire, one for each 1,000 um to the farthest load and at least one, each at the nearest point of the wire off the SRAM rows and their column gaps, the loads beyond it behind it, and the net's diodes removed
     - the worst net, 2.15 mm of routed wire for 1.14 mm between its pins under a ``buf_16``, read 1.175 ns against the limit of 0.75 ns
   * - a shorter net over 0.74 ns at ss
     - its driver one size up
     - on such a net the driver, not the wire, sets the slew
   * - a clock net whose sinks exceed 140 ps at tt (``flow/lp/clock_leaves.tcl``), or any clock net over 0.74 ns at ss
     - a driver below ``clkbuf_16`` one size up; a ``clkbuf_16`` gets a second ``clkbuf_16`` beside it on its input, which takes the sinks beyond the median along the net's longer extent
     - the clock-pin limit of 150 ps at tt, with 10 ps for the edits' own rerouting; no level is added, so the balance stays the structure's
   * - an SRAM pin driver more than 25 um from its pin
     - moved beside the pin, outside the halo
     - the floorplan check's 30 um

The edited nets are routed before the round's own extraction, setup repair,
hold repair and routing. Only nets that miss are edited, and no repeater
stands in a column gap, because the gaps carry every wire between the
south band and the read channel and are full: in a first attempt with a
bar of 0.70 ns, four of the rerouted nets came back slower than they went
in (``runs/lp_closing_edits.rst``).
