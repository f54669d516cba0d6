import os
import re
import sys

import odb

CHAINS = 8
CHAIN_CLOCK = "clk"
LOCKUP_CLOCK = "ring_clk"
REPEATERS = ("BUF", "HB", "INV", "CKINV")
LATCHES = ("DLL", "DHL")
PLAIN_FLOPS = ("DFF", "ASYNC_DFF")

failures = []


def check(passed, message):
    print(("ok    " if passed else "FAIL  ") + message)
    if not passed:
        failures.append(message)


def master(inst):
    return inst.getMaster().getName()


def driver(net):
    sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return sources[0] if len(sources) == 1 else None


def input_net(inst, pin=None):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and (pin is None or iterm.getMTerm().getName() == pin):
            return iterm.getNet()
    return None


def port_behind(net, memo, through_gates=False):
    # port at the root of a net, through buffers, inverters and, for clocks, clock gates
    path = []
    port = None
    while net is not None:
        if net.getId() in memo:
            port = memo[net.getId()]
            break
        path.append(net.getId())
        bterms = net.getBTerms()
        if bterms:
            port = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if master(inst).startswith(REPEATERS):
            net = input_net(inst)
        elif through_gates and master(inst).startswith("ICG"):
            net = input_net(inst, "CLK")
        else:
            break
    for key in path:
        memo[key] = port
    return port


def trace(block, k, owner, repeated):
    # chain k in shift order, walked back from scan_out[k], and what broke it if anything
    elements = []
    flops = 0
    port = block.findBTerm(f"scan_out[{k}]")
    net = port.getNet() if port else None
    seen = set()
    while True:
        where = f"{flops} flops before scan_out[{k}]"
        if net is None:
            return elements[::-1], f"open scan connection {where}"
        if net.getId() in seen:
            return elements[::-1], f"loop at net {net.getName()}"
        seen.add(net.getId())
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return elements[::-1], None if inputs == [f"scan_in[{k}]"] else f"reaches port {inputs[0]} {where}"
        source = driver(net)
        if source is None:
            return elements[::-1], f"net {net.getName()} has no single driver, {where}"
        inst, pin = source.getInst(), source.getMTerm().getName()
        name = master(inst)
        if name.startswith("SDF") and pin == "QN":
            if inst.getName() in owner:
                repeated.append(inst.getName())
                return elements[::-1], f"{inst.getName()} is in chain {owner[inst.getName()]} already"
            owner[inst.getName()] = k
            elements.append(inst)
            flops += 1
            net = input_net(inst, "SI")
        elif name.startswith(LATCHES) and pin == "Q":
            elements.append(inst)
            net = input_net(inst, "D")
        elif name.startswith(REPEATERS):
            net = input_net(inst)
        else:
            return elements[::-1], f"passes through {inst.getName()} ({name}) pin {pin}, {where}"


def read_report(path):
    chains, lockups = {}, set()
    for line in open(path):
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit() and fields[1].isdigit():
            chains[int(fields[0])] = (int(fields[1]), fields[3], fields[4])
        elif len(fields) >= 4 and fields[1] == "chain" and fields[2].isdigit():
            lockups.add((fields[0], int(fields[2])))
    return chains, lockups


