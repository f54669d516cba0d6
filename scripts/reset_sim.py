#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim as cells  # noqa: E402

ROOT = cells.ROOT
CONTROLS = ["rec_ready", "side_ready", "org_req_valid", "dbk_valid", "sao_valid", "ring_out_valid"]
READY_INPUTS = ["org_req_ready", "dbk_ready", "sao_ready"]


def write_bench(path, netlist, reset_cycles, run_cycles, trace):
    connections = []
    for port in sorted(netlist.ports):
        if port == "clk":
            connections.append(".clk(clock)")
        elif port == "ring_clk":
            connections.append(".ring_clk(ring_clock)")
        elif port in ("rst_n", "ring_rst_n"):
            connections.append(f".{port}(reset_n)")
        elif port in READY_INPUTS:
            connections.append(f".{port}(1'b1)")
        elif port in CONTROLS:
            connections.append(f".{port}({port})")
        elif netlist.ports[port] == "input":
            connections.append(f".{port}('0)")
    declarations = "\n".join(f"  wire {name};" for name in CONTROLS)
    samples = " ".join("%b" for _ in CONTROLS)
    bench = f"""`timescale 1ns/1ps

module reset_bench;

  logic clock = 1'b0;
  logic ring_clock = 1'b0;
  logic reset_n = 1'b0;
  integer trace;
{declarations}

  {netlist.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // core clock at 1 ns and ring clock at 5 ns; every register starts unknown
  always #0.5 clock = ~clock;
  always #2.5 ring_clock = ~ring_clock;

  initial begin
    trace = $fopen("{trace}", "w");
    for (int cycle = 0; cycle < {reset_cycles + run_cycles}; cycle++) begin
      if (cycle == {reset_cycles}) begin
        reset_n = 1'b1;
      end
      #0.75;
      $fwrite(trace, "%0d {samples}\\n", cycle, {", ".join(CONTROLS)});
      #0.25;
    end
    $fclose(trace);
    $finish;
  end

endmodule
"""
    open(path, "w").write(bench)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a final netlist: "
                                                 "no control output may be unknown once reset has acted.")
    parser.add_argument("netlist", help="flat Verilog netlist, such as 6_final.v")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_sim"), help="folder for generated files")
    parser.add_argument("--reset-cycles", type=int, default=20, help="core cycles with both resets low")
    parser.add_argument("--settle", type=int, default=4, help="core cycles in reset before outputs are judged")
    parser.add_argument("--cycles", type=int, default=600, help="core cycles after release")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise cells.CannotRun(f"{tool} not found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    platform_files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
    platform_files += [os.path.join(stdcell, "empty.v")]
    if len(platform_files) < 6 or not all(os.path.exists(path) for path in platform_files):
        raise cells.CannotRun(f"ASAP7 cell models not found in {stdcell}")
    bench_files = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))

    netlist, text = cells.read_netlist(arguments.netlist)
    for port in CONTROLS + ["clk", "ring_clk", "rst_n", "ring_rst_n"]:
        if port not in netlist.ports:
            raise cells.CannotRun(f"netlist has no port {port}")

    # cell models as in the scan-shift simulation: RVT for every flavour, registers with a 1 ps output delay
    platform = cells.read_models(platform_files)
    own = cells.read_models(bench_files)
    models = dict(own)
    models.update(platform)
    cell_models = {}
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        base = cells.base_of(cell)
        if base and f"{base}_ASAP7_75t_R" in platform:
            cell_models[cell] = f"{base}_ASAP7_75t_R"
        elif cell in own:
            cell_models[cell] = cell
        else:
            raise cells.CannotRun(f"no simulation model for cell {cell}")

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    cells.write_cells(os.path.join(build, "cells.v"), set(cell_models), models, cell_models)
    for cell in sorted(cell_models):
        if cells.SEQUENTIAL.match(cells.base_of(cell) or ""):
            text = re.sub(rf"(?m)^(\s*){re.escape(cell)}(\s)", rf"\g<1>{cells.SIM_PREFIX}{cell}\g<2>", text)
    open(os.path.join(build, "netlist.v"), "w").write(text)
    trace = os.path.join(build, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    write_bench(os.path.join(build, "bench.sv"), netlist, arguments.reset_cycles, arguments.cycles, trace)
    macro_files = sorted({models[model][0] for model in cell_models.values() if models[model][0] in bench_files})

    command = ["iverilog", "-g2012", "-o", os.path.join(build, "bench.vvp"), "-s", "reset_bench",
               os.path.join(build, "bench.sv"), os.path.join(build, "cells.v"), os.path.join(build, "netlist.v")]
    compiled = subprocess.run(command + platform_files + macro_files, capture_output=True, text=True)
    open(os.path.join(build, "compile.log"), "w").write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if line.strip() and "sorry: ifnone" not in line]
        raise cells.CannotRun("iverilog failed:\n" + "\n".join(errors[:20]))
    run = subprocess.run(["vvp", "-n", os.path.join(build, "bench.vvp")], capture_output=True, text=True, cwd=build)
    open(os.path.join(build, "run.log"), "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(trace):
        raise cells.CannotRun("vvp failed:\n" + (run.stdout + run.stderr)[-2000:])

    rows = [line.split() for line in open(trace) if line.strip()]
    expected = arguments.reset_cycles + arguments.cycles
    if len(rows) != expected or any(len(row) != len(CONTROLS) + 1 for row in rows):
        raise cells.CannotRun(f"{trace} holds {len(rows)} rows, expected {expected}")

    # From a few edges into reset on, every control output must be 0 or 1 at every cycle.
    failures = 0
    print(f"{'output':<15} {'first unknown':>13} {'unknown cycles':>14} {'in reset':>8} {'at the end':>10}")
    for index, name in enumerate(CONTROLS):
        values = [row[index + 1] for row in rows]
        judged = list(enumerate(values))[arguments.settle:]
        unknown = [cycle for cycle, value in judged if value not in ("0", "1")]
        in_reset = values[arguments.settle:arguments.reset_cycles]
        reset_value = "".join(sorted(set(in_reset)))
        first = str(unknown[0]) if unknown else "-"
        print(f"{name:<15} {first:>13} {len(unknown):>14} {reset_value:>8} {values[-1]:>10}")
        failures += bool(unknown)
    passed = len(CONTROLS) - failures
    print(f"reset sim: reset released at cycle {arguments.reset_cycles}, judged from cycle {arguments.settle} "
          f"to {expected - 1}")
    print(f"{passed} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except cells.CannotRun as error:
        print(f"reset sim: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
