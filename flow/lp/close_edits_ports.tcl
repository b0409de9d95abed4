# The released closing round's edits without its clock part, first in the
# setup step of the derivative's rounds from the second on: early port
# registers, hold cells on port paths and long legs of the tree
# (flow/close_edits.tcl, parts skew, paths and tree). Its clock part follows
# in flow/lp/close_edits_clock.tcl.
#
# In the second round the clock part's first edit was a larger driver, and
# the buffer that it inserted next stopped the session with EST-0104
# (inconsistent parasitics state). On both rounds' inputs, a buffer inserted
# after a replace_cell stopped the same way unless a buffer had been
# inserted earlier in the session, as the first round's first edit had
# been. The port-skew part inserts buffers only, so it goes first.
set ::env(CLOSE_PARTS) "skew paths tree"
source flow/close_edits.tcl