def main(database, report):
    if not os.path.exists(database):
        print(f"scan chains: cannot run: {database} not found")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()

    # ports
    indices = {name: sorted(int(match.group(1)) for bterm in block.getBTerms()
                            if (match := re.fullmatch(rf"{name}\[(\d+)\]", bterm.getName())))
               for name in ("scan_in", "scan_out")}
    check(all(found == list(range(CHAINS)) for found in indices.values()),
          f"scan_in and scan_out [0] to [{CHAINS - 1}] ({len(indices['scan_in'])} and {len(indices['scan_out'])} ports)")

    # chains as wired
    owner, repeated = {}, []
    chains = [trace(block, k, owner, repeated) for k in range(CHAINS)]
    clock_memo = {}
    clock = {}
    for elements, _ in chains:
        for inst in elements:
            clock[inst.getName()] = port_behind(input_net(inst, "CLK"), clock_memo, through_gates=True)
    lengths = []
    for k, (elements, problem) in enumerate(chains):
        flops = [inst for inst in elements if master(inst).startswith("SDF")]
        latches = [f"{inst.getName()} after flop {elements.index(inst)}" for inst in elements
                   if master(inst).startswith(LATCHES)]
        lengths.append(len(flops))
        message = f"chain {k}: {len(flops)} flops from scan_in[{k}] to scan_out[{k}]"
        if latches:
            message += ", lockup " + ", ".join(latches)
        check(problem is None, f"chain {k}: {problem}" if problem else message)
    whole = all(problem is None for _, problem in chains)
    check(whole and max(lengths) - min(lengths) <= 1,
          f"chain lengths {min(lengths)} to {max(lengths)}, at most one apart" + ("" if whole else " (chains not whole)"))

    # every flop scanned, and in one chain
    insts = list(block.getInsts())
    scan_flops = [inst.getName() for inst in insts if master(inst).startswith("SDF")]
    plain = [inst.getName() for inst in insts if master(inst).startswith(PLAIN_FLOPS)]
    missing = sorted(set(scan_flops) - set(owner))
    message = f"{len(owner)} of {len(scan_flops)} scan flops in exactly one chain"
    if plain:
        message += f", {len(plain)} flops without scan such as {plain[0]}"
    if missing:
        message += f", {len(missing)} in no chain such as {missing[0]}"
    if repeated:
        message += f", {len(repeated)} in two chains such as {repeated[0]}"
    check(not plain and not missing and not repeated, message)

    # scan enable
    enable_memo = {}
    loose = [inst.getName() for inst in insts if master(inst).startswith(("SDF", "ICG"))
             and port_behind(input_net(inst, "SE"), enable_memo) != "scan_en"]
    check(not loose, f"SE of every scan flop and clock gate on scan_en {loose[:3]}")

    # clock domains: chain 0 holds the ring_clk flops, a lockup latch on ring_clk, then clk flops
    others = sorted({clock[name] or "no port" for name in clock} - {CHAIN_CLOCK, LOCKUP_CLOCK})
    check(not others, f"scan flops and latches clocked by {CHAIN_CLOCK} or {LOCKUP_CLOCK} only {others}")
    latches = [inst for inst in insts if master(inst).startswith(LATCHES)]
    chain_zero = chains[0][0]
    problems = []
    if len(latches) != 1:
        problems.append(f"{len(latches)} latches in the design")
    if chains[0][1]:
        problems.append("chain 0 is not whole")
    lockups = [index for index, inst in enumerate(chain_zero) if master(inst).startswith(LATCHES)]
    if len(lockups) == 1:
        lockup = chain_zero[lockups[0]]
        before = [clock[inst.getName()] for inst in chain_zero[:lockups[0]]]
        after = [clock[inst.getName()] for inst in chain_zero[lockups[0] + 1:]]
        ring = sum(domain == LOCKUP_CLOCK for domain in before)
        summary = (f"chain 0: {ring} {LOCKUP_CLOCK} flops, lockup {lockup.getName()} ({master(lockup)}) "
                   f"on {clock[lockup.getName()]}, {len(after)} {CHAIN_CLOCK} flops")
        if clock[lockup.getName()] != LOCKUP_CLOCK:
            problems.append(f"lockup clocked by {clock[lockup.getName()]}")
        if ring == 0 or ring < len(before):
            problems.append(f"{ring} of {len(before)} flops before the lockup on {LOCKUP_CLOCK}")
        if not after or set(after) != {CHAIN_CLOCK}:
            problems.append(f"{after.count(CHAIN_CLOCK)} of {len(after)} flops after the lockup on {CHAIN_CLOCK}")
    else:
        summary = "chain 0: no lockup" if not lockups else f"chain 0: {len(lockups)} latches"
        problems.append("chain 0 needs exactly one latch")
    check(not problems, summary + (f" ({', '.join(problems)})" if problems else ""))
    stray = [inst.getName() for elements, _ in chains[1:] for inst in elements
             if clock[inst.getName()] != CHAIN_CLOCK or master(inst).startswith(LATCHES)]
    check(not stray, f"chains 1 to {CHAINS - 1} hold {CHAIN_CLOCK} flops only {stray[:3]}")

    # the stitching report against the wiring
    if not os.path.exists(report):
        check(False, f"chain report {report} not found")
    else:
        listed, listed_lockups = read_report(report)
        wired = {}
        for k, (elements, _) in enumerate(chains):
            flops = [inst.getName() for inst in elements if master(inst).startswith("SDF")]
            wired[k] = (lengths[k], flops[0] if flops else "-", flops[-1] if flops else "-")
        differ = [k for k in range(CHAINS) if listed.get(k) != wired[k]]
        wired_lockups = {(inst.getName(), k) for k, (elements, _) in enumerate(chains) for inst in elements
                         if master(inst).startswith(LATCHES)}
        check(listed and sorted(listed) == list(range(CHAINS)) and not differ and listed_lockups == wired_lockups,
              f"chain report agrees on lengths, ends and lockups ({len(listed)} chains listed, differing {differ})")

    print(f"{len(failures)} scan chain checks failed" if failures else "scan chain checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    arguments = sys.argv[1:]
    main(arguments[0] if arguments else os.path.join(os.environ.get("RESULTS_DIR", ""), "3_3_place_gp.odb"),
         arguments[1] if len(arguments) > 1 else os.path.join(os.environ.get("REPORTS_DIR", ""), "scan_chains.rpt"))
