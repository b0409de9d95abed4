run,rtl,stage_reached,wns_12p5_ns,tns_12p5_ns,wns_12p0_ns,tns_12p0_ns,hold_wns_ns,gpl_overflow,drc,cell_area_um2,utilization_pct,cells,record,note
synth_q12,NUM_QUEUES 12,synthesis,,,,,,,,406581,,48251,,10158 flops and 193 clock gates; 46080 cells without buffers and ties; area before scan
gpl_sce_connected,NUM_QUEUES 12,global placement (stopped),,,,,,,,,,,gpl_scan_enable.rst,timing-driven placement still in rebuffering after 34 min
gpl_untimed,NUM_QUEUES 12,placement (stopped),-105.89,-138037.67,,,,0.10,,,,,gpl_scan_enable.rst,figures after global placement without repair; repair_design unfinished after 20 min
place_no_drivers,NUM_QUEUES 12,placement,-0.08,-0.08,-0.58,-3.47,0.27,0.099,,,49.4,,place_drivers_ties.rst,16 of 416 SRAM pin drivers left; tie net slew 3.64 ns on web0 and wmask0
gpl_driver_cells_held,NUM_QUEUES 8,global placement (failed),,,,,,,,,,40602,place_drivers_ties.rst,RSZ-3006 with the driver cells dont_touch
place_probe_buffers,NUM_QUEUES 8,placement,-0.018,-0.018,-0.518,-2.817,0.269,0.098,,448434,47.4,40602,floorplan_check.rst,repair used probec_p_8 buffers; two chains fail the floorplan check
place_delay_port_buffers,NUM_QUEUES 8,placement,-0.197,-0.261,-0.697,-4.351,0.435,<0.10,,453009,47.5,40602,floorplan_check.rst,every violating endpoint is a scan port path; buffer_ports chose clkdlybuf4s15_1; floorplan check 47 passed 0 failed; early sign-off PARTIAL with lock sdc constrained exceptions placement passed
place_q8,NUM_QUEUES 8,placement,0.100,0.000,-0.400,-2.275,0.291,<0.10,,448142,47.4,40602,floorplan_check.rst,port buffers buf_4 and delay cells kept out; 12.0 ns misses are all chain-end paths to scan_out; floorplan check 47 passed 0 failed
place_chain_ends,NUM_QUEUES 8,placement,0.410,0.000,-0.090,-0.214,0.291,<0.10,,448071,47.4,40602,scan_chain_ends.rst,chain heads and tails on the clk flops nearest the scan pins; three scan_out tails miss 12.0 ns; global placement rerun with unchanged settings
cts_stock_tree,NUM_QUEUES 8,clock tree (trial),-6.120,-32149.820,,,-7.880,,,,,,clock_tree.rst,place_q8 database; stock tree with SRAM pins on the leaves; figures from the two-corner repair session with scan_en and scan_mode free; AXI4-Lite branch 10.5 ns late behind 25 delay buffers
cts_axil_root,NUM_QUEUES 8,clock tree,-0.840,-11.364,-1.340,-65.979,0.032,,,519727,48.6,,clock_tree.rst,clean build; axil_clk left out while the tree is built and a root buffer at the clk pin; func setup at ss and hold at ff from single-corner reports with the reset input delay taken from the clock edge; 5644 hold buffers; 12.0 ns misses in u_compare after hold buffers and legalization
grt_run3,NUM_QUEUES 8,global route,-3.280,-183.510,,,-2.160,,,,,,clock_tree.rst,global route overflow 0 on every layer; on the tree run before cts_axil_root; adjustments met1 0.35 met2 0.2 met3 0.1 met4 0.05; 4197 diodes and 1020 jumpers; one antenna net left; figures from the two-corner session
cts_gate_balance,NUM_QUEUES 8,global route,0.214,0.000,-0.286,-1.522,0.05,,,495749,48.2,,clock_balance.rst,place_chain_ends database (clean build); gate groups held to 150 um and levels balanced; 228 balance buffers on early clock gates; hold at ss in the tree stage (595 buffers) and at ff alone (388); setup and hold at ss from the hold stage's database with placement parasitics; hold 0.05 ns at ff after repair; global route overflow 0 and setup +0.16 ns at ss with route estimates
route_first_pass,NUM_QUEUES 8,sign-off,-0.083,-0.251,,,-0.345,,0,506272,48.4,54187,route_first_pass.rst,whole signoff run in func and shift at ss tt ff; setup misses only scan_out in func; hold -0.343 ss -0.287 tt -0.193 ff; 1720 slew pins at ss; port skew 0.784 ns; LVS DRC antenna clean; SIGNOFF FAIL
route_repair,NUM_QUEUES 8,sign-off,0.102,0.000,,,-0.044,,0,514076,48.5,56404,route_repair.rst,route_first_pass database repaired with extracted parasitics at ss and ff then routed again; setup met in both modes at every corner; hold met at ss and -0.027 tt -0.044 ff; 990 slew pins at ss (worst 4.668 ns behind a clkbuf_1 repeater); 78 load pins; port skew 0.569 ns; LVS antenna clean
place_anchors,NUM_QUEUES 8,global placement,-1.30,,,,,0.0997,,,,,place_anchors.rst,frozen outline 3555 x 1778 um; placer's own slack at ss with ideal clocks before repair; HPWL 2.376e6 um; 22 nets over 1 mm against 52 in route_repair's placement; density 0.35 trial 2.698e6 um and 78 nets; fence trial stopped (GPL-0302)
route_closure,NUM_QUEUES 8,sign-off,-0.524,-3.58,-1.064,-17.558,0.026,,0,523088,46.2,53353,route_closure.rst,flow 6eba437 on the frozen outline; whole signoff run SIGNOFF FAIL: setup misses only the 8 scan_in paths at ss in func; hold met at every corner in both modes; 59 slew pins at ss (worst 1.813 ns) and 3 load pins behind routed-database ECO repeaters; port skew 0.553 ns; clock slew 199.7 ps at tt; dout1 loads within limit; DRC LVS antenna clean; 153.2 mW
close_round,NUM_QUEUES 8,sign-off,0.225,0.000,-0.300,-2.767,0.037,,0,526317,46.3,53561,close_round.rst,route_closure database taken on by closing stages 17 to 21 at flow 87abb0e; whole signoff run SIGNOFF FAIL on electrical alone: 1 slew pin at ss (wire19049/A 0.770 ns); setup hold clocks DRC LVS antenna IR pass; port skew 0.448 ns; clock slew 127.0 ps at tt; 153.8 mW
close_channel,NUM_QUEUES 8,sign-off,0.219,0.000,-0.281,-4.052,0.038,,0,526297,46.3,53553,close_channel.rst,close_round stages 2 to 20 with stage 21 rerun at flow a0c1a94 (long-wire repeaters halfway along the routed wire); whole signoff run SIGNOFF PASS (29 passed); port skew 0.437 ns; clock slew 127.0 ps at tt; 153.8 mW; 12.0 ns figure from timing_report.tcl with parasitics read before the SDC
release_1_0,NUM_QUEUES 8,sign-off (release),0.219,0.000,-0.281,-4.052,0.038,,0,526297,46.3,53553,release_1_0.rst,release 1.0 at 48a3e4b in a clean checkout whose flow was built from an empty build/ at a0c1a94 (databases equal to close_channel's); base signoff --release SIGNOFF PASS (30 passed); ECO round databases equal to eco_round_1's and the revision's signoff --release SIGNOFF PASS (31 passed; setup +0.066 ns at 12.0 ns)
lp_keep0,NUM_QUEUES 8,placement (trial),,,-3.83,,,0.0992,,,,53930,lp_place_tree.rst,weald_iov_lp: global placement keeping none of its timing-driven repairs; repair after placement chained up to 30 buffers and inserted 12671
lp_place_tree,NUM_QUEUES 8,global route,,,-0.03,-0.03,0.17,0.0994,,,,54767,lp_place_tree.rst,weald_iov_lp at 12.0 ns: kept repairs without buf_1; flops at drive 1; power-sized tree; rows cut along SRAM edges; global route overflow 0 after a first try overflowed by 96; estimate 153.35 mW
lp_route_close,NUM_QUEUES 8,sign-off,,,0.270,0.000,0.030,0.0994,0,526260,46.2,55236,lp_route_close.rst,weald_iov_lp round 1 of the closing rounds; whole signoff run SIGNOFF FAIL: 315 slew pins at ss; port skew 0.556 ns; clock slew 256 ps on 4 pins; power 151.79 mW against 145.0; clock tree 11.63 mW
lp_clock_gates,NUM_QUEUES 8,closing round 1 (power sign-off),,,-0.23,-0.42,-0.12,0.0998,,,,53088,lp_clock_gates.rst,"weald_iov_lp second attempt: synthesis clock gates on 1,742 registers (17 sdlclkp_4); figures at global route, routed against the flow's rule to measure power; estimate 146.84 mW at global route (first attempt 153.35); root and one leaf clock net over 0.75 ns; closing round 1 setup -0.136 ns on axil_phase; power in sign-off (--only power,goals) 148.19 mW, clock tree 10.07 mW"
lp_closing,NUM_QUEUES 8,sign-off,,,0.052,0.000,0.051,0.0998,0,551286,46.6,55678,lp_closing.rst,"weald_iov_lp third attempt: the second attempt's build closed by four rounds with the released closing edits and a 20% slew margin; round 1 whole signoff --record: SIGNOFF FAIL, power 147.09 mW (best of three); round 2: SIGNOFF FAIL on setup (-0.174 ns, -0.624 ns on axil_phase), port skew 1.167 ns, clock slew 304 ps, 46 slew pins; round 3 (balance chains out, a slow tree net split, registers on upper tree nets behind their own buffers) and round 4 (early port registers found through hold cells, delay cells ahead of their leaves): whole signoff --record SIGNOFF OPEN on power alone, 28 passed: setup +0.052 ns, hold +0.051 ns, port skew 0.405 ns, clock slew 129.7 ps, power 147.98 mW, clock tree 10.71 mW"
release_1_1,NUM_QUEUES 8,sign-off (release),,,0.052,0.000,0.051,0.0998,0,551286,46.6,55678,release_1_1.rst,"weald_iov_lp release 1.1: make signoff-lp from an empty build/ at b8dadca (flow 4 h 25 min, DEF, netlists, SPEF and GDS equal to lp_closing); judged at 17b2602: --release SIGNOFF FAIL on the open power goal alone (147.98 mW), 29 passed; make signoff-lp SIGNOFF OPEN, 29 passed, own checks pass"
lp_data_flow,NUM_QUEUES 8,placement,,,0.37,0.00,,0.0992,,454183,45.1,44248,lp_data_flow.rst,"weald_iov_lp fourth attempt: compare slices anchored in the read channel; placer HPWL 2.311e6 um (release 1.1 2.301e6), 185 nets over 1 mm (199), switched wire 3.642e9 toggle-um (3.687e9), 8,706 buffers at placement (8,725); trials without the west ports centred the logic but raised the switched wire 2.3 to 4.0% and the buffers by 700 to 900; slack with ideal clocks; area without taps and diodes"
lp_tree_design,NUM_QUEUES 8,global route,,,0.13,0.00,0.11,0.0992,,495878,45.9,47292,lp_tree_design.rst,"weald_iov_lp fourth attempt: designed tree (root, 60-buffer clkbuf_16 trunk, 11 regions, gate taps, builder below taps and gates); 1,764 clock cells, 13 levels, insertion 3.87 to 5.07 ns at ss, port registers within 0.363 ns, 1,180 hold cells at 11_hold; global route overflow 0, 5 nets over the slew limit by up to 0.07 ns; own estimate 145.98 mW (release 1.1 146.84)"
lp_fourth_attempt,NUM_QUEUES 8,sign-off,,,0.282,0.000,0.046,0.0992,0,512345,46.0,52752,lp_fourth_attempt.rst,"weald_iov_lp fourth attempt: run lp_tree_design routed (47 min at 12 threads) and closed in one round without edits; sign-off power on the first routed database 143.69 mW against the own estimate's 145.98 mW at global route (step -2.29 mW); whole make signoff-lp SIGNOFF_FLAGS=--record: SIGNOFF FAIL, 26 passed: power 144.24 mW (goal met), clock tree 9.78 mW, port skew 0.388 ns, but 196 slew pins at ss (worst 1.175 ns) and 22 clock pins over 150 ps at tt (158.3 ps); goals failed only on the stale pending row; own floorplan check 46 of 47 (three SRAM pin drivers over 30 um)"
lp_closing_edits,NUM_QUEUES 8,sign-off,,,0.283,0.000,0.048,0.0992,0,513295,46.0,52663,lp_closing_edits.rst,"weald_iov_lp fourth attempt: closing rounds 2 and 3 start with edits on the routed wires (flow/lp/routed_edits.tcl: repeaters along wires over 0.74 ns at ss kept off the SRAM rows and gaps, clock leaves over 140 ps at tt up a size or doubled, SRAM pin drivers moved back); a first attempt at a 0.70 ns bar made four nets slower (up to 3.30 ns) and was stopped; whole make signoff-lp SIGNOFF_FLAGS=--record on round 3: SIGNOFF OPEN, 28 passed, open electrical on one slew pin at ss (0.7635 ns, net22689); power 144.42 mW, clock tree 9.82 mW, clock pins at most 140.15 ps at tt, port skew 0.382 ns; own checks passed (floorplan 47 of 47)"
reset_arcs,NUM_QUEUES 8 mended (45ead10),closing stages (21_close_wires; no GDS),,,,,,,,,,,reset_arcs.rst,reset assertion paths timed; at 20_close_final ss 12.5 ns a_ready -0.444 and axil_phase -0.327 on those paths (flow/reset_paths.tcl); not signed off
reset_closure,NUM_QUEUES 8 mended (45ead10),closing stages (18_close_fast stopped on congestion; no GDS),,,,,,,,,,,reset_closure.rst,"freeze beside the core reset stage, axil_phase on a NAND bypass of its own, reset taps through repeaters; at 17_close_slow ss (flow/reset_paths.tcl) core reset +0.604 ns at 12.5 and +0.104 ns at 12.0, axil_phase +0.404 and -0.096 ns; not signed off"
leg_balance,NUM_QUEUES 8 mended (45ead10),sign-off (not recorded),-0.150,,,,-0.053,,0,583844,47.2,58929,closing_order.rst,"closing stages at 1a09cac on reset_closure's routing: SDC read after the SPEF, tree legs balanced with clkbuf_16, scan_in hold cells stepped within the ss slack; whole signoff run without --record: SIGNOFF FAIL, 25 passed: slew 0.85 ns on the root net, dout1[0] 32.13 fF, scan_out[7] -0.150 ns, shift-mode hold -0.053 ns at ff on axil_rready, port skew 0.639 ns, clock-pin slew 153.69 ps at tt; power 158.56 mW"
late_ports,NUM_QUEUES 8 mended (45ead10),closing stages (17_close_slow; stopped),,,,,,,,,,,closing_order.rst,"late port registers moved to earlier leaves (d832c8b) with the scan_in path edit ahead of that move: the ss budget written for the ff stage was 0.3 ns too high (-0.04 ns in a check); stopped"
closing_order,NUM_QUEUES 8 mended (45ead10),sign-off,0.100,0.000,,,0.005,,0,584631,47.2,59058,closing_order.rst,"parts in the order clock, tree, early skew, late, paths, repair; shift-mode hold step on AXI4-Lite inputs; make signoff-base --record at 3fab232: SIGNOFF FAIL, 27 passed, slack passed everywhere; failed electrical (9 diodes at 0.845 ns on the root net, dout1[0] 27.91 fF) and clocks (port skew 0.515 ns, clock-pin slew 229.5 ps at tt); power 158.84 mW; ECO round on it: 61 instances, --only slack at 12.0 ns -0.237 ns (core reset to u_ingress_b.crc_state) and -0.144 ns at axil_phase; figures taken out of signoff.csv"
closing_copies,NUM_QUEUES 8 mended (45ead10),sign-off,0.113,0.000,,,0.033,,0,584672,47.2,59037,closing_order.rst,"closing stages at 74de3aa on reset_closure's routing: diodes follow their leg load, late port registers on copies of earlier leaves, SRAM output nets over 80% of their limit rerouted with neighbours; make signoff-base --record: SIGNOFF FAIL, 28 passed, only clocks: clock-pin slew 150.8 ps at tt on 3 pins of u_queue_b.g_queue[1].entry[79]; port skew 0.475 ns, dout1[0] 27.45 fF, power 158.96 mW; own checks passed; ECO round on it (74 instances): --only slack at 12.0 ns -0.043 ns (core reset to u_ingress_b.crc_state[24]) and -0.117 ns at axil_phase; figures not kept in signoff.csv"
reset_taps,NUM_QUEUES 8 mended (45ead10),sign-off (stopped at DRC),,,,,,,,,,,closing_order.rst,"20_close_final of closing_copies again at 0d7724e with the reset-tap and leaf-split parts: clock-pin slew passed, slack passed; port skew 0.526 ns at ss (31 of 1,510 over) since the AXI4-Lite chain hung on clknet_2_1_0_clk_regs; dout1[0] 27.85 fF; ECO round on it: --only slack passed every mode and corner at 12.0 ns"
closing_diodes,NUM_QUEUES 8 mended (45ead10),sign-off (verdict not read),,,,,,,,,,,closing_order.rst,"20_close_final of closing_copies again at 707f979 with the leaf split and the SRAM-output diode removal, without the reset part; the machine stopped before the sign-off verdict was read and the build folder was lost; run rebuilt_base (reset_chains.rst) rebuilt the same database and signed it off"
reset_chains,NUM_QUEUES 8 mended (45ead10),sign-off (stopped at DRC),,,,,,,,,,,reset_chains.rst,"empty build at 707f979 and 3368a57; 20_close_final with the reset part (first repeater at the tapped driver, old first repeater a dummy load): AXI4-Lite stage +0.112 to -0.136 ns, core stage +0.143 to -0.060 ns at ss; make signoff-base --record stopped at DRC: clocks failed (port skew 0.507 ns at ss, 8 of 1,510 over; clock-pin slew 160.58 ps at tt at axil_phase), slack and electrical passed; ECO round on it: --only slack at 12.0 ns -0.044 ns (core reset to a clock gate enable) and -0.007 ns at axil_phase"
rebuilt_base,NUM_QUEUES 8 mended (45ead10),sign-off,0.111,0.000,,,0.033,,0,584775,47.2,59042,reset_chains.rst,"stages 2 to 19 of reset_chains; 20_close_final at a4e70bc without the reset part; make signoff-base --record: SIGNOFF PASS weald_iov, 29 passed, own checks passed; port skew 0.476 ns, clock-pin slew 144.48 ps at tt, power 158.98 mW; reset assertion paths at ss 12.5 ns core +0.111, axil_phase +0.370; ECO round on it failed eco/check_eco.tcl (router's antenna diode on clock_half_3_net) and --only slack at 12.0 ns read -0.037 ns (core reset to crc_state[24]) and -0.119 ns at axil_phase"
eco_trial_route,NUM_QUEUES 8 mended (45ead10),ECO rounds 1 and 2 on 13_route.odb (sign-off slack),,,0.047,0.000,-0.009,,,,,,eco_two_rounds.rst,"two rounds at 2105b74 on a copy of the base's 13_route.odb at 6 threads: round 1 read +0.052 ns after its repair on its own parasitics and -0.076 ns in sign-off's slack (core reset through the clear arc of u_ingress_b.skid_read_ptr, 7 endpoints); round 2 read the same -0.0763 ns on its extraction, and sign-off +0.047 ns after it; hold -0.009 ns in shift at ff on axil_bready, on a database without the closing stages"
eco_two_rounds,NUM_QUEUES 8 mended (45ead10),sign-off,,,-0.119,-0.119,0.034,,0,585440,,,eco_two_rounds.rst,"make eco at 35684f2 on the base rebuilt from an empty build at 2105b74 (as rebuilt_base): rounds 1 and 2, 91 of 59050 instances (0.15%), no flop, clock nets and cells kept (the router's diode ANTENNA_3996 taken off clock_half_3_net); make signoff-eco --record: SIGNOFF OPEN weald_iov_eco, 29 passed, open on output setup -0.119 ns at axil_phase (AXI4-Lite reset assertion, pending); core reset paths +0.057 ns; port skew 0.470 ns, clock-pin slew 144.47 ps, 163.64 mW; own checks passed"
