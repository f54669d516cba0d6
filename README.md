# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![routed layout, run r20](runs/r20_routed.png)

## Status

The current layout is run r20 ([record](runs/r20_pad_centres.rst)): the RTL
of commit df58054 through the flow at commit 36bb9fd from synthesis, with
the views in `views/` from its hand-off. The block is not signed off.
`make signoff` on r20 ends in `SIGNOFF OPEN`. `slack` misses hold (-1.0 ps
at TT on 1 endpoint and -15.8 ps at FF on 64), and `ir` (VSS 2.80% against
2.4%), `drc` (13 markers of M9.W.5 at the pads) and `electrical` (slew on up
to 26 pins) miss too, each on the pending list. Setup, capacitance, routing,
LVS, the function checks, equivalence, crossings, constraints, the clock
checks, the grid and power pass, and `rebuilt` passes on the committed
views. Of the project's own checks, the clock tree's insertion and skew and
the VSS IR map at 1.25 times miss; the floorplan, Vt mix, short-gap, reset
and scan-shift checks pass.

The sign-off's DRC runs the flow's KLayout deck on 95 of the die's 475
windows, and the deck measures the M8 and M9 spacing rules that depend on
an edge's length only between edges that face each other. The project's
`scripts/check_short_gaps.py` stands in for those rules: it measures them
in every direction over the whole die, on the placed database in CI and on
the GDS in `make signoff`.

The router converged on its own (no marker after nine iterations, 2 h 10 min
at 14 threads), and the route ECO swapped 2,334 cells to other threshold
voltages on the extracted route. No ECO script or metal patch outside the
flow applies to r20, and the tree holds none.

Release 1.0 (tag `v1.0`, commit 5d60ac9) is run r15 with the earlier RTL.

## Targets

