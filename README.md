# Weald-IOV

Weald-IOV is the lockstep I/O voter of a dual-redundant safety computer's I/O bridge.
Two lockstep processor sides send the same outbound DMA writes and doorbells on their own 128-bit links.
The block stores each side's copy in its own bank of four 512 x 32 SRAMs, pairs the copies per device queue, compares every beat, and releases side A's copy on a 128-bit link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact for readout over AXI4-Lite.
It is one flat level, `weald_iov`, in sky130hd, at 80 MHz for the first stepping and 83.3 MHz by timing ECO for the second.

![routed layout](runs/routed.png)

The picture is the final database of run `route_repair` (`runs/routed.png`, drawn by `make layout-image-routed` with `flow/layout_image.tcl`, cells and SRAMs without wiring). SRAM rows A and B stand over the south band, where the ingress, scheduler and release logic sit.

## Status

The design is **not signed off**.
The RTL is frozen (see the plan's RTL freeze section).
The current layout, run `route_repair`, is routed with no router, DRC or antenna violation, passes LVS and meets setup at 12.5 ns in both modes at every corner. Its whole `signoff` run ended `SIGNOFF FAIL` only on two stale pending rows, which are removed, and a rerun of the failing checks with the corrected list leaves every miss open on that list.
The misses are slew and load on long routed nets and at the SRAM read outputs, hold at tt and ff on the link input registers (at most 44 ps), the port registers' clock skew at ss (0.57 ns against 0.5 ns), and the clock slew at four AXI4-Lite readout registers.
Each one is listed with its figure in `signoff/pending`, and `runs/route_first_pass.rst` and `runs/route_repair.rst` give the causes.
The 83.3 MHz ECO revision is not started.
Every figure that rests on SRAM timing or power uses the kit's typical-only Liberty with the plan's derate, and is an estimate.

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` (`runs/runs.csv` and one record a decisive run), at the commit given.
Sign-off figures are from `signoff run signoff/weald_iov.toml` on the routed and streamed database, and `runs/signoff.csv` holds the main ones.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, first stepping | 12.5 ns at ss_100C_1v60 with 5% OCV, setup uncertainty 0.375 ns | setup met in func and shift at ss, tt and ff; WNS +0.102 ns at ss | `route_repair`, ec75d11 | met; sign-off open on other checks |
| core clock, ECO revision | 12.0 ns, same uncertainties | not run on the routed database; -0.286 ns at ss at the hold stage | `cts_gate_balance`, 18f0c1b | open, ECO not started |
| hold | 50 ps uncertainty, at ss and ff | met at ss; -0.027 ns at tt and -0.044 ns at ff (link input registers) | `route_repair`, ec75d11 | open |
| release rate | one beat per cycle, back to back across queues | 100% | bench `test=workload` in the sign-off run, ec75d11 | met in RTL and gate-level simulation |
| latency | at most 10 cycles | 8 cycles, every sample | bench `test=latency` in the sign-off run, ec75d11 | met in RTL and gate-level simulation |
| AXI4-Lite clock | half the core clock, divided and synchronous | clock gate on `clk`, generated clock `axil_clk`; crossings pass | `route_repair`, ec75d11 | built |
| scan | shift at 25 MHz on eight chains | eight chains of 986 flops; shift simulation 8 of 8 chains on the routed netlist; shift-mode setup met | `route_repair`, ec75d11 | hold open in shift mode at tt and ff |
| clock gating | queue and descriptor state | 129 clock gates, their branches within 0.44 ns at ss | `route_repair`, ec75d11 | built |
| port budgets | 5.4 ns in, 6.0 ns out on the links, 10 ns on AXI4-Lite and scan | met; port registers 0.57 ns from the mean at ss, against 0.5 | `route_repair`, ec75d11 | open |
| outline | about 2:1 at 46% utilization, fixed at RTL freeze | 3,460 x 1,730 um at 48.5%; the plan derives 3,555 x 1,778 um for 46% | `route_repair`, ec75d11 | open until the next full build |
| pins | links and sideband on the south edge in the port block's order, the rest on the west | `flow/check_floorplan.tcl` on the final database, 47 of 47 | `route_repair`, ec75d11 | met |
| layers | signals on met1 to met4, met4 and met5 power straps | no signal above met4, `routing` passes | `route_repair`, ec75d11 | met |
| static IR drop | 3% per rail with 6 mW per SRAM | 0.05% (0.9 mV), fed at the block's met5 pins; 152.3 mW from the workload run | `route_repair`, ec75d11 | met, estimate |
| DRC, LVS, antennas | clean | 0 DRC (density not checked), LVS clean, 0 antenna | `route_repair`, ec75d11 | met |
| size | about 36,000 cells | 40,594 cells synthesized, 38,844 logic cells; 56,404 placed with the tree, repair and diodes | `route_repair`, ec75d11 | near plan |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8`, 2,276,308 um2 | `route_repair` | built |

The first routed pass, `route_first_pass` (18f0c1b), missed setup on `scan_out` by 0.083 ns and hold by up to 0.343 ns, with 1,720 slew misses at ss and 0.78 ns of port-register skew.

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
| `make signoff` | rebuilds to GDS, runs `signoff` whole and then our own checks, and fails where any fails |
| `make ci` | what CI runs |

Tools: the `signoff` command (the project's sign-off, installed on the machine), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the sky130A kit with `sky130_sram_macros` under `$PDK_ROOT`.
`make model` needs Debian's `rumur`.
`build/` holds every generated file and can be a link to a cache folder.

`make signoff` runs outside CI. It has not yet been run in one piece from a clean checkout: for run `route_repair` its stages, the sign-off command and the own checks were run one by one, and the flow stages took about two hours at 8 threads with the sign-off run another 45 minutes.
After the sign-off command, it runs our own checks of the targets that the command does not measure: the floorplan and scan check on the final database (outline, utilization of cells, taps and SRAMs over the core, pin sides and the south edge's order, SRAM rows, chains, routing layers), clock insertion delay and skew by group at each corner with the command's extracted parasitics (`flow/clock_report.tcl`), the scan shift simulation through all eight chains of the routed netlist, and the four-state reset simulation.
The SDC sets no transition limit on clock paths alone, so there is no clock-path slew script of our own, and the command's own clock-pin slew check applies.

## Documents

- `doc/plan.rst`, the plan: units, pipeline, sizes, memories, clocks, budgets and floorplan
- `doc/interface.rst`, the specification of everything seen at the ports and registers
- `doc/design_review.rst`, the plan review's cases and what covers each
- `doc/model.rst`, the Murphi models and what they found
- `doc/verification.rst`, the testbench's runs
- `runs/`, the run table and the records of runs that decided something

## Continuous integration

`bash .ci/run` runs `make ci`. On a clean clone at commit 8ffa7b0, with an empty HOME, it took 26 minutes beside a sign-off run on the same machine and ended `ci: 7 passed, 0 failed`: function checks (design, bench, mutants and coverage pass; two mutant survivors are argued unobservable in `doc/verification.rst`), the four-state reset check, the flow through detailed placement, the placed-database and floorplan checks, and the early sign-off checks.
Gate-level simulation and everything after placement stay outside CI, in `make signoff`.
