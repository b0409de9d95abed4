Derivative's fourth attempt: placement along the data flow
==========================================================

Release 1.1's derivative placed the scheduler, descriptor and compare logic
in one clump between about x = 530 and 1,850 um, with the band under SRAM
columns 2 and 3 nearly empty. These runs look for what holds the logic
there, try to fix it at its cause, and judge each try at global placement.
Every run starts from the derivative's ``6_scan.odb`` as release 1.1 built
it, with ``flow/lp/global_place.tcl`` at 12.0 ns
and a target density of 0.55 unless the table says otherwise. The trials ran
at 4 threads in folders of their own, and the build (run ``lp_data_flow``)
at the flow's 8 in ``build/lp``. It gave the trial ``compare_slices``'s
figures exactly.

How the trials are judged
-------------------------

Besides the placer's HPWL, the long nets (``flow/long_nets.tcl``) and the
repeaters that placement repair keeps, each database gets a switched-wire
figure from ``make lp-switched-wire``. That is every signal net's
half-perimeter weighted by the workload's toggle count on its source net,
with clock nets left out and repeater nets counted with the net ahead of
their chain. The toggles come from the SAIF of release 1.1's global-route
power estimate (5,295 cycles at 12.0 ns). The target stops on a SAIF cut
short before its nets (``saif_toggles: no nets found under instance dut``),
and the report on a toggle line that it cannot read. Wire that switches is what costs
power, and 1.40 m of release 1.1's 2.21 m of signal wire toggles more than
1,000 times in the workload:

.. list-table::
   :header-rows: 1

   * - source of the switched wire, release 1.1 at global placement
     - toggle-um
   * - logic outputs (mostly the skid output into the CRC and the CRC tree)
     - 1.605e9
   * - ``u_compare.capture_a`` (read data to the transport register, the compare and the readout)
     - 7.11e8
   * - ``u_ingress_b.write_data`` (bank B's write data, whose pins face north)
     - 5.50e8
   * - ``u_ingress_a.write_data``
     - 2.04e8
   * - ``out_data`` (transport register to the release unit)
     - 1.42e8
   * - ``u_compare.capture_b``
     - 1.29e8
   * - all signal nets
     - 3.687e9

What pulls the logic west
-------------------------

A placement without the ports (``-skip_io``, which also turns timing-driven
placement off) put the logic between about x = 925 and 2,130 um, centred
on the SRAM span (x = 150 to 3,122 um). The same placement with the ports
but without timing-driven mode put it between 460 and 1,670 um. So the
ports hold it west, and since the south ports all end on anchored link and
release registers, the pull comes from the 135 ports on the west edge: the
AXI4-Lite interface, the resets, ``scan_en``, ``scan_mode`` and the scan
chains' pins. Marking the clock nets as ``CLOCK`` changed nothing (the
placer gave the same HPWL to the last digit). With a lower density the
logic spread further west, to x = 0 at 0.40, and the band under columns 2
and 3 stayed empty.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placer HPWL
     - HPWL with all nets
     - nets over 1 mm
     - kept repairs
     - buffers at placement
     - switched wire
   * - release 1.1
     - (anchors of release 1.1)
     - 2.301e6 um
     - 2.579 m
     - 199
     - 6,692
     - 8,725
     - 3.687e9
   * - ``compare_slices``
     - each cell that a read capture flop drives, its transport register aside, placed in the read channel at the x of its captures
     - 2.311e6 um
     - 2.587 m
     - 185
     - 6,673
     - 8,706
     - 3.642e9
   * - ``compare_slices_040``
     - as ``compare_slices``, density 0.40
     - 2.491e6 um
     - 2.768 m
     - 199
     - 7,247
     - not run
     - 3.803e9
   * - ``west_free``
     - as ``compare_slices``, the west ports off their nets during global placement (``LP_WEST_PORTS_FREE=1``)
     - 2.229e6 um (without those nets)
     - 2.727 m
     - 279
     - 6,649
     - 9,389, setup -0.42 ns on ``axil_phase``
     - 3.724e9
   * - ``west_free_045``
     - as ``west_free``, density 0.45
     - 2.359e6 um
     - 2.868 m
     - 280
     - 7,124
     - not run
     - 3.855e9
   * - ``west_free_phase``
     - as ``west_free``, with ``axil_phase``'s register held at its pin
     - 2.266e6 um
     - 2.762 m
     - 280
     - 6,736
     - 9,624, setup met
     - 3.787e9

The compare slices cut ``capture_b``'s switched wire from 1.29e8 to
2.64e7 toggle-um, since the cells that take both captures of a bit now
stand between them. In lockstep both captures hold the same data, so those
cells' outputs seldom switch. ``capture_a`` still runs to the transport
register beside the release unit, as the RTL has it.

Leaving the west ports out centred the logic (``west_free``: between about
x = 850 and 2,190 um). It also raised the switched wire by 2.3% to 4.0%
against ``compare_slices``, and placement repair added 700 to 900 more
buffers, on the AXI4-Lite wires that now run about a millimetre from their
pins. The logic that moved is the descriptor, scheduler and readout state,
whose nets seldom switch on the workload. The data path is held by the
anchors either way, and it was drawn slightly longer by the centred
placement. The centred placement therefore costs power, and the build keeps
the ports on their nets. The switch stays in ``flow/lp/global_place.tcl``
for these trials.

Repeaters at placement
----------------------

Most repeaters drive their loads well inside the slew limit. On release
1.1's routed database with its extracted ss parasitics, the worst load-pin
slew of the 7,992 ``place*`` and ``wire*`` buffers was under 0.1 ns for
1,164, 0.1 to 0.3 ns for 3,392, 0.3 to 0.5 ns for 2,957 and 0.5 ns or more
for 479, against the SDC's 0.75 ns less the repair's 20% margin. The wire
estimate is not the cause: the extracted resistance of release 1.1's long
two-pin nets was 1.1 to 1.25 ohm per um of half-perimeter, about that of
met1 and met2, which the platform's met1 estimate (``set_wire_rc -signal
-layer met1``) assumes. Why the repair spaces them this closely was not
traced, and the repair settings were not changed.

Build
-----

Run ``lp_data_flow`` is ``make lp-place`` with ``flow/lp/anchors.tcl``
(the released anchors and the compare slices). Global placement keeps 6,673
repairs and the placement stage adds 1,438 repeaters and 542 port buffers,
8,706 buffers in all against release 1.1's 8,725. Placement slack at ss
with ideal clocks is +0.37 ns.

With release 1.1's tree, hold and global-route scripts (commit 6cbe473) on
this placement (run ``lp_data_flow_old_tree``, 4 threads), the own estimate at global route read
146.30 mW against release 1.1's 146.84 mW: repeaters 25.66 mW (26.51), clock
tree 10.55 mW (10.48), hold cells 1.22 mW (1.00), flops 12.07 mW. The
placement alone is therefore worth about 0.5 mW.

Not done: regions or fences (none was needed for the anchors, and the
released record found the placer's fences unworkable), and a placement that
groups each clock gate's registers, whose 60 flops of a queue entry spread
over a median of 753 um of half-perimeter (497 to 1,206 um).
