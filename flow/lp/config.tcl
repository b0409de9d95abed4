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
# Regions of about 1,000 registers in the south band (7,614 there, so eight)
# and of about 100 in the read channel (274, so three). A gate tap drives at
# most ten clock gates, and a trunk stage at most 1,600 um of met3 or met4.
# The stage model is fitted at ss on placement estimates to the trunk's
# clkbuf_16 with input slews under 0.3 ns: 0.25 ns for the cell, 0.20 ns for
# each mm of wire that it drives and 0.07 ns times the square of that length
# for the wire itself (0.58 ns at 1.4 mm, 0.32 ns at 0.3 mm). Each chain
# input on a junction counts as 90 um of wire: with about 40 chains on the
# south junction that brought its taps within 0.1 ns of the north ones. The
# balance target leaves out the latest 5% of the registers.
set tree_tap_registers 1000
set tree_north_registers 100
set tree_tap_gates 10
set tree_trunk_span 1600.0
set tree_stage_delay 0.25
set tree_load_delay 0.20
set tree_wire_delay 0.07
set tree_input_length 90.0
set tree_balance_share 0.05

# Leaves carry up to 20 sinks within 80 um, about 35 fF of clock pins and
# 30 fF of wire on a clkbuf_8. The slew bar is taken at ss on placement
# estimates, where 0.20 ns read about 0.13 ns at tt against the 150 ps
# clock-pin limit. Inside the regional trees the bar is 0.45 ns: the builder
# left upper nets of spread gated registers at 0.8 to 1.0 ns, over the
# 0.75 ns limit. An SRAM clock pin more than 150 um from its leaf buffer gets
# a buffer of its own, since pins 440 and 620 um away read 0.88 ns at ss.
set tree_leaf_size 20
set tree_leaf_diameter 80
set tree_leaf_slew 0.20
set tree_branch_slew 0.45
set tree_gate_reach 50.0
set tree_sram_reach 150.0
