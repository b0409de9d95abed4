# Weald-IOV

Weald-IOV is the lockstep I/O voter of a dual-redundant safety computer's I/O bridge.
Two lockstep processor sides send the same outbound DMA writes and doorbells on their own 128-bit links.
The block stores each side's copy in its own bank of four 512 x 32 SRAMs, pairs the copies per device queue, compares every beat, and releases side A's copy on a 128-bit link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact for readout over AXI4-Lite.
It is one flat level, `weald_iov`, in sky130hd, at 80 MHz for the first stepping and 83.3 MHz by timing ECO for the second.
A derivative, `weald_iov_lp`, implements the 83.3 MHz grade afresh for lower power on the same outline, pins and SRAM places.

![routed layout](runs/routed.png)

The picture is the final database of run `rebuilt_base`, the base revision signed off on the current RTL, drawn by `make layout-image-routed` (`flow/layout_image.tcl`, cells and SRAMs without wiring).
SRAM rows A and B stand over the south band, where the ingress, scheduler and release logic sit, with each column's link registers and slices along the south edge under it.

## Status

| revision | clock | verdict | run | figures from | open items |
|---|---|---|---|---|---|
| `weald_iov`, base, release 1.0 | 12.5 ns (80 MHz) | **signed off** on the earlier RTL, `SIGNOFF PASS weald_iov: 30 passed` in release 1.0's `--release` run, our own checks passed | `close_channel` | a0c1a94, released at 48a3e4b | carries the two RTL faults and the untimed reset assertion paths below |
| `weald_iov_eco`, ECO revision, release 1.0 | 12.0 ns (83.3 MHz) | **signed off** on the earlier RTL, `SIGNOFF PASS weald_iov_eco: 31 passed` in release 1.0's `--release` run, our own checks passed | `eco_round_1` | a0c1a94, released at 48a3e4b | as the base |
| `weald_iov`, base, current RTL and constraints | 12.5 ns (80 MHz) | **signed off**: `SIGNOFF PASS weald_iov: 29 passed` in the recorded run, our own checks passed; not released | `rebuilt_base` | a4e70bc | none |
| `weald_iov_eco`, ECO revision, current RTL and constraints | 12.0 ns (83.3 MHz) | **not signed off**: `SIGNOFF OPEN weald_iov_eco: 29 passed` in the recorded run, open on one reset assertion path in `slack`, our own checks passed; not released | `eco_two_rounds` | 35684f2 | AXI4-Lite reset's assertion path at `axil_phase`, -0.119 ns at ss (`weald_iov_eco:slack:output_setup/func/ss_100C_1v60`) |
| `weald_iov_lp`, derivative, release 1.1 | 12.0 ns (83.3 MHz) | **not signed off**, release 1.1's verdict: `SIGNOFF OPEN` on the power goal alone (29 passed), `SIGNOFF FAIL` under `--release` | `lp_closing`, built again for release 1.1 | b8dadca, judged at 17b2602 | power goal, `weald_iov_lp:goals:power_mw` |
| `weald_iov_lp`, fourth attempt | 12.0 ns (83.3 MHz) | **not signed off**: `SIGNOFF OPEN` on one slew pin at ss (28 passed), with the power goal met at 144.42 mW | `lp_closing_edits` | the commit that adds `runs/lp_closing_edits.rst` | one slew pin at ss, `weald_iov_lp:electrical:slew/*/ss_100C_1v60`; not released |

