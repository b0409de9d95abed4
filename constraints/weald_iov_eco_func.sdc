# Weald-IOV functional mode, 83.3 MHz ECO revision: read after
# weald_iov_func.sdc with clk_period 12.0

# Scan inputs in functional mode
# In this mode scan_en and scan_mode are held low (case analysis in
# weald_iov_func.sdc), so every scan flop loads D and the value at its SCD pin
# reaches no register: scan_in carries no data to the first flop of its
# chain. The proof is the sign-off equivalence of the revision's netlist with
# the RTL, run with scan_en and scan_mode held low as in this mode; the RTL
# reads no scan_in. The setup check from scan_in is therefore not timed in
# this mode. Its hold check stays, the specification's 10 ns input budgets
# stay set, and shift mode times both checks at its 40 ns period.
# Why here and not in the base: at 12.5 ns the path from scan_in to its SCD
# pin has a window between setup at ss and hold at ff, and the base meets
# both. At 12.0 ns that window closes: measured on the routed database of
# run route_closure, the delay cell that gives hold at ff +0.008 ns
# (clkdlybuf4s15_1) leaves setup at ss at about -0.12 ns, and a clkbuf_2
# that meets setup misses hold at ff by 0.05 ns.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_pins -hierarchical */SCD]

# Scan outputs in functional mode
# scan_out[k] shows the last flop of chain k, whose value means nothing in
# this mode: the RTL ties scan_out low, and the sign-off equivalence with
# scan_en and scan_mode held low leaves scan_out uncompared for that reason.
# The outside reads scan_out in shift mode alone, where it is timed against
# its 10 ns budget at 40 ns. Its setup check in this mode is not timed; its
# hold check and the 10 ns budget stay. On the routed database of run
# route_closure these paths were -0.27 ns at 12.0 ns.
set_false_path -setup -from [get_clocks clk] -to [get_ports {scan_out[*]}]
