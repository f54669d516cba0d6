# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![placed layout](runs/r02_placed.png)

The block is not signed off. It has reached global placement; the clock
tree, routing, GDS and the full sign-off run are still to come.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 1,959 | workload bench run, commit 16ae2a3 |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | workload bench run, commit 16ae2a3 |
| Instances | about 50,000 (ceiling 100,000) | 106,972 after synthesis | [r01](runs/r01_first_synthesis.rst) |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock at SS, `func` | 833.33 ps, placed WNS at least -42 ps | WNS -163.3 ps before repair | [r02](runs/r02_trial_placement.rst) |
| Outline | rectangle about 1.3:1, 52% starting utilization | 238.2 x 183.6 um core, 1.30, 51.8% | [r02](runs/r02_trial_placement.rst) |
| Keep-out, pins, layers | 20 x 24 um NE free; sides; signals M1 to M7 | held by the floorplan check | [r02](runs/r02_trial_placement.rst) |
| SLVT share | at most 25% of instances | 13.4% after placement | [r02](runs/r02_trial_placement.rst) |
| Static IR drop at 1.25 times power | under 3% per rail | not run yet | |
| Hold, both modes, SS and FF | no violation | not run yet | |

## Use

The tools are those installed on the team's machines: Verilator 5,
Yosys with `read_slang`, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), KLayout, Python 3 with
NumPy, and the sign-off command `signoff`, which this project needs and
which judges every result. Only a run of `signoff` that ends in
`SIGNOFF PASS` is a sign-off.

| Command | Does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutant checks, the model's self-checks and case files, the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | the top-level testbench, all runs |
| `make lanes` | the throughput runs again at one and four decision lanes |
| `make cases` | regenerates the test cases from the reference model |
| `make place` | synthesis, floorplan, grid and global placement |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro and clock-gate models |
| `model/` | Python reference model and case generator |
| `tests/cases/` | generated test cases |
| `tests/units/` | unit testbenches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, hooks, floorplan, pins, grid and scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and open items |
| `doc/` | specification, interface, integration notes, design review, verification |
| `runs/` | run table and records |