The RTL was mended after release 1.0 in two places: two skew timeouts in one cycle are now ranked side A before side B, as the specification ranks causes, and STATUS bit 31, which gates every core-register access, now rises on the edge on which the core domain leaves reset rather than one `clk` edge later.
The constraints now also time a reset's assertion through the registers' clear and preset arcs, which the timer had left out of every check, so sign-off had not timed the paths from one domain's reset into the other's registers.
Release 1.0's two revisions, release 1.1 and every run of `weald_iov_lp` carry the earlier RTL with both faults and were judged without those paths.
The current RTL is laid out by `make signoff` as it stands, from an empty `build/` ([`runs/reset_chains.rst`](runs/reset_chains.rst)).
Its base, run `rebuilt_base`, is signed off: `SIGNOFF PASS weald_iov: 29 passed` with setup +0.111 ns at ss, hold +0.033 ns at ff, port skew 0.476 ns, clock-pin slew 144.48 ps at tt and 158.98 mW, and our own checks passed.
The reset assertion paths are timed there and met at every corner: at ss the core reset's worst setup is +0.111 ns (into a clock gate's enable) and the AXI4-Lite reset's +0.370 ns at `axil_phase`.
The reset-tap part of `flow/close_edits.tcl` (`CLOSE_PARTS` part `reset`), which clocked the two second stages through taps of their own, stays in the tree, but no session of the flow runs it; the flow at commit 3368a57 runs it in the last slow session (run `reset_chains`), where it moved port skew to 0.507 ns.
The ECO revision is not signed off on the current RTL.
Two ECO rounds on that base, run `eco_two_rounds` ([`runs/eco_two_rounds.rst`](runs/eco_two_rounds.rst)), touch 91 of 59,050 instances (0.15%), add no flop and keep every clock net, clock cell, SRAM and pin.
Its whole recorded sign-off ends `SIGNOFF OPEN weald_iov_eco: 29 passed` with DRC, LVS and antennas clean, port skew 0.470 ns, clock-pin slew 144.47 ps at tt, hold +0.034 ns and 163.64 mW, and our own checks passed.
The core reset's assertion paths meet at 12.0 ns (setup +0.057 ns at ss), but the AXI4-Lite reset's path to `axil_phase` misses by -0.119 ns at ss.
Its second stage is clocked 0.10 ns after `clk`'s mean arrival, the port's reference, by the tree that the ECO keeps, and no cell swap on the path closes it (the best, the second stage one size down, leaves -0.073 ns), so it stands in `signoff/pending` as a miss.
So the last signed-off ECO revision is release 1.0's, of commit 48a3e4b with the earlier RTL: it carries both RTL faults and was judged without the reset assertion paths.

`weald_iov_lp` is not signed off.
Release 1.1 is its released build: it reads 147.98 mW against the power goal of 145.0 mW after three attempts, and every other check of its sign-off passes.
The fourth attempt rebuilds its placement along the data flow ([`runs/lp_data_flow.rst`](runs/lp_data_flow.rst)) and its clock tree from the floorplan ([`runs/lp_tree_design.rst`](runs/lp_tree_design.rst)).
It closes in three rounds: one without edits ([`runs/lp_fourth_attempt.rst`](runs/lp_fourth_attempt.rst)), then two that start with edits judged on the routed wires, namely repeaters along long wires, clock leaves up a size or doubled, and SRAM pin drivers moved back ([`runs/lp_closing_edits.rst`](runs/lp_closing_edits.rst)).
Its whole recorded sign-off reads 144.42 mW, with the clock tree at 9.82 mW, setup +0.283 ns at ss, hold +0.048 ns, port skew 0.382 ns and clock pins at most 140.15 ps at tt; DRC, LVS and antennas are clean, and our own checks pass.
One slew pin at ss is still over: 0.7635 ns against 0.75 ns, on a net whose wire lies wholly in an SRAM row's band, where the edits place no repeater.
It stands in `signoff/pending`, so the verdict is `SIGNOFF OPEN` on that pin and not on the power goal alone, and release 1.1 stands until a build of the fourth attempt signs off.

Every figure that rests on SRAM timing or power uses the kit's typical-only Liberty with the plan's derate, and is an estimate.
How each verdict was reached is summarized in [`runs/history.rst`](runs/history.rst), and [`runs/README.rst`](runs/README.rst) lists the run table and every run record.

## Targets and results

Figures come from the whole sign-off run on each revision's final database (`signoff run signoff/NAME.toml`) and from our own checks, on the runs named in the header.
[`runs/signoff.csv`](runs/signoff.csv) holds the main figures of each revision and [`runs/runs.csv`](runs/runs.csv) has one line a run.
The base and ECO columns below are release 1.0's runs `close_channel` and `eco_round_1`, on the earlier RTL; `runs/signoff.csv` holds the figures of runs `rebuilt_base` and `eco_two_rounds` on the current RTL, summarized under Status.
The derivative's column is run `lp_closing` (third attempt, fourth closing round), which release 1.1 rebuilt equal at b8dadca.

