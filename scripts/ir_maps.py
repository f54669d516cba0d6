#!/usr/bin/env python3
import argparse
import csv
import math
import os
import struct
import sys
import tomllib
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCALE = 1.25
LIMIT_PERCENT = 3.0
SUPPLY = 0.70
PAD_UM = 16.0
BIN_UM = 1.0
ZOOM = 3
COLOURS = [(0.0, (20, 40, 140)), (0.25, (30, 140, 220)), (0.5, (60, 190, 90)), (0.75, (240, 200, 40)), (1.0, (220, 40, 30))]
EMPTY = (235, 235, 235)
OVER = (255, 0, 255)


class CannotRun(Exception):
    pass


def read_drops(path, net):
    if not os.path.exists(path):
        raise CannotRun(f"{path} not found; run the sign-off's ir check first")
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                raise CannotRun(f"{path}: unreadable row {row}")
    if not points:
        raise CannotRun(f"{path} holds no voltages")
    return points


# A bump's current crosses the edge of its pad on M9, where the sign-off's ir check feeds the net.
def read_bump_currents(path, bumps):
    if not os.path.exists(path):
        raise CannotRun(f"{path} not found; run the sign-off's ir check first")
    half = PAD_UM / 2

    def pad(layer, x, y):
        if layer != "M9":
            return None
        for bump in bumps:
            if abs(x - bump[0]) <= half and abs(y - bump[1]) <= half:
                return bump
        return None

    currents = {bump: 0.0 for bump in bumps}
    with open(path) as stream:
        reader = csv.reader(stream)
        next(reader, None)
        for row in reader:
            try:
                first = pad(row[0], float(row[1]), float(row[2]))
                second = pad(row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: unreadable row {row}")
            if (first is None) != (second is None):
                currents[first or second] += amperes
    if not any(currents.values()):
        raise CannotRun(f"{path}: no current crosses a bump's pad")
    return currents


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOURS[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(path, drops, bumps, limit_volts):
    right = max(max(x for x, _, _ in drops), max(x for x, _ in bumps) + 8) + 2
    top = max(max(y for _, y, _ in drops), max(y for _, y in bumps) + 8) + 2
    columns, rows = int(right / BIN_UM) + 1, int(top / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in drops:
        column, row = int(x / BIN_UM), rows - 1 - int(y / BIN_UM)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    pixels = [[EMPTY if value is None else colour(value / limit_volts) for value in line for _ in range(ZOOM)]
              for line in worst for _ in range(ZOOM)]

    # each pad as a 16 um outline
    scale = ZOOM / BIN_UM
    width, height = columns * ZOOM, rows * ZOOM
    half = int(8 * scale)
    for x, y in bumps:
        column, row = int(x * scale), height - 1 - int(y * scale)
        for step in range(-half, half + 1):
            for c, r in ((column + step, row - half), (column + step, row + half), (column - half, row + step), (column + half, row + step)):
                if 0 <= c < width and 0 <= r < height:
                    pixels[r][c] = (0, 0, 0)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="Static IR maps of VDD and VSS at 1.25 times the workload's power, "
                                                 "from the sign-off's ir check, and the worst drop in each bump's area.")
    parser.add_argument("ir", help="the ir folder of a sign-off run, with NET.voltage.csv for VDD and VSS")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "ilf.limits.toml"), help="sign-off limits with power.sources")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ir_maps"))
    parser.add_argument("--supply", type=float, default=SUPPLY, help="supply of the ir check's corner in volts")
    arguments = parser.parse_args()

    try:
        sources = tomllib.load(open(arguments.config, "rb"))["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"no power.sources in {arguments.config}: {error}")
    os.makedirs(arguments.out, exist_ok=True)
    limit_volts = arguments.supply * LIMIT_PERCENT / 100

    # static drop scales with current, so each drop is taken 1.25 times
    failures = 0
    for net in ("VDD", "VSS"):
        points = read_drops(os.path.join(arguments.ir, f"{net}.voltage.csv"), net)
        reference = arguments.supply if net == "VDD" else 0.0
        drops = [(x, y, SCALE * abs(voltage - reference)) for x, y, voltage in points]
        bumps = [(x, y) for _, x, y in sources.get(net, [])]
        if not bumps:
            raise CannotRun(f"no sources for {net} in {arguments.config}")
        picture = os.path.join(arguments.out, f"ir_{net}.png")
        draw(picture, drops, bumps, limit_volts)

        worst = max(drops, key=lambda point: point[2])
        passed = worst[2] <= limit_volts
        failures += not passed
        print(f"{net}: worst {1e3 * worst[2]:.2f} mV ({100 * worst[2] / arguments.supply:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) "
              f"at 1.25 times, limit {1e3 * limit_volts:.1f} mV: {'pass' if passed else 'FAIL'}; map {picture}")

        # each pin belongs to the nearest bump of its net
        areas = {bump: [] for bump in bumps}
        for x, y, drop in drops:
            nearest = min(bumps, key=lambda bump: math.hypot(bump[0] - x, bump[1] - y))
            areas[nearest].append(drop)
        currents = read_bump_currents(os.path.join(arguments.ir, f"{net}.current.csv"), bumps)
        table = [f"{net}, 1.25 times the workload's power",
                 f"  {'bump':<14} {'pins':>6} {'mA':>7} {'worst mV':>9} {'worst %':>8}  result"]
        for bump in bumps:
            values = areas[bump]
            label = f"({bump[0]:g}, {bump[1]:g})"
            current = f"{1e3 * SCALE * currents[bump]:>7.1f}"
            if not values:
                table.append(f"  {label:<14} {0:>6} {current} {'-':>9} {'-':>8}  no pins")
                continue
            highest = max(values)
            verdict = "pass" if highest <= limit_volts else "FAIL"
            table.append(f"  {label:<14} {len(values):>6} {current} {1e3 * highest:>9.2f} {100 * highest / arguments.supply:>8.2f}  {verdict}")
        table.append(f"  {'all bumps':<14} {len(drops):>6} {1e3 * SCALE * sum(currents.values()):>7.1f}")
        print("\n".join(table[1:]))
        with open(os.path.join(arguments.out, f"bumps_{net}.txt"), "w") as stream:
            stream.write("\n".join(table) + "\n")
    print(f"ir maps: colour from 0 (blue) to {LIMIT_PERCENT:g}% of {arguments.supply:g} V (red), magenta above, grey without pins")
    print(f"{2 - failures} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ir maps: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
