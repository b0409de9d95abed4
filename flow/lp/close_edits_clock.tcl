# The released closing round's clock part (flow/close_edits.tcl, part
# clock: far-load clock nets and slow clock pins), after its other parts in
# the setup step of the derivative's rounds from the second on (see
# flow/lp/close_edits_ports.tcl)
set ::env(CLOSE_PARTS) "clock"
source flow/close_edits.tcl
