#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SIM_PREFIX = "shift_"
INSTANCE = re.compile(r"^[ \t]*(?!module\b|input\b|output\b|inout\b|wire\b|assign\b)([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((?:[^;]|\\\S+)*?\);[ \t]*\n", re.M)

TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S))",
    re.S,
)


class CannotRun(Exception):
    pass


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        elif symbol is not None:
            yield ("sym", symbol)


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", None)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CannotRun(f"netlist: expected {value or 'a token'} near token {self.position}, found {token[1]}")
        self.position += 1
        return token[1]

    def range_of(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bits(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            found = []
            while True:
                found += self.bits(netlist)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return found
        if kind == "num":
            self.take()
            width, _, digits = value.partition("'")
            if not digits:
                raise CannotRun(f"netlist: bare number {value} in a connection")
            return [f"const:{digits}"] * int(width)
        name = self.take()
        if self.peek()[1] == "[":
            msb, lsb = self.range_of()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in netlist.widths:
            msb, lsb = netlist.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        netlist = Netlist()
        self.take("module")
        netlist.top = self.take()
        depth = 0
        while True:
            symbol = self.take()
            depth += symbol == "("
            depth -= symbol == ")"
            if symbol == ";" and depth == 0:
                break
        while self.peek()[1] != "endmodule":
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                width = self.range_of() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if width:
                        netlist.widths[name] = width
                    if keyword != "wire":
                        netlist.ports[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.bits(netlist)
                self.take("=")
                right = self.bits(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise CannotRun("netlist: assign with unequal widths")
                for target, source in zip(left, right):
                    netlist.assigns[target] = source
            else:
                cell = self.take()
                if self.peek()[1] == "#":
                    raise CannotRun(f"netlist: parameters on instance of {cell}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.bits(netlist)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                netlist.instances[name] = (cell, pins)
        self.take("endmodule")
        return netlist


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read netlist {path}: {error.strerror}")
    modules = len(re.findall(r"^\s*module\s", text, re.M))
    if modules != 1:
        raise CannotRun(f"netlist {path}: {modules} modules, expected one flat module")
    netlist = Parser(text).module()
    if not netlist.instances:
        raise CannotRun(f"netlist {path}: no instances")
    return netlist, text


def read_models(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, _, header, body = match.groups()
            directions = {}
            order = []
            declared = (header or "") + ";" + body
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=;|\b(?:input|output|inout)\b|$)", declared, re.S):
                direction, names = declaration.groups()
                names = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg|signed)\b", " ", names)
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    directions[pin] = direction
                    order.append(pin)
            if header and not order:
                order = re.findall(r"[A-Za-z_]\w*", header)
            models[name] = (path, order, directions)
    return models


def base_of(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else None


def driver_map(netlist, models, cell_models):
    drivers = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in expand(netlist, port):
                drivers[bit] = ("port", bit)
    for name, (cell, pins) in netlist.instances.items():
        directions = models[cell_models[cell]][2]
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)
    for target, source in netlist.assigns.items():
        drivers.setdefault(target, ("assign", source))
    return drivers


def shift_cone(netlist, drivers, flops, outputs):
    # with scan_en at 1 the data pins of the scan flops and the enables of the clock gates cannot reach a chain
    ignored = {"SDF": "D", "ICG": "ENA"}
    keep = set()
    work = list(flops)
    nets = list(outputs)
    while work or nets:
        for name in work:
            if name in keep:
                continue
            keep.add(name)
            cell, pins = netlist.instances[name]
            base = base_of(cell) or cell
            skip = next((pin for prefix, pin in ignored.items() if base.startswith(prefix)), None)
            for pin, bits in pins.items():
                if pin != skip:
                    nets.extend(bits)
        work = []
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                nets.append(driver[1])
            elif driver[1] not in keep:
                work.append(driver[1])
    return keep


def trace_chains(netlist, chains, drivers):
    results = []
    owner = {}
    for k in range(chains):
        net = f"scan_out[{k}]"
        flops, latches, inverters, problem = [], [], 0, None
        seen = set()
        while problem is None:
            if net in seen:
                problem = f"loop at net {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                problem = f"net {plain(net)} has no driver, {len(flops)} flops from scan_out[{k}]"
            elif driver[0] == "port":
                if net != f"scan_in[{k}]":
                    problem = f"reaches input port {net} in place of scan_in[{k}]"
                break
            elif driver[0] == "assign":
                net = driver[1]
                if net.startswith("const:"):
                    problem = f"tied to a constant {len(flops)} flops from scan_out[{k}]"
            else:
                _, name, pin = driver
                cell = netlist.instances[name][0]
                base = base_of(cell) or cell
                if base.startswith("SDF") and pin == "QN":
                    if name in owner:
                        problem = f"{plain(name)} is already in chain {owner[name]}"
                        break
                    owner[name] = k
                    flops.append(name)
                    inverters += 1
                    follow = "SI"
                elif base.startswith(("DLL", "DHL")):
                    latches.append(name)
                    follow = "D"
                elif base.startswith(("BUF", "HB")):
                    follow = "A"
                elif base.startswith(("INV", "CKINV")):
                    inverters += 1
                    follow = "A"
                elif base.startswith("TIE"):
                    problem = f"tied by {plain(name)} ({cell}), {len(flops)} flops from scan_out[{k}]"
                    break
                else:
                    problem = f"passes through {plain(name)} ({cell}) pin {pin}"
                    break
                bits = netlist.instances[name][1].get(follow) or []
                if len(bits) != 1:
                    problem = f"pin {follow} of {plain(name)} is unconnected, {len(flops)} flops from scan_out[{k}]"
                    break
                net = bits[0]
        flops.reverse()
        latches.reverse()
        results.append({"flops": flops, "latches": latches, "inverted": inverters % 2 == 1, "problem": problem})
    return results


def expand(netlist, port):
    if port in netlist.widths:
        msb, lsb = netlist.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_report(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit() and fields[1].isdigit():
            chains[int(fields[0])] = {"length": int(fields[1]), "first": plain(fields[3]), "last": plain(fields[4])}
    if not chains:
        raise CannotRun(f"chain report {path} holds no chains")
    return chains


def write_cells(path, used, models, cell_models):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        model = cell_models[cell]
        _, order, directions = models[model]
        sequential = SEQUENTIAL.match(base_of(cell) or "")
        name = SIM_PREFIX + cell if sequential else cell
        if name == model:
            continue
        lines.append(f"module {name} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {directions.get(pin, 'input')} {pin};")
        if order:
            outputs = [pin for pin in order if directions.get(pin) == "output"]
            connections = []
            # register outputs move 1 ps after the edge, so a register whose clock comes some delta cycles
            # later, behind the tree or a clock gate, still takes its neighbour's old value
            for pin in order:
                if sequential and pin in outputs:
                    lines.append(f"  wire {pin}_cell;")
                    lines.append(f"  assign #0.001 {pin} = {pin}_cell;")
                    connections.append(f".{pin}({pin}_cell)")
                else:
                    connections.append(f".{pin}({pin})")
            lines.append(f"  {model} base ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    open(path, "w").write("\n".join(lines))


def write_bench(path, netlist, chains, cycles, clocks, resets, stimulus, response):
    inputs = [port for port, direction in netlist.ports.items() if direction == "input"]
    connections = []
    for port in sorted(netlist.ports):
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif port in inputs:
            connections.append(f".{port}('0)")
    bench = f"""`timescale 1ns/1ps

module scan_shift_bench;

  logic clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] stimulus [{cycles}];
  integer response;

  {netlist.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // both clocks at 10 ns, in phase; scan_in moves on the falling edge, scan_out is read 1 ns before the rising one
  always #5 clock = ~clock;

  initial begin
    $readmemb("{stimulus}", stimulus);
    response = $fopen("{response}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%b\\n", scan_out);
      #6;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""
    open(path, "w").write(bench)


def diagnose(observed, patterns, k, length, inverted):
    window = observed[length:] if length is not None else observed
    if window and all(bit not in "01" for bit in window):
        return "output stays X: the chain is cut or its clock or scan_en does not reach it"
    known = [bit for bit in window if bit in "01"]
    if known and len(set(known)) == 1 and len(known) == len(window):
        return f"output stuck at {known[0]}"
    cycles = len(observed)
    for j, pattern in enumerate(patterns):
        for delay in range(0, cycles - 64):
            for flip in (0, 1):
                if all(observed[n] == str(pattern[n - delay] ^ flip) for n in range(delay, cycles)):
                    what = "its own pattern" if j == k else f"the pattern of chain {j}"
                    sense = "inverted" if flip else "true"
                    return f"output carries {what} after {delay} cycles, {sense} (expected {length} cycles, {'inverted' if inverted else 'true'})"
    if length is None:
        return "output follows no input pattern"
    for n in range(length, cycles):
        expected = str(patterns[k][n - length] ^ inverted)
        if observed[n] != expected:
            return f"first mismatch at cycle {n}: read {observed[n]}, expected {expected}"
    return "mismatch"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist", help="Verilog netlist written after stitching")
    parser.add_argument("--report", help="chain report of the stitching step, to compare lengths and ends")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan", "sim"), help="folder for generated files")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--resets", default="rst_n,ring_rst_n")
    parser.add_argument("--extra", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the cone of the chains")
    parser.add_argument("--jobs", type=int, default=2, help="parallel simulations, each with a share of the chains")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    platform_files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v")))
    platform_files += [os.path.join(stdcell, "empty.v")]
    bench_files = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} not found")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise CannotRun("Icarus Verilog 13 or later is needed: older versions leave the cell models' delayed signals undriven")
    if len(platform_files) < 6 or not all(os.path.exists(path) for path in platform_files):
        raise CannotRun(f"ASAP7 cell models not found in {stdcell}")

    netlist, text = read_netlist(arguments.netlist)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise CannotRun(f"netlist has no port {port}")
    clocks = [name for name in arguments.clocks.split(",") if name]
    resets = [name for name in arguments.resets.split(",") if name]
    for port in clocks + resets:
        if port not in netlist.ports:
            raise CannotRun(f"netlist has no port {port}")
    msb, lsb = netlist.widths.get("scan_in", (0, 0))
    chains = abs(msb - lsb) + 1

    # cell models: RVT for every flavour, the team's own models for the macros
    platform = read_models(platform_files)
    own = read_models(bench_files)
    models = dict(own)
    models.update(platform)
    cell_models = {}
    for cell in sorted({cell for cell, _ in netlist.instances.values()}):
        base = base_of(cell)
        if base and f"{base}_ASAP7_75t_R" in platform:
            cell_models[cell] = f"{base}_ASAP7_75t_R"
        elif cell in own:
            cell_models[cell] = cell
        else:
            raise CannotRun(f"no simulation model for cell {cell}")

    # chains as wired
    drivers = driver_map(netlist, models, cell_models)
    traced = trace_chains(netlist, chains, drivers)
    failures = []
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if (base_of(cell) or "").startswith("SDF")}
    plain_flops = sorted(plain(name) for name, (cell, _) in netlist.instances.items()
                         if SEQUENTIAL.match(base_of(cell) or "") and not (base_of(cell) or "").startswith(("SDF", "DLL", "DHL")))
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    stitched = set()
    for chain in traced:
        stitched.update(chain["flops"])
    if not any(chain["problem"] for chain in traced):
        missing = sorted(plain(name) for name in scan_flops - stitched)
        if missing:
            failures.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
        lengths = [len(chain["flops"]) for chain in traced]
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    expected = {}
    if arguments.report:
        if not os.path.exists(arguments.report):
            raise CannotRun(f"chain report {arguments.report} not found")
        expected = read_report(arguments.report)
        if sorted(expected) != list(range(chains)):
            failures.append(f"chain report lists chains {sorted(expected)}, netlist has {chains}")
    for k, chain in enumerate(traced):
        chain["length"] = None if chain["problem"] else len(chain["flops"])
        if k in expected:
            if chain["length"] is None:
                chain["length"] = expected[k]["length"]
                chain["inverted"] = expected[k]["length"] % 2 == 1
            elif chain["length"] != expected[k]["length"]:
                chain["problem"] = f"{chain['length']} flops wired, the report says {expected[k]['length']}"
            elif (plain(chain["flops"][0]), plain(chain["flops"][-1])) != (expected[k]["first"], expected[k]["last"]):
                chain["problem"] = "first or last flop differs from the report"

    # generated simulation
    arguments.build = os.path.abspath(arguments.build)
    os.makedirs(arguments.build, exist_ok=True)
    longest = max([chain["length"] or 0 for chain in traced] + [len(scan_flops) // max(chains, 1)])
    cycles = longest + arguments.extra
    patterns = []
    for k in range(chains):
        generator = random.Random(arguments.seed * 1000 + k)
        patterns.append([generator.getrandbits(1) for _ in range(cycles)])
    stimulus = os.path.join(arguments.build, "stimulus.mem")
    with open(stimulus, "w") as out:
        for n in range(cycles):
            out.write("".join(str(patterns[k][n]) for k in reversed(range(chains))) + "\n")
    write_cells(os.path.join(arguments.build, "cells.v"), set(cell_models), models, cell_models)
    macro_files = sorted({models[model][0] for model in cell_models.values() if models[model][0] in bench_files})

    # chains split over parallel runs, each holding only the cells that reach its chains
    registers = [name for name, (cell, _) in netlist.instances.items()
                 if (base_of(cell) or "").startswith(("SDF", "DLL", "DHL", "ICG"))]
    gates = [name for name in registers if (base_of(netlist.instances[name][0]) or "").startswith("ICG")]
    jobs = 1 if arguments.full else max(1, min(arguments.jobs, chains))
    groups = [list(range(k, chains, jobs)) for k in range(jobs)]
    statements = None
    if not arguments.full:
        statements = list(INSTANCE.finditer(text))
        if len(statements) != len(netlist.instances) or any(match.group(2) not in netlist.instances for match in statements):
            raise CannotRun("netlist layout not understood for pruning; run with --full")
    runs = []
    for index, group in enumerate(groups):
        folder = os.path.join(arguments.build, f"run{index}")
        os.makedirs(folder, exist_ok=True)
        response = os.path.join(folder, "response.txt")
        if os.path.exists(response):
            os.remove(response)
        netlist_text = text
        if statements is not None:
            if jobs == 1 or any(traced[k]["problem"] for k in group):
                seeds = registers
            else:
                seeds = gates + [name for k in group for name in traced[k]["flops"] + traced[k]["latches"]]
            keep = shift_cone(netlist, drivers, seeds, [f"scan_out[{k}]" for k in group])
            pieces = []
            last = 0
            for match in statements:
                if match.group(2) not in keep:
                    pieces.append(text[last:match.start()])
                    last = match.end()
            pieces.append(text[last:])
            netlist_text = "".join(pieces)
            print(f"scan shift: run {index}, chains {', '.join(map(str, group))}: {len(keep)} of {len(netlist.instances)} "
                  f"instances reach the chains through their scan path, clock or scan_en")
        for cell in sorted({cell for cell, _ in netlist.instances.values()}):
            if SEQUENTIAL.match(base_of(cell) or ""):
                netlist_text = re.sub(rf"(?m)^(\s*){re.escape(cell)}(\s)", rf"\g<1>{SIM_PREFIX}{cell}\g<2>", netlist_text)
        open(os.path.join(folder, "netlist.v"), "w").write(netlist_text)
        write_bench(os.path.join(folder, "bench.sv"), netlist, chains, cycles, clocks, resets, stimulus, response)
        runs.append((group, folder, response))

    started = time.time()
    processes = []
    for group, folder, response in runs:
        command = ["iverilog", "-g2012", "-o", os.path.join(folder, "bench.vvp"), "-s", "scan_shift_bench",
                   os.path.join(folder, "bench.sv"), os.path.join(arguments.build, "cells.v"),
                   os.path.join(folder, "netlist.v")] + platform_files + macro_files
        processes.append(subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True))
    for (group, folder, response), process in zip(runs, processes):
        output = process.communicate()[0]
        open(os.path.join(folder, "compile.log"), "w").write(output)
        if process.returncode != 0:
            errors = [line for line in output.splitlines() if "sorry: ifnone" not in line and line.strip()]
            raise CannotRun("iverilog failed:\n" + "\n".join(errors[:20]))
    compiled = time.time()
    processes = [subprocess.Popen(["vvp", "-n", os.path.join(folder, "bench.vvp")], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, cwd=folder) for _, folder, _ in runs]
    observed = {}
    for (group, folder, response), process in zip(runs, processes):
        output = process.communicate()[0]
        open(os.path.join(folder, "run.log"), "w").write(output)
        if process.returncode != 0 or not os.path.exists(response):
            raise CannotRun("vvp failed:\n" + output[-2000:])
        rows = [line.strip() for line in open(response) if line.strip()]
        if len(rows) != cycles or any(len(row) != chains for row in rows):
            raise CannotRun(f"{response} holds {len(rows)} rows, expected {cycles}")
        for k in group:
            observed[k] = "".join(row[chains - 1 - k] for row in rows)
    finished = time.time()
    print(f"scan shift: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, {chains} chains, "
          f"{cycles} cycles in {len(runs)} runs; compile {compiled - started:.1f} s, run {finished - compiled:.1f} s")

    # every chain's output is its own pattern, delayed by its length and inverted by odd stage counts
    passed = 0
    print(f"{'chain':<6} {'length':>6} {'latches':>7} {'sense':<8} result")
    for k, chain in enumerate(traced):
        length, inverted = chain["length"], chain["inverted"]
        message = chain["problem"]
        shifted = length is not None and all(observed[k][n] == str(patterns[k][n - length] ^ inverted)
                                             for n in range(length, cycles))
        if shifted and message is None:
            passed += 1
            print(f"{k:<6} {length:>6} {len(chain['latches']):>7} {'inverted' if inverted else 'true':<8} pass")
            continue
        if shifted:
            simulated = f"shifts correctly through the {length} flops wired"
        else:
            simulated = diagnose(observed[k], patterns, k, length, inverted)
        message = f"{message}; {simulated}" if message else simulated
        print(f"{k:<6} {length if length is not None else '-':>6} {len(chain['latches']):>7} "
              f"{'inverted' if inverted else 'true':<8} FAIL: {message}")
    for failure in failures:
        print(f"scan shift: FAIL: {failure}")
    print(f"{passed} passed, {chains - passed + len(failures)} failed")
    return 0 if passed == chains and not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"scan shift: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
