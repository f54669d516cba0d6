# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![routed layout, run r07](runs/r07_routed.png)

The block is not signed off. The RTL is frozen at commit 7143c95. Run
[r07](runs/r07_frozen_rtl.rst) is the last that went through the sign-off
command, on a detailed route stopped after its first iteration and without
its route repair, and `signoff/pending` lists every miss of that run with
its figure, the attempts since and the cause. Run
[r11](runs/r11_m4_capacity.rst) (flow of commit 622f078: macros fed by
stacks from every supply pin to the core's M8, band regfiles in two pairs
between bumps, M2 and M3 giving more of their global-route capacity to the
layers above while M4 keeps its share for the clock) entered detailed
routing at -21.1 ps, and its router fell from 41,563 to 1,014 markers in
eight iterations (2.6 hours), nearly all of the rest on M6 beside the macro
feed's patches, which were too wide for M6's spacing. It was stopped there.
Commit 416c150 puts each feed column on an M6 track with a one-track patch.
Run [r12](runs/r12_m6_track_feed.rst) takes it: -6.2 ps at global route
with 8,536 hold buffers, and its router converged on its own: from 39,374
markers after the first iteration to 191 after the fourth and none after
the eighth, in 2 hours 34 minutes at 14 threads. Its route repair (823
hold buffers, 3,178 nets to route again) stopped in its router with
DRT-1231 at a pin beside the repair's changes; commit d346c22 routes the
neighbours' nets again and retries, and has not yet run through. r12 has
no final database or sign-off run.

## Targets

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 2,022 | workload bench run, commit ae54606 |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | workload bench run, commit ae54606 |
| Same at four decision lanes | at most 2,400 cycles | 2,027 and 483 | `make lanes`, commit ae54606 |
| Instances | planned size at most 210,000 cells (twice the corrected estimate of 105,000; first estimate 50,000 instances) | 102,256 cells after synthesis (14 macros among them); 112,343 instances in the final netlist | [r07](runs/r07_frozen_rtl.rst) |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock 1.2 GHz at SS, `func`, after placement | WNS at least -42 ps | WNS -13.3 ps, TNS -0.023 ns | [r03](runs/r03_timing_fixes.rst) |
| Outline | die at most 45,432 um2 (241.76 x 187.92 um, fixed at RTL freeze), about 1.3:1, 52% starting utilization | die 241.76 x 187.92 um, core 237.44 x 183.60 um, 1.29, 51.6% | [r07](runs/r07_frozen_rtl.rst) |
| Keep-out, pins, layers | 20 x 24 um NE free of cells and M1 to M7; pin sides; signals M1 to M7 | held by the floorplan check | [r03](runs/r03_timing_fixes.rst) |
| SLVT share | at most 25% of instances | 13.57% of the final netlist's 112,329 standard cells | [r07](runs/r07_frozen_rtl.rst) |
| Scan | 8 balanced chains | 8 chains of 2,863 or 2,864 flip-flops, one lockup latch | [r07](runs/r07_frozen_rtl.rst) |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | pass; 99.8% lines, 99.5% branches; 30 of 30 and 18 of 20 caught, one proved equivalent, survivors listed in the verification document | sign-off function checks, RTL of commit 7143c95 |
| Static IR drop at 1.25 times power | under 3% per rail | 3.76% VDD, 4.67% VSS (sign-off: 3.01% and 3.74% at the workload's power, against 2.4); r10's grid not yet solved (its macro feed read 3.25% and 3.79% at 1.25 times in a probe on r08 with r07's power) | [r07](runs/r07_frozen_rtl.rst), [r08](runs/r08_grid_and_repair.rst) |
| Setup after routing, `func`, SS | no violation | -152 ps, 278 endpoints, TNS -10.59 ns, without route repair; r11 -21.1 ps at global route after its repair | [r07](runs/r07_frozen_rtl.rst), [r11](runs/r11_m4_capacity.rst) |
| Hold after routing, both modes | no violation | -33.0 ps SS, -24.2 ps TT, -33.8 ps FF, without route repair | [r07](runs/r07_frozen_rtl.rst) |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | 479.0 ps and 88.9 ps on the routed tree; r11 466.7 to 539.8 ps on global-route parasitics | [r07](runs/r07_frozen_rtl.rst), [r11](runs/r11_m4_capacity.rst) |
| Detailed routing | no violation | 50,867 markers after one iteration, 1,722 shorts in LVS; r11 1,014 after eight iterations, then stopped; r12 none after eight (2 h 34 min), before its route repair | [r07](runs/r07_frozen_rtl.rst), [r11](runs/r11_m4_capacity.rst), [r12](runs/r12_m6_track_feed.rst) |
| Scan on the final netlist | every chain shifts | 8 chains of 2,863 or 2,864, one lockup latch, all shift | [r07](runs/r07_frozen_rtl.rst) |
| No unknown control output after reset (four-state) | all 6 known | 6 of 6 | [r07](runs/r07_frozen_rtl.rst) |

## Open items

| Class | Figure | Cause and next step |
|---|---|---|
| Routing, LVS, DRC | r07: 34,484 router markers, 1,722 LVS shorts, 1,348 DRC markers; r11: 1,014 markers after eight iterations, then stopped; r12: converged, no marker after eight | r11's M6 spacing at the macro feed's patches (979 of 1,174 markers after its sixth iteration) is gone in r12, whose feed stands on the M6 tracks (416c150), and r12's router converged on its own. Its route repair, DRC and LVS have not run |
| Static drop | r07: 3.01% VDD, 3.74% VSS at the workload's power (limit 2.4%) | r07's cause, sideways current in M8 under the band row at the VDD bump (125, 25), is taken away in r10's floorplan, and its macro feed read 2.60% and 3.03% in a probe; r10 needs its sign-off run |
| Clock tree | r07: 479.0 ps insertion, 88.9 ps skew (limits 300 and 30) | four attempts, the last a trunk to the flop centroid (412.5 to 485.9 ps at placement); the 167 um from the west `clk` pin to the flops costs about 140 ps, so 300 ps needs the clock to enter nearer the flop mass |
| Setup, hold, slew | r07: -152 ps setup, -33.8 ps hold, 622 pins over slew; r11: -21.1 ps setup at global route after its hold repair | with M4 back at an adjustment of 0.20, r11's hold repair found 2,439 endpoints against r10's 3,281 and left -21.1 ps against -135.9; the route repair takes the rest and has not run on a converged route |
| DRC of the grid | M9.W.5 at the pads; M8.S.5 at 484 pad stacks in r07 | sign-off draws the 16 um pad pin as M9; r10's pad stacks have no M8 patch, not yet through the deck |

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
| `runs/` | run table and records |