Figures are those of run r20 (RTL of commit df58054, flow at commit 36bb9fd, sign-off configuration and views of the commit that records it) unless another run or command is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 2,022 | r20's sign-off bench |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | r20's sign-off bench |
| Same at four decision lanes | at most 2,400 cycles | 2,027 and 483 | `make lanes`, commit 36bb9fd |
| Instances | planned size at most 210,000 cells (twice the corrected estimate of 105,000; first estimate 50,000 instances) | 104,950 cells after synthesis (14 macros among them); 110,793 placed cells in the final database, fill and taps aside | r20 |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock 1.2 GHz at SS, `func`, after placement | WNS at least -42 ps | WNS -13.3 ps, TNS -0.023 ns | [r03](runs/r03_timing_fixes.rst) |
| Outline | die at most 45,432 um2 (241.76 x 187.92 um, fixed at RTL freeze), about 1.3:1, 52% starting utilization | die 241.76 x 187.92 um, core 237.44 x 183.60 um, 1.29, 52.8% | r20 |
| Keep-out, pins, layers | 20 x 24 um NE free of cells and M1 to M7; pin sides; signals M1 to M7 | held by the floorplan check on r20's placement; the abstract leaves the keep-out open on M1 to M7 (LEF check) | r20 |
| SLVT share | at most 25% of instances | 13.96% of 110,793 instances | r20 |
| Scan | 8 balanced chains | 8 chains of 2,924 or 2,925 flip-flops, one lockup latch (chain check on r20's placed database) | r20 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | 12 of 12 runs pass; 99.8% lines, 99.5% branches; 30 of 30 and 18 of 20 caught, two more proved equivalent; survivors 90 and 102 listed in the verification document | r20's sign-off run |
| Power at the workload | | 125.9 mW at TT | r20 |
| Static IR drop at the workload's power (sign-off) | at most 2.4% per rail | 1.95% VDD, 2.80% VSS | r20 |
| Static IR drop at 1.25 times power | under 3% per rail at every bump | VDD 2.44% at worst, at (125, 25); VSS 3.50% at (175, 25) and 3.23% at (75, 25); every other bump under 3% | r20 |
| Setup after routing, `func`, SS | no violation | +6.4 ps | r20 |
| Hold after routing, both modes | no violation | SS passes (+2.8 ps); -1.0 ps TT (1 endpoint); -15.8 ps FF (64 endpoints, TNS -0.21 ns) | r20 |
| Slew, capacitance | within Liberty's limits | 26, 16 and 21 pins over slew at SS, TT and FF (worst 0.359 ns against 0.32); capacitance passes | r20 |
| Port budgets | every port within its budget | all met; least margin `org_req_ready` +46.5 ps setup at SS, `scan_in[5]` +2.2 ps hold at FF; port-register skew 26.4 ps at SS (41.7 allowed) | r20 |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | 486.1 ps and 86.6 ps on the routed tree (project's clock-tree check); clock slew (40.0 ps) and the sign-off clock checks pass | r20 |
| Detailed routing, LVS | no violation | router converged (0 markers after nine iterations); routing and LVS pass | r20 |
| DRC | no class beyond a stock block's | 13 markers of M9.W.5 at the bump pads' pins, in the default draw of windows | r20 |
| M8 and M9 spacing beside short edges, whole die | no gap under the rule | no gap (project's short-gap check on the GDS: 74,658 M8 and 33,597 M9 shapes) | r20 |
| Scan on the final netlist | every chain shifts | 8 chains of 2,924 or 2,925 flip-flops and the lockup latch shift, 8 of 8 | r20 |
| No unknown control output after reset (four-state) | all 6 known | 6 of 6 | r20 |
| Hand-off views | LEF and Liberty agree with the routed block | LEF check passes; Liberty check passes (5 ps allowed) | r20 |

IR maps of r20 at 1.25 times the workload's power, VDD and VSS (`make handoff`):

![VDD drop, run r20](runs/r20_ir_vdd.png) ![VSS drop, run r20](runs/r20_ir_vss.png)

## Open items

| Class | Figure (r20) | Cause and next step |
|---|---|---|
| Hold | -1.0 ps at TT (1 endpoint) and -15.8 ps at FF (64) | 37 of the 64 endpoints end in `u_sao_window`, whose flip-flops are the tree's latest, and 23 in `u_dbf`; the route ECO's swaps to slower cells found no further candidate within their guards |
| Slew | up to 26 pins over slew (0.359 ns) | nets that detailed routing lengthened after the last repair; the route ECO repairs by Vt swaps only, and a repair that adds cells needs a second route, which undid the repair in r13 |
| Static drop | VSS 2.80% against 2.4%; 3.50% at 1.25 times against 3% | the south row between the band regfile pairs lies under the VDD bump (125, 25), whose pad cuts the VSS M9 straps; the VSS bumps are 50 um away. Next: more VSS feed in that strip, a grid change that needs its own review |
| Clock tree | 486.1 ps insertion and 86.6 ps skew at SS (limits 300 and 30) | 108 ps from the west `clk` pin to the root, balancing delay buffers, and up to three levels below each gate |
| DRC | 13 M9.W.5 markers at the pads | each bump's block pin is one 16 um M9 square over the pad's slotted straps; drawing the pin as the straps would remove it |
| Bench | control mutant 102 survives | no run sends a CTU's last beat through the spare register of `ilf_dbk_out` (`dbk_ready` low while the port register is full, in the cycle the last beat is taken); a run that forces it is still to be written |

## Use

The tools are those installed on the team's machines: Verilator 5,
Yosys with `read_slang`, Icarus Verilog, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), KLayout, Python 3 with
NumPy, and the sign-off command `signoff`, which this project needs and
which judges every result. Only a run of `signoff` that ends in
`SIGNOFF PASS` is a sign-off.

| Command | Does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutant checks, the model's self-checks and case files, the short-gap check's cases, the flow through global placement with its own checks of the constraints, floorplan, scan chains and short gaps, and `signoff run --early` on the placed database |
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
