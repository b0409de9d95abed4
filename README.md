# Weald-IOV

Weald-IOV is the lockstep I/O voter of a dual-redundant safety computer's I/O bridge.
Two lockstep processor sides send the same outbound DMA writes and doorbells on their own 128-bit links.
The block stores each side's copy in its own bank of four 512 x 32 SRAMs, pairs the copies per device queue, compares every beat, and releases side A's copy on a 128-bit link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact for readout over AXI4-Lite.
It is one flat level, `weald_iov`, in sky130hd, at 80 MHz for the first stepping and 83.3 MHz by timing ECO for the second.

![placed layout](runs/placed.png)

The picture is the placed database of run `place_chain_ends`, rebuilt from a clean checkout at commit 41fa326 with the same figures (`runs/placed.png`, drawn by `make layout-image` with `flow/layout_image.tcl`). SRAM rows A and B stand over the south band, where the ingress, scheduler and release logic sit.

## Status

The design is **not signed off**.
The RTL, the testbench and the flow through detailed placement are complete at full size, with `NUM_QUEUES` = 8.
A first clock tree and global route exist (`runs/clock_tree.rst`), but the tree's skew (1.54 ns at ss) and its hold repair leave setup at -0.84 ns at 12.5 ns, so detailed routing, GDS and the full `signoff` run are not done yet, and neither is the 83.3 MHz ECO revision, so most sign-off targets are still open.
RTL freeze has not been declared.
Open items are listed in `signoff/pending` where the sign-off command judges them, and in the table below.
Every figure that rests on SRAM timing uses the kit's typical-only Liberty with the plan's derate, and is an estimate.

## Targets and results

Figures come from the runs named beside them, recorded in `runs/` (`runs/runs.csv` and one record a decisive run), at the commit given.
Placed timing uses estimated wire parasitics and ideal clocks.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| core clock, first stepping | 12.5 ns at ss_100C_1v60 with 5% OCV, setup uncertainty 0.375 ns | placed WNS +0.410 ns, TNS 0 | `place_chain_ends`, 0a4b4c9 | open until routed and signed off |
| core clock, ECO revision | 12.0 ns, same uncertainties | placed WNS -0.090 ns, three scan-out paths | `place_chain_ends`, 0a4b4c9 | open, ECO not started |
| hold | 50 ps uncertainty, at ss and ff | not measured before the clock tree | | open |
| release rate | one beat per cycle, back to back across queues | 100% (5,264 beats in 5,264 cycles) | bench `test=workload`, fd377c5 | met in RTL simulation |
| latency | at most 10 cycles | 8 cycles, every sample | bench `test=latency`, fd377c5 | met in RTL simulation |
| AXI4-Lite clock | half the core clock, divided and synchronous | clock gate on `clk`, generated clock `axil_clk` | RTL and SDC | built |
| scan | shift at 25 MHz on eight chains | eight chains of 986 flops, shift-mode SDC at 40 ns | `place_chain_ends`, 0a4b4c9 | scan shift simulation not written yet |
| clock gating | queue and descriptor state | 129 clock gates | first synthesis, 931566e | built |
| port budgets | 5.4 ns in, 6.0 ns out on the links, 10 ns on AXI4-Lite and scan | in the SDC; early sign-off PARTIAL with `sdc`, `constrained` and `exceptions` passing | early check on a placed database, 24e0bc7 | open until the whole run |
| outline | about 2:1 at 46% utilization, fixed at RTL freeze | 3,460 x 1,730 um, 47.4% placed before the clock tree | `place_chain_ends`, 0a4b4c9 | open until RTL freeze |
| pins | links and sideband on the south edge in the port block's order, the rest on the west | held by `make check-floorplan`, 47 of 47 checks pass | `place_chain_ends`, 0a4b4c9 | met at placement |
| layers | signals on met1 to met4, met4 and met5 power straps | flow routing layers met1 to met4, straps on met4 and met5 | flow settings | open until routed |
| static IR drop | 3% per rail with 6 mW per SRAM | not run | | open |
| size | about 36,000 cells | 40,602 cells, 38,852 without buffers and ties | first synthesis, 931566e | near plan |
| SRAMs | eight 512 x 32 | eight `sky130_sram_2kbyte_1rw1r_32x512_8`, 2,276,263 um2 | floorplan | built |

## Using it

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and mutants), the four-state reset simulation, the flow through global placement with its own checks, the floorplan and scan target check, and the sign-off command's early checks on the placed database.

| target | what it does |
|---|---|
| `make sim` | the top-level testbench, every run, in Verilator |
| `make sim4` | a short four-state reset simulation in Icarus |
| `make model` | the Murphi models of pairing and scheduling (rumur, outside CI) |
| `make synth`, `make place` | the flow through synthesis and placement |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make ci` | everything above that CI runs |

Tools: the `signoff` command (the project's sign-off, installed on the machine), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the sky130A kit with `sky130_sram_macros` under `$PDK_ROOT`.
`make model` needs Debian's `rumur`.
`build/` holds every generated file and can be a link to a cache folder.

## Documents

- `doc/plan.rst`, the plan: units, pipeline, sizes, memories, clocks, budgets and floorplan
- `doc/interface.rst`, the specification of everything seen at the ports and registers
- `doc/design_review.rst`, the plan review's cases and what covers each
- `doc/model.rst`, the Murphi models and what they found
- `doc/verification.rst`, the testbench's runs
- `runs/`, the run table and the records of runs that decided something

## Continuous integration

`bash .ci/run` runs `make ci`. On a clean clone at commit 41fa326 it took 21 minutes and ended `ci: 7 passed, 0 failed`: function checks (design, bench and mutants pass; two mutant survivors are argued unobservable in `doc/verification.rst`), the four-state reset check, the flow through detailed placement, the placed-database and floorplan checks, and the early sign-off checks (constrained, exceptions, sdc and placement pass).
Coverage, gate-level simulation and everything after placement are not in CI yet.
