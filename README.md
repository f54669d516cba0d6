# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![placed layout](runs/r03_placed.png)

The block is not signed off. The first routed database and GDS come from
[r06](runs/r06_balanced_tree.rst), on the RTL of commit ae54606 with detailed
routing stopped after two iterations; `signoff/pending` lists every miss of
its sign-off run with its figure. The RTL has changed since (commit 7143c95,
registered copies of three high-fanout controls that r06 showed), so it is
not frozen yet, and the next full run starts from synthesis. The cell count
is twice the estimate of about 50,000 instances
([r01](runs/r01_first_synthesis.rst) says where it goes).

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 2,022 | workload bench run, commit ae54606 |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | workload bench run, commit ae54606 |
| Same at four decision lanes | at most 2,400 cycles | 2,027 and 483 | `make lanes`, commit ae54606 |
| Instances | about 50,000 (planned ceiling 100,000) | 100,919 after synthesis | [r03](runs/r03_timing_fixes.rst) |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock 1.2 GHz at SS, `func`, after placement | WNS at least -42 ps | WNS -13.3 ps, TNS -0.023 ns | [r03](runs/r03_timing_fixes.rst) |
| Outline | rectangle about 1.3:1, 52% starting utilization | core 236.6 x 183.6 um, 1.29, 51.4% | [r03](runs/r03_timing_fixes.rst) |
| Keep-out, pins, layers | 20 x 24 um NE free of cells and M1 to M7; pin sides; signals M1 to M7 | held by the floorplan check | [r03](runs/r03_timing_fixes.rst) |
| SLVT share | at most 25% of instances | 15.1% of the final netlist | [r06](runs/r06_balanced_tree.rst) |
| Scan | 8 balanced chains | 8 chains of 2,860 or 2,861 flip-flops, one lockup latch | [r03](runs/r03_timing_fixes.rst) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | pass; 99.8% lines, 99.5% branches; 30 of 30 and 18 of 20 caught, one proved equivalent, survivors listed in doc/verification.rst | sign-off function checks, RTL of commit 7143c95 |
| Static IR drop at 1.25 times power | under 3% per rail | 10.3% VDD, 10.1% VSS (sign-off: 8.26% and 8.10% at the workload's power, against 2.4) | [r06](runs/r06_balanced_tree.rst) |
| Setup after routing, `func`, SS | no violation | -103 ps, 369 endpoints, TNS -6.84 ns (RTL ae54606) | [r06](runs/r06_balanced_tree.rst) |
| Hold after routing, both modes | no violation | -19.8 ps SS, -26.4 ps TT, -32.1 ps FF, without route repair | [r06](runs/r06_balanced_tree.rst) |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | 465.6 ps and 84.1 ps on the routed tree | [r06](runs/r06_balanced_tree.rst) |
| Detailed routing | no violation | 6,330 markers after three iterations, 190 shorts in LVS | [r06](runs/r06_balanced_tree.rst) |
| Scan on the final netlist | every chain shifts | 8 chains of 2,860 or 2,861, one lockup latch, all shift | [r06](runs/r06_balanced_tree.rst) |
| No unknown control output after reset (four-state) | all 6 known | 6 of 6 | [r06](runs/r06_balanced_tree.rst) |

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
| `make final` | the whole flow to the final database and GDS, each stage kept until its inputs change |
| `make signoff` | `make final`, then the sign-off command and the project's own checks; every check runs and any miss fails the target |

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
