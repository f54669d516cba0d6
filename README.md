# ilf: HEVC Main10 deblocking and SAO estimation

`ilf` is the in-loop deblocking filter and SAO estimation unit for one
3,840-wide tile column of an HEVC Main10 encoder. It takes reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them on windows
shifted from the 8x8 grid, gathers SAO statistics against the original
samples, and sends back the deblocked samples and one set of SAO parameters
per CTU. It is one flat ASAP7 block at 1.2 GHz with 14 SRAM macros. The chip
holds two.

![routed layout, run r12n](runs/r12n_routed.png)

The block is not signed off. The RTL is frozen at commit 7143c95. The best
routed database is run r12n ([record](runs/r12_m6_track_feed.rst)): the
route of run r12, whose router converged on its own in the flow of commit
416c150 (no marker after eight iterations, 2 h 34 min at 14 threads),
taken to a final database and GDS without the route repair. Its sign-off
run ends in `SIGNOFF OPEN` (24 checks passed; ir, drc, slack and electrical
open), and its `--release` run in `SIGNOFF FAIL` on those four. Routing, LVS, the clock
checks, the function checks, equivalence, crossings and constraints pass.
Setup, hold, slew, one port budget, the static drop, the clock tree's
insertion and skew, and 13 DRC markers at the pads miss, and
`signoff/pending` lists each with its figure and cause. The route repair of
commit f92f425 repairs the extracted route and routes the repaired
placement again from global routing; run r13
([record](runs/r13_reroute.rst)) took r12's route through it and `make
final` unattended, with no DRT-1231 stop, but its second route undid the
repair (setup -73.6 ps at SS, hold -31.2 ps at FF), so r12n stays the
reference for the figures below. Run r14
([record](runs/r14_grt_margins.rst)) rebuilt the block with repair margins at
global routing and a setup ECO by threshold-voltage swaps after the route
(commit 434312d); at global routing it gained 2 ps of setup and lost 4 ps
of hold against r12, and its route was stopped unfinished. Run r15
([record](runs/r15_channel_buffers.rst)) moves the SRAM clock buffers out
of the regfile channels (commit ee6bf1d), which the drop probe favours;
its global route reads -38.1 ps of setup and -25.5 ps of hold at FF. Read
path by path, the setup miss is a long control path that also carries a
hold buffer, and the hold misses are 60 to 67 ps of skew between gated
register groups plus the constraints' 5% on-chip variation on the
unshared part of a 500 ps tree, so the clock tree stays the cause to
remove first. The route ECO now also repairs hold by swaps to slower
threshold voltages (commit cd27426); on r15's global-route estimate it
reaches -14.5 ps of setup and -12.8 ps of hold. r15's detailed route converged
in the committed flow (no marker after eight iterations, 5 h 45 min at 14
threads, about two and a half times r12's minutes per iteration on this
machine), and the route ECO (commit e574f36) took its extracted route from
-74.7 to -26.2 ps of setup at SS and from -30.1 to -18.0 ps of hold at FF
by 4,186 Vt swaps, on the ECO's own extraction; `make final` repeats those
figures on the final database (2 setup endpoints, hold TNS -0.6 ns at FF),
and the sign-off's slack check alone reads -26.2 ps setup at SS (2
endpoints) and -18.0 ps hold at FF (185 endpoints); r15 has no whole
sign-off run yet. No release is marked.

## Targets

Figures are those of run r12n (layout from the flow of commit 416c150, judged with the sign-off configuration and pending list of commit 47a308a) unless another run is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| CTU interval, sustained all-intra | at most 2,400 cycles | 2,022 | workload bench run, commit ae54606; r12n's sign-off bench |
| Decision time per CTU | at most 2,400 cycles | 1,018 (upper bound from the ports) | workload bench run, commit ae54606; r12n's sign-off bench |
| Same at four decision lanes | at most 2,400 cycles | 2,027 and 483 | `make lanes`, commit ae54606 |
| Instances | planned size at most 210,000 cells (twice the corrected estimate of 105,000; first estimate 50,000 instances) | 102,256 cells after synthesis (14 macros among them); 112,949 instances in the final netlist | r12n |
| Decision lanes | 1 to 4 | 1 | [r01](runs/r01_first_synthesis.rst) |
| Core clock 1.2 GHz at SS, `func`, after placement | WNS at least -42 ps | WNS -13.3 ps, TNS -0.023 ns | [r03](runs/r03_timing_fixes.rst) |
| Outline | die at most 45,432 um2 (241.76 x 187.92 um, fixed at RTL freeze), about 1.3:1, 52% starting utilization | die 241.76 x 187.92 um, core 237.44 x 183.60 um, 1.29, 51.6% | r12n |
| Keep-out, pins, layers | 20 x 24 um NE free of cells and M1 to M7; pin sides; signals M1 to M7 | held by the floorplan check | r12n |
| SLVT share | at most 25% of instances | 13.55% of 112,949 instances | r12n |
| Scan | 8 balanced chains | 8 chains of 2,863 or 2,864 flip-flops, one lockup latch | r12n |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants caught | pass; 99.8% lines, 99.5% branches; 30 of 30 and 18 of 20 caught, one proved equivalent, survivors listed in the verification document | pass in r12n's sign-off run; figures from the function checks, RTL of commit 7143c95 |
| Static IR drop at the workload's power (sign-off) | at most 2.4% per rail | 2.56% VDD, 3.06% VSS | r12n |
| Static IR drop at 1.25 times power | under 3% per rail at every bump | 3.20% VDD at (125, 25), 3.83% VSS at (175, 25) and 3.32% at (75, 25); every other bump under 3% | r12n |
| Setup after routing, `func`, SS | no violation | -75.6 ps, 100 endpoints, TNS -1.69 ns, without route repair | r12n |
| Hold after routing, both modes | no violation | -8.5 ps SS, -10.3 ps TT, -13.5 ps FF, without route repair | r12n |
| Port budgets | every port within its budget | one miss: `sao_valid` -8.8 ps at SS | r12n |
| Clock insertion and skew at SS | at most 300 ps and 30 ps | 509.9 ps and 99.6 ps on the routed tree (project's clock-tree check); clock slew and the sign-off clock checks pass | r12n |
| Detailed routing, LVS | no violation | router converged (0 markers after eight iterations); routing and LVS pass | [r12](runs/r12_m6_track_feed.rst), r12n |
| DRC | no class beyond a stock block's | 13 markers of M9.W.5 at the bump pads' pins | r12n |
| Scan on the final netlist | every chain shifts | 8 chains of 2,863 or 2,864 flip-flops and the lockup latch shift, 8 of 8 | r12n |
| No unknown control output after reset (four-state) | all 6 known | 6 of 6 | r12n |
| Hand-off views | LEF and Liberty agree with the routed block | LEF check passes; models within 1.62 ps of flat timing at SS, TT and FF (5 ps allowed) | r12n |

## Open items

| Class | Figure (r12n) | Cause and next step |
|---|---|---|
| Setup, hold, slew, port budget | -75.6 ps setup at SS; hold -8.5, -10.3 and -13.5 ps at SS, TT and FF; 90 pins over slew at SS; `sao_valid` -8.8 ps | r12n has no route repair. Run r13 (commit f92f425) repairs the extracted route with margins and routes it again from global routing: the second route converges, but ends at -73.6 ps setup at SS and -31.2 ps hold at FF; the cause is not traced. Its three attempts on r12 each stopped with DRT-1231 at a pin of an untouched net, the last two in the router's third iteration (commit fbca70b locks routed cells and reroutes the neighbours of new cells in three rows, and still stopped). A probe finds no changed cell beside the last pin (new hold buffers two and three rows away), so the cause of the lost access points is still open |
| Static drop | 2.56% VDD and 3.06% VSS at the workload's power (limit 2.4%); 3.20% and 3.83% at 1.25 times (limit 3%) | three grids tried (record of r08 and r10). Traced on r14's tree ([record](runs/r14_grt_margins.rst)): in the 8 um channel of each band regfile pair every rail has one stack of each net, at one end, and the two SRAM clock buffers share a VDD rail at the far end, which gives 52% of the VDD and 33% of the VSS drop there; the rest of VSS comes from the VDD pads cutting the south row's VSS straps. The SRAM clock buffers now leave the channels (commit ee6bf1d; [record](runs/r15_channel_buffers.rst)): on r15's tree the probe's channel drop falls from 15.85 to 8.82 mV on VDD and from 18.32 to 12.29 mV on VSS. Next: the VSS node under the VDD pad (225, 25), which the probe now ranks worst, and a routed run for the sign-off's figure |
| Clock tree | 509.9 ps insertion and 99.6 ps skew at SS (limits 300 and 30) | four attempts (pending list); 167 um from the west `clk` pin to the flop mass costs about 140 ps, so 300 ps needs the clock to enter nearer the flop mass |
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
| `views/` | LEF and Liberty models for the chip, generated by `make handoff` and compared by the sign-off's rebuilt check |
| `runs/` | run table and records |
