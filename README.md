# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![routed layout, run r07](runs/r07_routed.png)

The block is not signed off. The RTL is frozen at commit 7143c95: run
[r07](runs/r07_frozen_rtl.rst) took it from synthesis to the final database
and GDS with the committed flow and through the sign-off command in both
modes, and `signoff/pending` lists every miss of that run with its figure.
In r07 detailed routing stopped after its first iteration and the route
repair was stopped before its router finished, so the sign-off run is on the
unrepaired detailed route; the record says why. The cell count is twice the
estimate of about 50,000 instances ([r01](runs/r01_first_synthesis.rst) says
where it goes).

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 2,022 | workload bench run, commit ae54606 |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | workload bench run, commit ae54606 |
| Same at four decision lanes | at most 2,400 cycles | 2,027 and 483 | `make lanes`, commit ae54606 |
| Instances | about 50,000 (planned ceiling 100,000) | 102,256 cells after synthesis (14 macros among them); 112,343 instances in the final netlist | [r07](runs/r07_frozen_rtl.rst) |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock 1.2 GHz at SS, `func`, after placement | WNS at least -42 ps | WNS -13.3 ps, TNS -0.023 ns | [r03](runs/r03_timing_fixes.rst) |
| Outline | rectangle about 1.3:1, 52% starting utilization | die 241.76 x 187.92 um, core 237.44 x 183.60 um, 1.29, 51.6% | [r07](runs/r07_frozen_rtl.rst) |
| Keep-out, pins, layers | 20 x 24 um NE free of cells and M1 to M7; pin sides; signals M1 to M7 | held by the floorplan check | [r03](runs/r03_timing_fixes.rst) |
| SLVT share | at most 25% of instances | 13.57% of the final netlist's 112,329 standard cells | [r07](runs/r07_frozen_rtl.rst) |
| Scan | 8 balanced chains | 8 chains of 2,863 or 2,864 flip-flops, one lockup latch | [r07](runs/r07_frozen_rtl.rst) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | pass; 99.8% lines, 99.5% branches; 30 of 30 and 18 of 20 caught, one proved equivalent, survivors listed in doc/verification.rst | sign-off function checks, RTL of commit 7143c95 |
| Static IR drop at 1.25 times power | under 3% per rail | 3.76% VDD, 4.67% VSS (sign-off: 3.01% and 3.74% at the workload's power, against 2.4) | [r07](runs/r07_frozen_rtl.rst) |
| Setup after routing, `func`, SS | no violation | -152 ps, 278 endpoints, TNS -10.59 ns, without route repair | [r07](runs/r07_frozen_rtl.rst) |
| Hold after routing, both modes | no violation | -33.0 ps SS, -24.2 ps TT, -33.8 ps FF, without route repair | [r07](runs/r07_frozen_rtl.rst) |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | 479.0 ps and 88.9 ps on the routed tree | [r07](runs/r07_frozen_rtl.rst) |
| Detailed routing | no violation | 50,867 markers after one iteration, 1,722 shorts in LVS | [r07](runs/r07_frozen_rtl.rst) |
| Scan on the final netlist | every chain shifts | 8 chains of 2,863 or 2,864, one lockup latch, all shift | [r07](runs/r07_frozen_rtl.rst) |
| No unknown control output after reset (four-state) | all 6 known | 6 of 6 | [r07](runs/r07_frozen_rtl.rst) |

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
