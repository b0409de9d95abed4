# Weald-IOV

Weald-IOV is the lockstep I/O voter of a dual-redundant safety computer's I/O bridge.
Two lockstep processor sides send the same outbound DMA writes and doorbells on their own 128-bit links.
The block stores each side's copy in its own bank of four 512 x 32 SRAMs, pairs the copies per device queue, compares every beat, and releases side A's copy on a 128-bit link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact for readout over AXI4-Lite.
It is one flat level, `weald_iov`, in sky130hd, at 80 MHz for the first stepping and 83.3 MHz by timing ECO for the second.

![routed layout](runs/routed.png)

The picture is the final database of run `close_channel`, the signed-off base revision (`runs/routed.png`, drawn by `make layout-image-routed` with `flow/layout_image.tcl`, cells and SRAMs without wiring). SRAM rows A and B stand over the south band, where the ingress, scheduler and release logic sit, with each column's link registers and slices along the south edge under it.

## Status

The base revision, `weald_iov` at 12.5 ns (80 MHz), is **signed off**: the whole `signoff run signoff/weald_iov.toml --record` on the final database of run `close_channel` ended `SIGNOFF PASS weald_iov: 29 passed` (frozen, rebuilt, levels, faults and record not applicable), with an empty pending list, and `make signoff-own` passed on the same database.
Run `close_channel` is run `close_round` (the first build on the outline fixed at RTL freeze, 3,555 x 1,778 um, and its closing round on the routed database) with the closing round's last stage run again: long-wire repeaters now go halfway along the routed wire, in the channel between SRAM columns that the wire takes, which took the last slew pin under the limit. `runs/close_channel.rst` gives the run, and `runs/close_round.rst` the closing round before it.
The ECO revision, `weald_iov_eco` at 12.0 ns (83.3 MHz), is **signed off**: one ECO round on the base's final database (run `eco_round_1`, 17 of 53,561 instances touched, no flop added, the tree, pins and SRAMs kept) and the whole `signoff run signoff/weald_iov_eco.toml --record` ended `SIGNOFF PASS weald_iov_eco: 30 passed` (rebuilt, levels, faults and record not applicable); our own checks passed on its database too. `runs/eco_round_1.rst` gives the paths it aimed at and what it changed, and `runs/eco.csv` the round's figures.
Both revisions' hand-off views were written by `make views` and `make views-eco` (16 files each, and the scan chain view since as the 17th), and `doc/integration.rst` is current with both.
**Release 1.0 is commit 48a3e4b.** In one clean checkout, with `build/` a link to an empty folder and an empty HOME, `make signoff` built the base from synthesis to GDS and signed it off in one piece at commit a0c1a94 (5 hours 49 minutes, `SIGNOFF PASS weald_iov: 29 passed`, our own checks passed, every database equal to run `close_channel`'s). The same checkout, fast-forwarded to 48a3e4b with no flow input changed, then ran `make signoff SIGNOFF_FLAGS=--release`, which now covers both revisions: make rebuilt no flow stage, the base's release run ended `SIGNOFF PASS weald_iov: 30 passed`, the ECO round gave run `eco_round_1`'s databases byte for byte, and the revision's release run ended `SIGNOFF PASS weald_iov_eco: 31 passed`; our own checks passed on both, and make exited 0 after 2 hours 4 minutes. `runs/release_1_0.rst` has the commands, times, the tool's lines and the released files' sums. A second clone at 48a3e4b rebuilt the base from an empty `build/` with `make gds` in 3 hours 42 minutes, and every database from the floorplan to `final.odb` equals the released one (`12_grt.odb` aside, which differs between builds while the routed database read from it is equal). Not done: one `make signoff` of both revisions from an empty `build/`, which takes the flow's time and about 2 hours more.
The derivative `weald_iov_lp`, the 83.3 MHz grade implemented afresh for lower power on the same outline, pins and SRAM places, meets **every target but its power goal**, and is **not signed off** on that goal. The last recorded run, `make signoff-lp THREADS=12 SIGNOFF_FLAGS=--record` on the fourth closing round of the third attempt (`runs/lp_closing.rst`), ended `SIGNOFF OPEN weald_iov_lp (not signed off): 28 passed; open: goals`. It read 147.98 mW against 145.0 mW, with the clock tree at 10.71 mW against 13.0. Setup was +0.052 ns at ss, hold +0.051 ns at ff, port skew 0.405 ns at ss and clock-pin slew 129.7 ps at tt, with no slew pin. Our own checks passed on the same database. Three attempts at the power goal have missed it, and it stays open in `signoff/pending` with what limits it: the SRAMs' 85.1 mW, 27.8 mW of repeaters on the wires between the fixed pins, the SRAMs and the logic, and a tree whose upper levels are `clkbuf_16` over millimetre nets. The first attempt (runs `lp_place_tree` and `lp_route_close`, flow at e2b72ba: kept placement repairs without `buf_1`, flops at drive 1, a tree sized for power without dummy loads) read 151.79 mW. The second (`runs/lp_clock_gates.rst`) gives 1,742 rarely loaded registers a clock gate from synthesis in place of their enable: the kit's `sdlclkp_4`, with its test enable on `scan_en`. The released synthesis still writes release 1.0's netlist byte for byte. The second attempt read 148.19 mW in sign-off's power check, 3.3 mW of it given back by a closing round that repaired slews with a 40% margin. The third keeps that build and closes it in four rounds, with the released closing round's edits and the round's own 20% margin. Its first round read 147.09 mW, the best figure of the three attempts, but missed setup and the clock targets. Its second round moved stray antenna diodes, slow tree nets' drivers and SRAM pin drivers (147.54 mW). Its third took out the balance buffers that the released tree edit had put on slow tree nets, split a slow tree net and gave registers on the tree's upper nets their own buffers. Its fourth delayed the leaves of the ingress units' input registers, which the released port-skew edit had not counted as port registers because of the hold cells ahead of them. **Release 1.1** adds the derivative to release 1.0's pair, and is made from a clean checkout's build without the release bars' pass (`runs/release_1_1.rst`). In a clone at b8dadca, with `build/` a link to an empty folder and an empty HOME, `make signoff-lp` built the derivative in one piece from synthesis to the fourth round's GDS (4 hours 25 minutes). The design that DEF gives, the netlists, the extracted parasitics and the GDS (apart from dates) equal run `lp_closing`'s. Its sign-off step stopped at once, since the command takes `--release` and `--record` only in separate runs, and its floorplan view check could not find the ECO revision's DEF. At 17b2602, which changed no flow input and gave the check a committed reference, the release run `signoff run signoff/weald_iov_lp.toml --release` and `make signoff-lp THREADS=6` (which rebuilt no stage) ran side by side in the same checkout. The release run ended `SIGNOFF FAIL weald_iov_lp (not signed off): 29 passed; failed: goals`, since `--release` allows nothing open and the power goal stays open. make's own sign-off run ended `SIGNOFF OPEN weald_iov_lp (not signed off): 29 passed; open: goals`, and our own checks passed. Every figure equals run `lp_closing`'s, and `lock` and `record` passed. `make views-lp` wrote the derivative's 17 views in the same checkout. Release 1.1's figures are those of commit b8dadca, judged at 17b2602. Release 1.0's pair is built as before: check out 48a3e4b or later with `build/` empty, and run `make signoff SIGNOFF_FLAGS=--release`, then `make views` and `make views-eco` (`runs/release_1_0.rst`).
Every figure that rests on SRAM timing or power uses the kit's typical-only Liberty with the plan's derate, and is an estimate.

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` (`runs/runs.csv` and one record a decisive run).
Sign-off figures are from the whole `signoff run signoff/weald_iov.toml` (base) and `signoff run signoff/weald_iov_eco.toml` (ECO revision) on the routed and streamed databases, and `runs/signoff.csv` holds the main ones of each.
The base, run `close_channel`, was built by the flow at these commits: stages 2 to 16 as in run `route_closure` (6eba437; stages 14 to 16 rerun with the `flow/route_eco.tcl` of afaa43d gave the same databases byte for byte), stages 17 to 20 as in run `close_round` (87abb0e), and stage 21, fill and GDS at a0c1a94. The ECO revision, run `eco_round_1`, is one ECO round on that database at a0c1a94, judged with the revision's configuration at 220abd3 and later.

| target | specification | base, 12.5 ns (`close_channel`) | ECO revision, 12.0 ns (`eco_round_1`) | derivative `weald_iov_lp`, 12.0 ns (`lp_closing`, third attempt, round 4; rebuilt equal for release 1.1 at b8dadca) | state |
|---|---|---|---|---|---|
| core clock | 12.5 ns, then 12.0 ns by timing ECO, at ss_100C_1v60 with 5% OCV, setup uncertainty 0.375 ns | met in func and shift at ss, tt and ff; worst setup +0.219 ns at ss in func | met in func and shift at ss, tt and ff; worst setup +0.066 ns at ss in func | met in func and shift at ss, tt and ff; worst setup +0.052 ns at ss in func, into the enable of a synthesis clock gate | met, all three |
| ECO budget | at most 3% of instances touched, no flop added, tree, pins and SRAMs kept | - | 17 of 53,561 instances (0.03%): 4 resized, 13 added; no flop, SRAM, pin, clock net or clock cell changed (`eco/check_eco.tcl`); sign-off `frozen` passes | not bound: a variant, built afresh | met |
| hold | 50 ps uncertainty | met at every corner in both modes, worst +0.038 ns at ff | met at every corner in both modes, worst +0.040 ns at ff | met at every corner in both modes, worst +0.051 ns at ff | met, all three |
| release rate | one beat per cycle, back to back across queues | 100% | 100% | 100% in gate-level simulation | met in RTL and gate-level simulation |
| latency | at most 10 cycles | 8 cycles, every sample | 8 cycles | 8 cycles in gate-level simulation | met in RTL and gate-level simulation |
| AXI4-Lite clock | half the core clock, divided and synchronous | clock gate on `clk`, generated clock `axil_clk`; crossings pass | the same | the same | built |
| scan | shift at 25 MHz on eight chains | eight chains of 986 flops; shift simulation 8 of 8 chains on the routed netlist; shift mode met at every corner | shift mode met at every corner; the chains are the base's | eight chains of 986 flops; shift simulation 8 of 8 on the routed netlist; the scan chain view equals the stitching report | met |
| clock gating | queue and descriptor state | 129 clock gates, each at the centre of its flops | the same cells | the same 129 gates, and 17 from synthesis on 1,742 rarely loaded registers | built |
| clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at tt | `clocks` passes at every corner in both modes: port skew 0.437 ns at ss, clock-pin slew 127.0 ps at tt; latency at ss 4.87 to 6.45 ns (port registers' mean 5.13 ns), tt 2.79 to 3.67 ns, ff 1.85 to 2.41 ns (`flow/clock_report.tcl`) | `clocks` passes: port skew 0.436 ns at ss, clock-pin slew 127.0 ps at tt | `clocks` passes at every corner in both modes: port skew 0.405 ns at ss, clock-pin slew 129.7 ps at tt; latency at ss 4.88 to 8.41 ns (port registers' mean 5.81 ns), tt 2.77 to 4.64 ns, ff 1.84 to 3.05 ns (`flow/clock_report.tcl`) | met, all three |
| port budgets | 5.4 ns in, 6.0 ns out on the links, 10 ns on AXI4-Lite and scan | met at every corner in both modes | met at every corner in both modes; setup from `scan_in` and to `scan_out` not timed in func (`constraints/weald_iov_eco_func.sdc`, with its proof), their hold and budgets kept | met at every corner in both modes, with the ECO revision's functional exceptions; `axil_phase` +0.560 ns at ss | met, all three |
| electrical | Liberty's and the SDC's slew and load limits | no slew, load or fanout pin over at any corner; `dout1` at most 20.45 fF against 27.56 fF | none over at any corner | none over at any corner | met, all three |
| outline | about 2:1 at 46% utilization, fixed at RTL freeze | 3,555 x 1,778 um, 46.3% of the core | the same outline | the same outline, die, pins and SRAM places (`make pin-compare-lp`) | met |
| pins | links and sideband on the south edge in the port block's order, the rest on the west | `flow/check_floorplan.tcl` on the final database, 47 of 47; `make pin-table` passed on this run's DEF | no pin moved (`eco/check_eco.tcl`) | `flow/check_floorplan.tcl` 47 of 47; every pin equal to the ECO revision's | met |
| layers | signals on met1 to met4, met4 and met5 power straps | no signal above met4, `routing` passes | `routing` passes | `routing` passes | met |
| static IR drop | 3% per rail with 6 mW per SRAM | 0.050% on VDD (0.90 mV), 0.047% on VSS; 153.8 mW from the workload run at 12.5 ns | 0.051% on VDD (0.92 mV); 158.2 mW from the workload run at 12.0 ns | 0.051% on VDD (0.92 mV) at 147.98 mW | met, estimate |
| equivalence | each ECO round proved equivalent to the frozen RTL | `equiv`: the routed netlist proved equal to the synthesized one at every output, register and SRAM input, with scan held low; `rtl`: equal to the RTL by proof except 98 of 24,616 compare points (queue-number and start-slot register bits that are only ever loaded with 0), which rest on 64 random runs of 20,000 cycles with no difference (`runs/equivalence.rst`) | `equiv` against the base's synthesized netlist proved every point (the configuration compared the round's netlist with itself until the run of `runs/equivalence.rst`); `rtl` as in the base, the same 98 points on random cycles; `frozen` finds no logic change | `equiv` against the synthesized netlist proved every point; `rtl` as in the base | proved but for 98 points on random cycles, both |
| DRC, LVS, antennas | clean | 0 DRC, LVS clean, 0 antenna; the kit's density rules passed in a DRC run of their own after the release (`runs/release_1_0.rst`) | the same | 0 DRC with the density rules, LVS clean, 0 antenna | met, both |
| size | about 36,000 cells | 40,594 cells synthesized, 38,844 logic cells; 53,553 placed with the tree, repair, closing round and diodes; cell area 526,297 um2 | 13 cells more | 55,678 placed cells (9,848 repeaters, 2,016 clock-tree cells, 2,641 hold delay cells, 5,777 diodes), cell area 551,286 um2, 46.6% of the core | near plan |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8`, 2,276,308 um2 | the same, not moved | the same eight, in the same places | built |
| power | the derivative: at most 145.0 mW, clock tree at most 13.0 mW, on the workload at 12.0 ns | 153.8 mW at 12.5 ns | 158.2 mW, clock tree 18.8 mW | 147.98 mW: SRAMs 85.1, repeaters 27.8, clock tree 10.7, flops 11.8, other logic 10.9, hold cells 1.7; the third attempt's first round read 147.09 mW, the best of three attempts but on a database that missed setup and the clock targets (first 151.79, second 148.19; `runs/lp_closing.rst`) | clock tree met, total **missed** on the derivative after three attempts |

Run `close_round` (87abb0e), the same build before stage 21 was run again, ended `SIGNOFF FAIL` on one slew pin at ss (`wire19049/A`, 0.770 ns). Run `route_closure` (6eba437), before the closing round, ended `SIGNOFF FAIL` on 8 `scan_in` setup paths at ss (-0.524 ns), 59 slew pins at ss, 3 load pins, 0.553 ns of port-register skew and 199.7 ps of clock-pin slew at tt. Run `route_repair` (ec75d11), on the first outline, had 990 slew pins at ss, 78 load pins and hold misses of up to 44 ps.
The base timed at 12.0 ns with its own SDC (`flow/timing_report.tcl` in `make signoff`) gives WNS -0.281 ns over 41 endpoints at ss, led by `scan_in` paths and the release unit's entry registers; the ECO round closed the internal ones, and the revision's SDC takes the scan paths' setup out of func mode.

## Using it

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants and coverage), the four-state reset simulation, the flow through global placement with its own checks, the floorplan and scan target check, and the sign-off command's early checks on the placed database.

