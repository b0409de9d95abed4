# Weald-IOV

Weald-IOV is the lockstep I/O voter of a dual-redundant safety computer's I/O bridge.
Two lockstep processor sides send the same outbound DMA writes and doorbells on their own 128-bit links.
The block stores each side's copy in its own bank of four 512 x 32 SRAMs, pairs the copies per device queue, compares every beat, and releases side A's copy on a 128-bit link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact for readout over AXI4-Lite.
It is one flat level, `weald_iov`, in sky130hd, at 80 MHz for the first stepping and 83.3 MHz by timing ECO for the second.

![routed layout](runs/routed.png)

The picture is the final database of run `close_round` (`runs/routed.png`, drawn by `make layout-image-routed` with `flow/layout_image.tcl`, cells and SRAMs without wiring). SRAM rows A and B stand over the south band, where the ingress, scheduler and release logic sit, with each column's link registers and slices along the south edge under it.

## Status

The design is **not signed off**.
The RTL is frozen (see the plan's RTL freeze section).
The current layout, run `close_round`, is run `route_closure` (the first build on the outline fixed at RTL freeze, 3,555 x 1,778 um) taken on by a closing round of five stages on its routed database, then filled and streamed. Its whole `signoff run signoff/weald_iov.toml --record` ended `SIGNOFF FAIL` on `electrical` alone (28 passed); the pending list now holds that miss, so a whole run would end `SIGNOFF OPEN`. The run's main figures are in `runs/signoff.csv`.
Setup and hold are met at ss, tt and ff in both modes, the clock checks pass (port-register skew and clock-pin slew), and DRC, LVS, antennas, IR drop, power and equivalence pass.
One pin is still over the slew limit at ss: `wire19049/A` at 0.770 ns against 0.75 ns, on a net that crosses SRAM row A. It stands in `signoff/pending`, and `runs/close_round.rst` gives what each stage of the closing round did and why.
The 83.3 MHz ECO revision has its scripts, its own functional SDC, sign-off configuration and own check; a trial round on an earlier database of this closing round ran through every step, but no round has run on this base.
`make signoff` has not been run in one piece from a clean checkout.
Every figure that rests on SRAM timing or power uses the kit's typical-only Liberty with the plan's derate, and is an estimate.

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` (`runs/runs.csv` and one record a decisive run), at the commit given.
Sign-off figures are from `signoff run signoff/weald_iov.toml` on the routed and streamed database, and `runs/signoff.csv` holds the main ones.
Run `close_round` was built by the flow at commit 87abb0e: stages 2 to 16 as in run `route_closure` (commit 6eba437; rerun with the `flow/route_eco.tcl` of commit afaa43d, stages 14 to 16 gave the same databases byte for byte), stages 17 to 21 and fill at 87abb0e.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, first stepping | 12.5 ns at ss_100C_1v60 with 5% OCV, setup uncertainty 0.375 ns | met in func and shift at ss, tt and ff; worst setup +0.225 ns at ss in func | `close_round`, 87abb0e | met |
| core clock, ECO revision | 12.0 ns, same uncertainties | base at 12.0 ns: -0.300 ns at ss (`flow/timing_report.tcl` with sign-off's parasitics), TNS -2.77 ns over 19 endpoints: `scan_out` (-0.30 ns), `axil_phase` (-0.09 ns) and 2 `scan_in` paths | `close_round`, 87abb0e | open, no ECO round on this base |
| hold | 50 ps uncertainty, at ss and ff | met at ss, tt and ff in both modes, worst +0.037 ns at ff | `close_round`, 87abb0e | met |
| release rate | one beat per cycle, back to back across queues | 100% | bench `test=workload` in the sign-off run, 87abb0e | met in RTL and gate-level simulation |
| latency | at most 10 cycles | 8 cycles, every sample | bench `test=latency` in the sign-off run, 87abb0e | met in RTL and gate-level simulation |
| AXI4-Lite clock | half the core clock, divided and synchronous | clock gate on `clk`, generated clock `axil_clk`; crossings pass | `close_round`, 87abb0e | built |
| scan | shift at 25 MHz on eight chains | eight chains of 986 flops; shift simulation 8 of 8 chains on the routed netlist; shift mode met at every corner | `close_round`, 87abb0e | met |
| clock gating | queue and descriptor state | 129 clock gates, each at the centre of its flops | `close_round`, 87abb0e | built |
| clock tree | port registers within 0.5 ns of the mean, clock-pin slew 150 ps at tt | `clocks` passes at every corner in both modes; late latency at ss 4.87 to 6.47 ns (port registers' mean 5.13 ns), tt 2.78 to 3.69 ns, ff 1.85 to 2.42 ns (`flow/clock_report.tcl`) | `close_round`, 87abb0e | met |
| port budgets | 5.4 ns in, 6.0 ns out on the links, 10 ns on AXI4-Lite and scan | met at every corner in both modes | `close_round`, 87abb0e | met |
| electrical | Liberty's and the SDC's slew and load limits | 1 pin over at ss (`wire19049/A`, 0.770 ns against 0.75 ns), none at tt or ff; no load or fanout miss; `dout1` pins within their 27.56 fF | `close_round`, 87abb0e | open |
| outline | about 2:1 at 46% utilization, fixed at RTL freeze | 3,555 x 1,778 um, 46.3% of the core | `close_round`, 87abb0e | met |
| pins | links and sideband on the south edge in the port block's order, the rest on the west | `flow/check_floorplan.tcl` on the final database, 47 of 47; `make pin-table` passed on run `route_closure`, whose pins this run keeps | `close_round`, 87abb0e | met |
| layers | signals on met1 to met4, met4 and met5 power straps | no signal above met4, `routing` passes | `close_round`, 87abb0e | met |
| static IR drop | 3% per rail with 6 mW per SRAM | 0.05% on each rail (0.90 mV), fed at the block's met5 pins; 153.8 mW from the workload run | `close_round`, 87abb0e | met, estimate |
| DRC, LVS, antennas | clean | 0 DRC (density not checked), LVS clean, 0 antenna | `close_round`, 87abb0e | met |
| size | about 36,000 cells | 40,594 cells synthesized, 38,844 logic cells; 53,561 placed with the tree, repair, closing round and diodes; cell area 526,317 um2 | `close_round`, 87abb0e | near plan |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8`, 2,276,308 um2 | `close_round` | built |

Run `route_closure` (6eba437), the same build before the closing round, ended `SIGNOFF FAIL` on 8 `scan_in` setup paths at ss (-0.524 ns), 59 slew pins at ss, 3 load pins, 0.553 ns of port-register skew and 199.7 ps of clock-pin slew at tt. Run `route_repair` (ec75d11), on the first outline, had 990 slew pins at ss, 78 load pins and hold misses of up to 44 ps.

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
| `make signoff` | rebuilds to GDS, runs `signoff` whole and then our own checks, and fails where any fails |
| `make views`, `make views-eco` | the hand-off views of each revision (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode) |
| `make pin-table` | the south and west pin table of the integration notes, checked against the floorplan's order |
| `make eco` | the 83.3 MHz revision's ECO rounds on the routed base, with `make eco-check` |
| `make ci` | what CI runs |

Tools: the `signoff` command (the project's sign-off, installed on the machine), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the sky130A kit with `sky130_sram_macros` under `$PDK_ROOT`.
`make model` needs Debian's `rumur`.
`build/` holds every generated file and can be a link to a cache folder.

`make signoff` runs outside CI. It has not yet been run in one piece from a clean checkout. For run `route_closure` the flow stages ran one by one, from floorplan to GDS in about 3 hours 45 minutes (4 threads through global route, 8 from detailed route on, beside other work); the closing round of run `close_round` took about 1 hour 40 minutes more at 8 threads, and its sign-off command about 41 minutes at `-j 12`. The flow pins these thread counts (`FLOW_PLACE_THREADS`, `FLOW_ROUTE_THREADS`), since a run repeats exactly only at the same count.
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

`bash .ci/run` runs `make ci`. On a clean clone at commit 87abb0e, with an empty HOME and `make ci THREADS=3`, it took 26 minutes beside a sign-off run and ended `ci: 7 passed, 0 failed`: function checks (design, bench, mutants and coverage pass; two mutant survivors are argued unobservable in `doc/verification.rst`), the four-state reset check, the flow through detailed placement, the placed-database and floorplan checks, and the early sign-off checks. The commits after it change documents and records only.
Gate-level simulation and everything after placement stay outside CI, in `make signoff`.
