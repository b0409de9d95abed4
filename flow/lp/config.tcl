# weald_iov_lp: settings that differ from the released flow's

# Period
# The derivative is built and signed off at the 83.3 MHz grade's 12.0 ns.
set base_period 12.0

# Setup margins
# Measured on the released base (flow/lp/setup_step.tcl, scripts/setup_step.py)
# over the endpoints within 1 ns, extracted slack at 12.0 ns was worse than
# the placement's estimate with ideal clocks by 0.72 ns (median) and than the
# estimate after the tree by 0.25 ns (median, 0.45 ns at 90%). Most of the
# first step is the tree's skew, which a repair before the tree cannot aim
# at, so placement repairs to the period itself and the tree stage repairs
# with the median step in hand.
set place_setup_margin 0.0
set cts_setup_margin 0.25

# Global placement keeps the repairs of its timing-driven passes, which the
# placer then spreads with the rest. Without them, repair after placement
# chained up to 30 buffers along the ingress slices' control nets, which span
# the die, and missed 12.0 ns by 3.8 ns. Its repeaters avoid buf_1, which the
# released flow let through here (1,528 of them).

# Flops stay at drive 1
# An sdfxtp_4 drew 8.1 uW against 1.7 uW for an sdfxtp_1 on the workload,
# since its clock pin toggles every cycle; repair upsized 636 of them in the
# released base. A buffer after a weak flop switches only with its data.
set flop_dont_use {sky130_fd_sc_hd__sdfxtp_2 sky130_fd_sc_hd__sdfxtp_4 sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__sdfrtp_4 sky130_fd_sc_hd__sdfstp_2 sky130_fd_sc_hd__sdfstp_4}

# Clock tree
# Leaves of about 20 flops within 80 um on a clkbuf_8: about 60 fF with the
# wire, which the clkbuf_8 drives in about 0.11 ns at tt against the 150 ps
# clock-pin bar. The released tree put 10 flops on a clkbuf_16.
set tree_leaf_buffer [expr {[info exists ::env(LP_TREE_LEAF)] ? $::env(LP_TREE_LEAF) : "sky130_fd_sc_hd__clkbuf_8"}]
set tree_leaf_size [expr {[info exists ::env(LP_TREE_SIZE)] ? $::env(LP_TREE_SIZE) : 20}]
set tree_leaf_diameter [expr {[info exists ::env(LP_TREE_DIAMETER)] ? $::env(LP_TREE_DIAMETER) : 80}]
set tree_buffers [expr {[info exists ::env(LP_TREE_BUFFERS)] ? $::env(LP_TREE_BUFFERS) : "sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16"}]
set tree_gate_diameter [expr {[info exists ::env(LP_TREE_GATE_DIAMETER)] ? $::env(LP_TREE_GATE_DIAMETER) : 150}]
