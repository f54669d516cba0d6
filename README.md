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
| SLVT share | at most 25% of instances | 15.3% after placement | [r03](runs/r03_timing_fixes.rst) |
| Scan | 8 balanced chains | 8 chains of 2,860 or 2,861 flip-flops, one lockup latch | [r03](runs/r03_timing_fixes.rst) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | pass; 99.8% lines, 99.5% branches; 30 of 30 and 19 of 20 caught, the survivor shown equivalent in doc/verification.rst | sign-off function checks, RTL of commit ae54606 |
| Static IR drop at 1.25 times power | under 3% per rail | not run yet | |
| Setup and hold after routing, both modes, SS and FF | no violation | not run yet | |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | not run yet | |
| Setup and hold after the clock tree | no violation | SS setup -85.3 ps, FF hold -2.1 ps, 9,465 hold buffers (RTL before the r03 fixes) | [r04](runs/r04_first_clock_tree.rst) |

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
