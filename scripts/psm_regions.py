#!/usr/bin/env python3
"""Worst drop by region from the voltage files of scripts/psm_probe.tcl."""
import argparse
import csv
import sys

REGIONS = {
    "block": (0, 0, 300, 300),
    "south row, 100 < x < 200, y < 45": (100, 0, 200, 45),
    "west regfile channel": (96.5, 0, 100.6, 37.8),
    "east regfile channel": (145.2, 0, 149.3, 37.8),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefixes", nargs="+", help="ILF_PROBE_OUT of each probe run")
    arguments = parser.parse_args()
    print("| probe | net | region | worst mV | instance | x, y um |")
    print("|---|---|---|---|---|---|")
    for prefix in arguments.prefixes:
        for net, supply in (("vdd", 0.7), ("vss", 0.0)):
            try:
                rows = list(csv.DictReader(open(f"{prefix}_{net}.csv")))
            except OSError as error:
                print(f"psm regions: cannot run: {prefix}_{net}.csv: {error.strerror}")
                return 2
            if not rows:
                print(f"psm regions: cannot run: {prefix}_{net}.csv has no nodes")
                return 2
            for row in rows:
                row["drop"] = abs(supply - float(row["Voltage"])) * 1e3
                row["x"] = float(row["X location"])
                row["y"] = float(row["Y location"])
            for label, (x0, y0, x1, y1) in REGIONS.items():
                inside = [row for row in rows if x0 <= row["x"] <= x1 and y0 <= row["y"] <= y1]
                if not inside:
                    print(f"psm regions: cannot run: no node of {prefix}_{net}.csv in the {label}")
                    return 2
                worst = max(inside, key=lambda row: row["drop"])
                print(f"| {prefix} | {net.upper()} | {label} | {worst['drop']:.2f} | {worst['Instance']} | "
                      f"{worst['x']:.2f}, {worst['y']:.2f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