| target | specification | base, 12.5 ns | ECO revision, 12.0 ns | `weald_iov_lp`, 12.0 ns | state |
|---|---|---|---|---|---|
| core clock | 12.5 ns, then 12.0 ns by timing ECO, at ss_100C_1v60 with 5% OCV, setup uncertainty 0.375 ns | met in func and shift at ss, tt and ff, worst setup +0.219 ns at ss | met likewise, +0.066 ns at ss | met likewise, +0.052 ns at ss into the enable of a synthesis clock gate | met, all three |
| ECO budget | at most 3% of instances touched, no flop added, tree, pins and SRAMs kept | - | 17 of 53,561 instances (0.03%), 4 resized and 13 added, no flop, SRAM, pin, clock net or clock cell changed (`eco/check_eco.tcl` and sign-off's `frozen`) | not bound, a variant built afresh | met |
| hold | 50 ps uncertainty | met at every corner in both modes, worst +0.038 ns at ff | worst +0.040 ns at ff | worst +0.051 ns at ff | met, all three |
| release rate | one beat per cycle, back to back across queues | 100% | 100% | 100% in gate-level simulation | met in RTL and gate-level simulation |
| latency | at most 10 cycles | 8 cycles, every sample | 8 cycles | 8 cycles in gate-level simulation | met in RTL and gate-level simulation |
| AXI4-Lite clock | half the core clock, divided and synchronous | clock gate on `clk`, generated clock `axil_clk`, crossings pass | the same | the same | built |
| scan | shift at 25 MHz on eight chains | eight chains of 986 flops, shift simulation 8 of 8 on the routed netlist, shift mode met at every corner | shift mode met at every corner, the base's chains | as the base, and the scan chain view equals the stitching report | met |
| clock gating | queue and descriptor state | 129 clock gates, each at the centre of its flops | the same cells | the same 129, and 17 from synthesis on 1,742 rarely loaded registers | built |
| clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at tt | port skew 0.437 ns at ss, clock-pin slew 127.0 ps at tt | 0.436 ns, 127.0 ps | 0.405 ns, 129.7 ps | met, all three, `clocks` passing at every corner in both modes (insertion delays in [`doc/integration.rst`](doc/integration.rst)) |
| port budgets | 5.4 ns in, 6.0 ns out on the links, 10 ns on AXI4-Lite and scan | met at every corner in both modes | met, with setup from `scan_in` and to `scan_out` not timed in func (`constraints/weald_iov_eco_func.sdc` gives the proof) | met, with the ECO revision's exceptions, `axil_phase` +0.560 ns at ss | met, all three |
| electrical | Liberty's and the SDC's slew and load limits | no slew, load or fanout pin over at any corner, `dout1` at most 20.45 fF against 27.56 fF | none over | none over | met, all three |
| outline | about 2:1 at 46% utilization, fixed at RTL freeze | 3,555 x 1,778 um, 46.3% of the core | the same | the same die, pins and SRAM places (`make pin-compare-lp`) | met |
| pins | links and sideband on the south edge in the port block's order, the rest on the west | `flow/check_floorplan.tcl` 47 of 47 on the final database, `make pin-table` passed | no pin moved (`eco/check_eco.tcl`) | 47 of 47, every pin equal to the ECO revision's | met |
| layers | signals on met1 to met4, met4 and met5 power straps | no signal above met4, `routing` passes | `routing` passes | `routing` passes | met |
| static IR drop | 3% per rail with 6 mW per SRAM | 0.050% on VDD (0.90 mV), 0.047% on VSS | 0.051% on VDD (0.92 mV) | 0.051% on VDD (0.92 mV) | met, estimate |
| equivalence | each ECO round proved equivalent to the frozen RTL | `equiv` proves the routed netlist equal to the synthesized one, `rtl` proves it equal to the RTL except 98 of 24,616 compare points, which rest on 64 random runs of 20,000 cycles ([`runs/equivalence.rst`](runs/equivalence.rst)) | `equiv` against the base's synthesized netlist proves every point, `frozen` finds no logic change | `equiv` proves every point | proved but for 98 points on random cycles |
| DRC, LVS, antennas | clean | 0 DRC with the kit's density rules (run on their own after release 1.0), LVS clean, 0 antenna | the same | 0 DRC with the density rules, LVS clean, 0 antenna | met, all three |
| size | about 36,000 cells | 40,594 cells synthesized (38,844 logic cells), 53,553 placed with the tree, repair, closing round and diodes, cell area 526,297 um2 | 13 cells more | 55,678 placed (9,848 repeaters, 2,016 clock-tree cells, 2,641 hold delay cells, 5,777 diodes), cell area 551,286 um2, 46.6% of the core | near plan |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8`, 2,276,308 um2 | the same, not moved | the same eight in the same places | built |
| power | the derivative at most 145.0 mW, its clock tree at most 13.0 mW, on the workload at 12.0 ns | 153.8 mW at 12.5 ns | 158.2 mW, clock tree 18.8 mW | **147.98 mW**, clock tree 10.71 mW (SRAMs 85.1, repeaters 27.8, flops 11.8, other logic 10.9, hold cells 1.7) | clock tree met, total **missed** on the derivative |

## Building the releases

Release 1.0 is commit 48a3e4b and holds the base and the ECO revision.
Check out 48a3e4b, or any later commit, with `build/` empty and run

    make signoff SIGNOFF_FLAGS=--release
    make views
    make views-eco

`make signoff` builds the base from synthesis to GDS, runs the sign-off command and our own checks on it, then the ECO rounds with their check, the sign-off command and our own checks on the revision.
In release 1.0's build both release runs ended `SIGNOFF PASS` and make exited 0.
At later commits the views also hold the scan chain view as a 17th file, and `drc` includes the density rules.
[`runs/release_1_0.rst`](runs/release_1_0.rst) has the commands, the times, the tool's lines and the released files' sums.

Release 1.1 is commit 6cbe473.
It adds `weald_iov_lp`, whose figures come from commit b8dadca, and keeps release 1.0's pair as it was released.
In a clean checkout of 6cbe473 with `build/` empty, run

    make signoff-lp
    signoff run signoff/weald_iov_lp.toml --release
    make views-lp

`make signoff-lp` builds the derivative from synthesis to the fourth closing round's GDS, then runs the sign-off command without flags, our own checks, the floorplan view check and the scan chain view.
Its sign-off ends `SIGNOFF OPEN` on the power goal, and the release run ends `SIGNOFF FAIL` on that goal alone, because `--release` allows nothing open.
Note that the sign-off command takes `--release` and `--record` only in separate runs.
Release 1.1's record built the derivative this way at b8dadca and judged it at 17b2602, and no flow stage input differs between either commit and 6cbe473 ([`runs/release_1_1.rst`](runs/release_1_1.rst)).
The three commands have not been run together in one clean checkout of 6cbe473.

## Using it

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants and coverage, with the readout bench) and its `faults` check, which shows the readout bench failing on a copy of the RTL with a fault in the readout handshake, the four-state reset simulation, the flow through placement with its own checks, the floorplan and scan target check, and the sign-off command's early checks on the placed database.

| target | what it does |
|---|---|
| `make sim` | the top-level testbench, every run, then the readout bench (`tests/weald_iov_readout_tb.sv`), in Verilator |
| `make sim4` | a short four-state reset simulation in Icarus |
| `make model` | the Murphi models of pairing and scheduling (rumur, outside CI) |
| `make synth`, `make place` | the flow through synthesis and placement |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make cts`, `make route`, `make gds` | the flow through the clock tree, detailed routing and the GDS |
| `make route-eco` | repair on the routed database at ss, ff and tt, rerouting only the changed nets |
| `make route-close` | the closing round on the routed database: the edits of `flow/close_edits.tcl` and a repair at ss, hold at ff and tt, then slew and load again at ss |
| `make signoff` | both revisions: the base rebuilt to GDS, `signoff` whole and our own checks, then the ECO rounds with their check, `signoff` and our own checks on the revision; every step runs, and it fails where any fails (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff-base` | the base's part of `make signoff` alone |
| `make views`, `make views-eco` | the hand-off views of each revision (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, scan chain view) |
| `make pin-table` | the south and west pin table of the integration notes, checked against the floorplan's order |
| `make eco` | the 83.3 MHz revision's ECO rounds on the routed base (`ECO_ROUNDS`, rounds 1 and 2 unless set), with their check against the base (`make eco-check`, and `make eco-check-bad` showing it failing on four bad databases) |
| `make signoff-eco` | the ECO revision's part of `make signoff` alone, building the base's final database first if needed |
| `make eco-paths`, `make eco-table` | each round's setup paths at 12.0 ns before and after it, and `runs/eco.csv` from each round's check and sign-off runs |
| `make lp`, `make lp-place`, `make lp-cts`, `make lp-global-route`, `make lp-route` | the derivative in `build/lp`: the released synthesis with the clock gates of `flow/lp/clock_gates.txt`, the released stages 2 to 6, its own placement (anchors of `flow/lp/anchors.tcl`), designed clock tree (`flow/lp/tree.tcl`), hold and global route at 12.0 ns, routing, and three closing rounds with the ECO round's script (`LP_ROUNDS`), the later two starting with the edits of `flow/lp/routed_edits.tcl` on the clock list of `flow/lp/clock_leaves.tcl` |
| `make signoff-lp` | the derivative's sign-off: `signoff run signoff/weald_iov_lp.toml`, our own checks, the floorplan view check and its scan chain view |
| `make views-lp` | the derivative's hand-off views, as `make views` |
| `make power-estimate` | power of a stage database on the workload's simulated activity (`POWER_DB`, `POWER_RC` placement or global_route, `POWER_OUT`) |
| `make power-table`, `make power-bad` | a sign-off instance table by group, and the power scripts failing on bad inputs |
| `make repeater-table`, `make repeater-table-bad` | repeaters classed by the net they serve and joined with a power table (`REPEATER_DB`, `REPEATER_POWER`, `REPEATER_OUT`), and the table failing on bad inputs |
| `make lp-switched-wire` | a placed database's signal wire weighted by the workload's toggles (`WIRE_DB`, `WIRE_SAIF`) |
| `make scan-view-base`, `make scan-view-eco`, `make scan-view-lp` | each revision's scan chain view, traced from its final database and held to the stitching report (`make scan-view-bad` shows it failing on three bad databases) |
| `make pin-compare PIN_COMPARE_DEF=FILE` | a variant's DEF or database held to the ECO revision's die, pins, supply pins and SRAM places, read from `doc/weald_iov_eco_floorplan.def` (`make pin-compare-bad` shows it failing) |
| `make pin-reference`, `make pin-reference-check` | that reference cut from the ECO revision's final DEF (`build/eco/final/final.def`), and the check that the committed copy is what the target writes, which fails on a moved pin |
| `make ci` | what CI runs |

The flow pins its thread counts (`FLOW_PLACE_THREADS` 4 through global route, `FLOW_ROUTE_THREADS` 8 after), since a run repeats exactly only at the same count.
`build/` holds every generated file and can be a link to a cache folder.
`make signoff` and `make signoff-lp` take hours and run outside CI.
From an empty `build/` the base's flow took 3 hours 42 minutes at 48a3e4b and the derivative's 4 hours 25 minutes at b8dadca, and each revision's whole sign-off run takes about an hour.

## Tools and sign-off

The project needs these tools:

- `signoff`, the sign-off command installed on the machine (`signoff help` describes its checks)
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout
- the sky130A kit with `sky130_sram_macros` under `$PDK_ROOT`
- Debian's `rumur`, for `make model` only

Only `SIGNOFF PASS` is signed off.
`SIGNOFF OPEN` means that everything that failed stands in `signoff/pending`, and `--release` fails on any such row.

After the sign-off command, make runs our own checks of the targets that the command does not measure (`make signoff-own`).
They are the floorplan and scan check on the final database (outline, utilization of cells, taps and SRAMs over the core, pin sides and the south edge's order, SRAM rows, chains, routing layers), clock insertion delay and skew by group at each corner with the command's extracted parasitics (`flow/clock_report.tcl`), setup at the ECO revision's 12.0 ns at ss as a figure (`flow/timing_report.tcl`), the scan shift simulation through all eight chains of the routed netlist, and the four-state reset simulation.
The SDC sets no transition limit on clock paths alone, so there is no clock-path slew script of our own, and the command's own clock-pin slew check applies.

## Documents

- [`doc/plan.rst`](doc/plan.rst), the plan: units, pipeline, sizes, memories, clocks, budgets and floorplan
- [`doc/interface.rst`](doc/interface.rst), the specification of everything seen at the ports and registers
- [`doc/design_review.rst`](doc/design_review.rst), the plan review's cases, the review of the routed layout, and what covers each
- [`doc/integration.rst`](doc/integration.rst), the integration notes: outline, pins, supplies, clocks, resets, budgets, scan, the timing views and the derivative
- [`doc/model.rst`](doc/model.rst), the Murphi models and what they found
- [`doc/verification.rst`](doc/verification.rst), the testbench's runs
- [`runs/README.rst`](runs/README.rst), the run table and the records of runs that decided something, with [`runs/history.rst`](runs/history.rst) for the path to each verdict and [`runs/release_1_0.rst`](runs/release_1_0.rst) and [`runs/release_1_1.rst`](runs/release_1_1.rst) for the releases

## Continuous integration

CI runs `bash .ci/run` on a clean clone, which calls `make ci THREADS=8`, and `make ci` runs `scripts/ci.sh`.
The last recorded CI run, `bash .ci/run` on a clean clone at commit c997910 with an empty HOME, took 32 minutes beside a closing round and ended `ci: 7 passed, 0 failed` ([`runs/history.rst`](runs/history.rst)).
Gate-level simulation and everything after placement stay outside CI, in `make signoff`.