| target | what it does |
|---|---|
| `make sim` | the top-level testbench, every run, in Verilator |
| `make sim4` | a short four-state reset simulation in Icarus |
| `make model` | the Murphi models of pairing and scheduling (rumur, outside CI) |
| `make synth`, `make place` | the flow through synthesis and placement |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make cts`, `make route`, `make gds` | the flow through the clock tree, detailed routing and the GDS |
| `make route-eco` | the repair on the routed database at ss, ff and tt, rerouting only the changed nets |
| `make route-close` | the closing round on the routed database: the edits of `flow/close_edits.tcl` and a repair at ss, hold at ff and tt, then slew and load again at ss |
| `make signoff` | both revisions: rebuilds the base to GDS, runs `signoff` whole and then our own checks on it, then the ECO rounds with their check, `signoff` on the revision and our own checks on it; every step runs, and it fails where any fails (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff-base` | the base's part of `make signoff` alone |
| `make views`, `make views-eco` | the hand-off views of each revision (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) |
| `make pin-table` | the south and west pin table of the integration notes, checked against the floorplan's order |
| `make eco` | the 83.3 MHz revision's ECO rounds on the routed base (`ECO_ROUNDS`, one round unless set), with its own check against the base (`make eco-check`; `make eco-check-bad` shows it failing on three bad databases) |
| `make signoff-eco` | the ECO revision's part of `make signoff` alone: the rounds on the base's final database (built first if needed), their check, `signoff` on `signoff/weald_iov_eco.toml`, then our own checks on the revision's database |
| `make eco-paths`, `make eco-table` | each round's setup paths at 12.0 ns before and after it, and `runs/eco.csv` from each round's check and sign-off runs |
| `make lp`, `make lp-place`, `make lp-cts`, `make lp-global-route`, `make lp-route` | the derivative `weald_iov_lp` in `build/lp`: the released synthesis with the clock gates of `flow/lp/clock_gates.txt`, the released flow's stages 2 to 6, its own placement, tree, hold and global-route stages at 12.0 ns, detailed routing, and four closing rounds with the ECO round's script (`LP_ROUNDS`), each with edits ahead of its repair (`LP_CLOSE_EDITS`, `LP_CLOSE_EDITS_N` in `flow/lp.mk`): the released closing round's, then the derivative's own. The second and third rounds start with a session that moves stray antenna diodes, slow tree nets' drivers and far SRAM pin drivers (`flow/lp/close_prepare.tcl`); the third's also takes out the released tree edit's balance buffers, splits a slow tree net and buffers registers on the tree's upper nets (`flow/lp/close_balance.tcl`). The fourth delays the leaves of early port registers (`flow/lp/close_port_early.tcl`) |
| `make signoff-lp` | the derivative's sign-off: `signoff run signoff/weald_iov_lp.toml`, our own checks on its database, the floorplan view check and its scan chain view |
| `make views-lp` | the derivative's hand-off views, as `make views` |
| `make power-estimate` | power of a stage database on the workload's simulated activity (`POWER_DB`, `POWER_RC` placement or global_route, `POWER_OUT`) |
| `make power-table`, `make power-bad` | a sign-off instance table by group, and the power scripts failing on bad inputs |
| `make scan-view-base`, `make scan-view-eco`, `make scan-view-lp` | each revision's scan chain view, traced from its final database and held to the stitching report (`make scan-view-bad` shows it failing on three bad databases); `make views` writes it too |
| `make pin-compare PIN_COMPARE_DEF=FILE` | a variant's DEF or database held to the ECO revision's die, pins, supply pins and SRAM places, read from `doc/weald_iov_eco_floorplan.def` (`make pin-compare-bad` shows it failing) |
| `make pin-reference`, `make pin-reference-check` | that reference, cut from the ECO revision's final DEF (`build/eco/final/final.def`), and the check that the committed copy is what the target writes (it fails on a moved pin) |
| `make ci` | what CI runs |

