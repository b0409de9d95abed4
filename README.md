# Weald-IOV

Weald-IOV is the lockstep I/O voter of a dual-redundant safety computer's I/O bridge.
Two lockstep processor sides send the same outbound DMA writes and doorbells on their own 128-bit links.
The block stores each side's copy in its own bank of four 512 x 32 SRAMs, pairs the copies per device queue, compares every beat, and releases side A's copy on a 128-bit link.
A mismatch, a skew timeout or a corrupted beat freezes the block with both banks intact for readout over AXI4-Lite.
It is one flat level, `weald_iov`, in sky130hd, at 80 MHz for the first stepping and 83.3 MHz by timing ECO for the second.

![placed layout](runs/placed.png)

The picture is the placed database of the run named in the table below (`runs/placed.png`, drawn by `flow/layout_image.tcl`).

## Status

STATUS_PLACEHOLDER

## Targets and results

TABLE_PLACEHOLDER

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
