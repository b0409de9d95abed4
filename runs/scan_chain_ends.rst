Scan chain ends at their pins
=============================

The scan ports keep the specification's 10 ns budget in func mode as well,
so at 12.0 ns the path from a chain's last flop to its ``scan_out`` pin has
12.0 - 10.0 - 0.375 = 1.625 ns, and the path from ``scan_in`` to the first
flop the same less the flop's scan setup. The placed run ``place_q8`` met
12.5 ns and missed 12.0 ns only on such paths, every one a ``scan_out``:

.. code-block:: text

   Startpoint: u_ingress_b.port_beat[15]$_DFF_P_
   Endpoint: scan_out[0] (output port clocked by clk)
     2    0.049    0.242    0.855    0.855 ^ u_ingress_b.port_beat[15]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     1    0.092    0.177    0.356    1.211 ^ wire18555/X (sky130_fd_sc_hd__buf_12)
     1    0.092    0.176    0.348    1.560 ^ wire18554/X (sky130_fd_sc_hd__buf_12)
     1    0.003    0.042    0.260    1.819 ^ _63682_/X (sky130_fd_sc_hd__buf_4)
     1    0.012    0.077    0.206    2.025 ^ output18284/X (sky130_fd_sc_hd__buf_4)
                                    -0.400   slack (VIOLATED)

The stitch cut the flops into eight horizontal bands and ran each chain east
and back west through its band, so a chain ended at the west end of its band
wherever that band lay. The scan pins sit together on the west edge beside
SRAM A0, and the bands of chains 0 and 7 lie at the south and north edges,
so the last flop was up to a millimetre from its pin. The path also kept
the synthesis buffer that had tied ``scan_out`` low, in series with the port
buffer of placement. The same slack was 0.1 ns at 12.5 ns, and one
``scan_in`` path (``scan_in[5]`` to an AXI4-Lite register, with that
clock's 0.75 ns uncertainty and a reset flop's 0.93 ns scan setup) missed
by 0.234 ns as well.

``flow/scan_stitch.tcl`` now picks each chain's head and tail first: the
free-running ``clk`` flops without reset (``sdfxtp``) nearest to
``scan_in[k]`` and ``scan_out[k]``, leaving out the synchronizers, gated
flops and AXI4-Lite registers. The other flops are banded as before between
them, so every chain still holds 986 flops. The tied buffer and its tie cell
are removed when the port is handed over, and placement buffers the port
beside its pin. Global placement was unchanged, since the stitch runs after
it. Few flops sit near the west edge between the SRAM rows, so the ends are
still 420 to 605 um from their pins (``reports/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS at 12.5 ns
     - WNS / TNS at 12.0 ns
     - failing endpoints at 12.0 ns
   * - ``place_q8`` (bands only)
     - +0.100 / 0 ns
     - -0.400 / -2.275 ns
     - 7 ``scan_out``, 1 ``scan_in``
   * - ``place_chain_ends``
     - +0.410 / 0 ns
     - -0.090 / -0.214 ns
     - 3 ``scan_out``

Cell area is 448,071 um2 and utilization 47.4% in both, and hold at ss is
+0.291 ns with ideal clocks. The three left are chain tails in the read
channel (``u_compare.capture_a[4]`` to ``scan_out[1]``, -0.079 ns), whose Q
also drives the compare logic, so the flop's own delay is 1.0 ns. They are
left to the timing repair after the clock tree, which works to 12.0 ns.
Moving the scan pins down the west edge to the input registers of the south
band would bring the ends to about 280 um, but needs a new global placement
and was not tried.
