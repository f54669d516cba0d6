#!/usr/bin/env python3
import argparse
import collections
import re
import sys

LIMIT_PERCENT = 25.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", re.M)
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances of a netlist.")
    parser.add_argument("netlist", help="flat Verilog netlist, such as 6_final.v")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
    except OSError as error:
        print(f"vt mix: cannot run: {arguments.netlist}: {error.strerror}")
        return 2
    # fill, tap and decap cells are left out, because they would dilute the share
    cells = CELL.findall(text)
    physical = sum(1 for base, _ in cells if PHYSICAL.match(base))
    counts = collections.Counter(NAMES[flavour] for base, flavour in cells if not PHYSICAL.match(base))
    total = sum(counts.values())
    if total == 0:
        print(f"vt mix: cannot run: no ASAP7 standard cells in {arguments.netlist}")
        return 2

    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:<5} {counts[name]:>7} {100 * counts[name] / total:6.2f}%")
    share = 100 * counts["SLVT"] / total
    passed = share <= arguments.limit
    print(f"vt mix: {'pass' if passed else 'FAIL'}: SLVT {share:.2f}% of {total} instances (at most {arguments.limit:g}%), "
          f"{physical} fill, tap and decap cells left out")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
