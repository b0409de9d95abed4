Floorplan and scan check
========================

``flow/check_floorplan.tcl`` reads a placed database (``CHECK_ODB``, by
default ``build/flow/9_place.odb``) and holds it and the flow settings to the
floorplan and scan targets: outline and utilization, the SRAM rows, columns,
orientations and gaps, the halo keep-out and the channel blockages, the edge
of every pin, the south edge's order, eight stitched chains of equal length
that cover every scan flop and end on no synchronizer, SRAM pin drivers
within 30 um of their pins, and routing layers met1 to met4. It prints one
line an item and closes with ``N passed, M failed``. Any failure, and any
error (a missing database, say), exits with 1. It is run by
``make check-floorplan``.

First catch
-----------

Its first run on a placed database failed on the chains:

.. code-block:: text

   FAIL chain/3: 343 flops from scan_in[3] to nowhere
   FAIL chain/7: 174 flops from scan_in[7] to nowhere
   FAIL chain_cover: 6433 of 7888 scan flops on a chain

The chain stopped at ``u_ingress_a.write_data[68]``, whose Q now went through
a ``sky130_fd_sc_hd__probec_p_8`` that ``repair_design`` had inserted. The
flow's dont-use list named ``probe_*`` and so missed the ``probec`` cell, a
probe buffer that has no place in a netlist. The list now reads ``probe*``
(in the flow and in synthesis).

Deliberate faults
-----------------

``tests/cases/floorplan_faults.tcl`` writes a bad copy of the placed database
under ``build/flow/faults``: with ``FAULT=swapped_pin``, ``a_data[0]`` and
``b_data[0]`` trade places; with ``FAULT=rotated_sram``, SRAM 1 of row A is
turned to R180.

.. code-block:: sh

   FAULT=swapped_pin openroad -exit -no_init tests/cases/floorplan_faults.tcl
   CHECK_ODB=build/flow/faults/swapped_pin.odb openroad -exit -no_init flow/check_floorplan.tcl

The placed database itself passed (``47 passed, 0 failed``, exit 0), and each
copy failed with exit 1:

.. code-block:: text

   swapped_pin:
   FAIL south_order: 384 data pins in the port block's order
   46 passed, 1 failed

   rotated_sram:
   FAIL orientation/u_queue_a.u_sram1.u_sram: R180, expected R0
   FAIL row/u_queue_a.u_sram1.u_sram: top edge 557.16 um, row a top 973.7 um, FIRM
   FAIL gap/a1: -603.06 um
   FAIL stacked: row A at 149.96 230.0 1676.24 2439.38, row B at 149.96 913.1 1676.24 2439.38
   FAIL halo: 13286 cells within 4.0 um of an SRAM place16796 _31548_ _31549_ _31550_ _31552_
   FAIL bit_columns: data pins under the SRAM column of their bits
   FAIL pin_drivers: 52 drivers over 30 um from their pin, worst 2165.4 um
   40 passed, 7 failed

A chain trace that meets a delay cell as a port buffer
(``clkdlybuf4s15_1``, chosen by ``buffer_ports`` while delay cells were
allowed) stopped at it and failed all eight chains once. The trace now
follows delay buffers too, and the placement keeps delay cells out and
buffers ports with ``buf_4``.
