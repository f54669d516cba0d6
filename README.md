# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![routed layout, run r15](runs/r15_routed.png)

## Release 1.0

Release 1.0 is commit 5d60ac9 with closing run r15
([record](runs/r15_channel_buffers.rst), [release run](runs/release_1_0.rst)).
The block is not signed off. `signoff run signoff/ilf.toml --release` on
r15 ends in `SIGNOFF FAIL` with 26 checks passed and four failed, each on
the pending list with its figure and cause: `slack` (setup -26.2 ps at SS
on 2 endpoints; hold -1.2 ps at TT and -18.0 ps at FF), `electrical` (slew
on up to 30 pins and capacitance on 3), `ir` (VSS 2.76% against 2.4%) and
`drc` (13 markers of M9.W.5 at the pads). The project's own checks miss the
clock tree's insertion and skew and the VSS IR map at 1.25 times. Routing,
LVS, the function checks, equivalence, crossings, constraints, the clock
checks, the grid, power and the rebuilt views pass.

The RTL is frozen at commit 7143c95. r15 is the flow of commit e574f36 from
synthesis (the commits after it up to 5d60ac9 change no flow file); its
route converged on its own (no marker after eight iterations, 5 h 45 min at
14 threads), and the route ECO swapped 4,186 cells to other threshold
voltages on the extracted route.

Since the release, the flow hangs far-sink clock buffers beside their
leaves and orders each scan chain locally by clock gate (run r17b,
[record](runs/r17_scan_window.rst)): at global routing it reads -10.9 ps of
setup at SS and -4.1 ps of hold at FF with 4,307 hold buffers, against
r15's -38.1 ps, -25.5 ps and 9,286. It has no detailed route yet.

## Targets

