# The released closing round's edits without its clock and tree parts
# (flow/close_edits.tcl, parts skew and paths), first in the setup step of
# the derivative's third closing round. The tree part puts three clkbuf_2
# ahead of each other clock buffer on a slow tree net; on the derivative's
# slow nets they added about 1.1 ns to the leaves behind them, which the
# third round's first session takes out again (flow/lp/close_balance.tcl),
# so this round leaves that part out. The clock part follows in
# flow/lp/close_edits_clock.tcl, for the reason given in
# flow/lp/close_edits_ports.tcl.
set ::env(CLOSE_PARTS) "skew paths"
source flow/close_edits.tcl