Tools: the `signoff` command (the project's sign-off, installed on the machine), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the sky130A kit with `sky130_sram_macros` under `$PDK_ROOT`.
`make model` needs Debian's `rumur`.
`build/` holds every generated file and can be a link to a cache folder.

`make signoff` runs outside CI. At commit a0c1a94, when it covered the base alone, it ran once in one piece from a clean checkout with `build/` empty (a link to an empty folder) and an empty HOME: it took 5 hours 49 minutes, of which the flow from synthesis to GDS took 4 hours 49 minutes beside the ECO round, both revisions' sign-off runs and a CI run on the same machine, and it ended `SIGNOFF PASS weald_iov: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` with our own checks passed and make's exit 0 (`runs/close_channel.rst`). At 48a3e4b, in the same checkout with the flow up to date, `make signoff SIGNOFF_FLAGS=--release` took 2 hours 4 minutes for both revisions' sign-off parts (`runs/release_1_0.rst`).
`make signoff-lp` from an empty `build/` took 4 hours 25 minutes for the derivative's flow, and its sign-off run about an hour at `-j 6` beside the release run (`runs/release_1_1.rst`).
The flow pins its thread counts (`FLOW_PLACE_THREADS` 4 through global route, `FLOW_ROUTE_THREADS` 8 after), since a run repeats exactly only at the same count. On this machine, stage 21 with fill and GDS took 18 minutes; in the release run at `-j 8`, the base's whole sign-off took 48 minutes and our own checks 7, the ECO round with its GDS and check 14, the revision's whole sign-off 46 and our own checks on it 9.
After the sign-off command, it runs our own checks of the targets that the command does not measure: the floorplan and scan check on the final database (outline, utilization of cells, taps and SRAMs over the core, pin sides and the south edge's order, SRAM rows, chains, routing layers), clock insertion delay and skew by group at each corner with the command's extracted parasitics (`flow/clock_report.tcl`), setup at the ECO revision's 12.0 ns at ss as a figure (`flow/timing_report.tcl`), the scan shift simulation through all eight chains of the routed netlist, and the four-state reset simulation.
The SDC sets no transition limit on clock paths alone, so there is no clock-path slew script of our own, and the command's own clock-pin slew check applies.

## Documents

- `doc/plan.rst`, the plan: units, pipeline, sizes, memories, clocks, budgets and floorplan
- `doc/interface.rst`, the specification of everything seen at the ports and registers
- `doc/design_review.rst`, the plan review's cases, the review of the routed layout, and what covers each
- `doc/integration.rst`, the integration notes: outline, pins, supplies, clocks, resets, budgets, scan and the timing views
- `doc/model.rst`, the Murphi models and what they found
- `doc/verification.rst`, the testbench's runs
- `runs/`, the run table and the records of runs that decided something

## Continuous integration

`bash .ci/run` runs `make ci`. On a clean clone at commit 7fc7560, with an empty HOME and `make ci THREADS=3`, it took 35 minutes beside a flow run and a DRC run, and ended `ci: 7 passed, 0 failed`: function checks (design, bench, mutants and coverage pass; two mutant survivors are argued unobservable in `doc/verification.rst`), the four-state reset check, the flow through detailed placement, the placed-database and floorplan checks, and the early sign-off checks.
Gate-level simulation and everything after placement stay outside CI, in `make signoff`.