Figures are those of run r15 (flow of commit e574f36; sign-off configuration, pending list and views of commit 5d60ac9) unless another run is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 2,022 | workload bench run, commit ae54606; r15's sign-off bench |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | workload bench run, commit ae54606; r15's sign-off bench |
| Same at four decision lanes | at most 2,400 cycles | 2,027 and 483 | `make lanes`, commit ae54606 |
| Instances | planned size at most 210,000 cells (twice the corrected estimate of 105,000; first estimate 50,000 instances) | 102,242 cells after synthesis (14 macros among them); 114,545 placed cells in the final database, fill and taps aside | r15 |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock 1.2 GHz at SS, `func`, after placement | WNS at least -42 ps | WNS -13.3 ps, TNS -0.023 ns | [r03](runs/r03_timing_fixes.rst) |
| Outline | die at most 45,432 um2 (241.76 x 187.92 um, fixed at RTL freeze), about 1.3:1, 52% starting utilization | die 241.76 x 187.92 um, core 237.44 x 183.60 um, 1.29, 51.6% | r15 |
| Keep-out, pins, layers | 20 x 24 um NE free of cells and M1 to M7; pin sides; signals M1 to M7 | held by the floorplan check | r15 |
| SLVT share | at most 25% of instances | 13.07% of 114,545 instances | r15 |
| Scan | 8 balanced chains | 8 chains of 2,863 or 2,864 flip-flops, one lockup latch | r15 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | pass; 99.8% lines, 99.5% branches; 30 of 30 and 18 of 20 caught, one proved equivalent, survivors listed in the verification document | pass in r15's sign-off run; RTL of commit 7143c95 |
| Power at the workload | | 124.5 mW at TT, 33.0 mW of it the macros' estimate | r15 |
| Static IR drop at the workload's power (sign-off) | at most 2.4% per rail | 1.96% VDD, 2.76% VSS | r15 |
| Static IR drop at 1.25 times power | under 3% per rail at every bump | VDD 2.45% at worst, at (125, 25); VSS 3.45% at (175, 25) and 3.21% at (75, 25); every other bump under 3% | r15 |
| Setup after routing, `func`, SS | no violation | -26.2 ps, 2 of 47,851 endpoints, TNS -0.036 ns | r15 |
| Hold after routing, both modes | no violation | SS passes (+7.7 ps); -1.2 ps TT (1 endpoint); -18.0 ps FF (185 endpoints, TNS -0.62 ns) | r15 |
| Slew, capacitance | within Liberty's limits | 24, 9 and 30 pins over slew at SS, TT and FF (worst 0.406 ns against 0.32); 3 pins over capacitance (worst 27.5 fF against 23.04) | r15 |
| Port budgets | every port within its budget | all met; least margin `sao_valid` +35.8 ps at SS | r15 |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | 520.7 ps and 105.5 ps on the routed tree (project's clock-tree check); clock slew (44.7 ps at TT) and the sign-off clock checks pass | r15 |
| Detailed routing, LVS | no violation | router converged (0 markers after eight iterations); routing and LVS pass | r15 |
| DRC | no class beyond a stock block's | 13 markers of M9.W.5 at the bump pads' pins | r15 |
| Scan on the final netlist | every chain shifts | 8 chains of 2,863 or 2,864 flip-flops and the lockup latch shift, 8 of 8 | r15 |
| No unknown control output after reset (four-state) | all 6 known | 6 of 6 | r15 |
| Hand-off views | LEF and Liberty agree with the routed block | LEF check passes; models within 1.62 ps of flat timing at SS, TT and FF (5 ps allowed) | r15 |

IR maps of r15 at 1.25 times the workload's power, VDD and VSS (`make handoff`):

![VDD drop, run r15](runs/r15_ir_vdd.png) ![VSS drop, run r15](runs/r15_ir_vss.png)

## Open items

| Class | Figure (r15) | Cause and next step |
|---|---|---|
| Setup and hold | setup -26.2 ps at SS (2 endpoints); hold -1.2 ps at TT (1) and -18.0 ps at FF (185) | the clock tree: gated register groups 60 to 67 ps apart and the constraints' 5% on-chip variation on about 270 ps of unshared tree; the route ECO's Vt swaps found no further candidate within their guards |
| Slew and capacitance | up to 30 pins over slew (0.406 ns), 3 over capacitance (27.5 fF) | nets that detailed routing lengthened after the last repair; the route ECO repairs by Vt swaps only, and a repair that adds cells needs a second route, which undid the repair in r13 |
| Static drop | VSS 2.76% against 2.4%; 3.45% at 1.25 times against 3% | the south row between the band regfile pairs lies under the VDD bump (125, 25), whose pad cuts the VSS M9 straps; the VSS bumps are 50 um away. Next: more VSS feed in that strip, a grid change that needs its own review |
| Clock tree | 520.7 ps insertion and 105.5 ps skew at SS (limits 300 and 30) | 108 ps from the west `clk` pin to the root, up to three balancing delay buffers, three levels below each gate, and far-sink buffers hung below their leaves after the trims |
| DRC | 13 M9.W.5 markers at the pads | each bump's block pin is one 16 um M9 square over the pad's slotted straps; drawing the pin as the straps would remove it |

## Use

The tools are those installed on the team's machines: Verilator 5,
Yosys with `read_slang`, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), KLayout, Python 3 with
NumPy, and the sign-off command `signoff`, which this project needs and
which judges every result. Only a run of `signoff` that ends in
`SIGNOFF PASS` is a sign-off.

| Command | Does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutant checks, the model's self-checks and case files, the flow through global placement with its own checks of the constraints, floorplan and scan chains, and `signoff run --early` on the placed database |
| `make bench` | the top-level testbench, all runs |
| `make lanes` | the throughput runs again at one and four decision lanes |
| `make cases` | regenerates the test cases from the reference model |
| `make place` | synthesis, floorplan, grid and global placement |
| `make final` | the whole flow to the final database and GDS, each stage kept until its inputs change |
| `make signoff` | `make final`, then the sign-off command and the project's own checks; every check runs and any miss fails the target. `SIGNOFF_FLAGS=--record` or `--release` is passed on to the command |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty models at SS, TT and FF, netlists, SPEF, SDC and IR maps in `build/handoff/`, with the checks of the LEF and the models |
| `make docs` | builds every document with docutils; part of `make test` |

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
| `views/` | LEF and Liberty models for the chip, generated by `make handoff` and compared by the sign-off's rebuilt check |
| `runs/` | run table and records |
