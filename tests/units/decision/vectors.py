#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

root = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root))

from model.sao import (BANDS, Bins, Settings, ctu_bins, decide_ctu, edge_category, CLASS_NEIGHBORS,
                       unpack_word)

STYLES = ["noise", "band", "edge", "wrongsign", "large", "mixed", "sparse", "flat"]
LAMBDAS = [0x0000, 0x0001, 0x0640, 0x0200, 0x2000, 0xffff]


def clip(value):
    return max(0, min(1023, value))


def texture(rng, rows, columns, style):
    """Reconstructed samples of one component."""
    if style == "flat":
        level = rng.randint(0, 1023)
        return [[level] * columns for _ in range(rows)]
    if style == "sparse":
        levels = [rng.randint(0, 1023) for _ in range(2)]
        return [[levels[rng.getrandbits(1)] for _ in range(columns)] for _ in range(rows)]
    base = rng.randint(0, 1023)
    slope_x = rng.uniform(-6, 6)
    slope_y = rng.uniform(-6, 6)
    noise = rng.choice([2, 8, 40, 200])
    return [[clip(int(base + slope_x * x + slope_y * y + rng.randint(-noise, noise))) for x in range(columns)]
            for y in range(rows)]


def view_of(rng, samples):
    """Samples with a one-sample border, None where unavailable."""
    rows = len(samples)
    columns = len(samples[0])
    missing = [rng.random() < 0.4 for _ in range(4)]
    view = [[None] * (columns + 2) for _ in range(rows + 2)]
    for y in range(rows + 2):
        for x in range(columns + 2):
            inside = 1 <= y <= rows and 1 <= x <= columns
            if inside:
                view[y][x] = samples[y - 1][x - 1]
                continue
            edge = (y == 0, y == rows + 1, x == 0, x == columns + 1)
            if any(m and e for m, e in zip(missing, edge)):
                continue
            sy = min(max(y - 1, 0), rows - 1)
            sx = min(max(x - 1, 0), columns - 1)
            view[y][x] = clip(samples[sy][sx] + rng.randint(-20, 20))
    return view


def originals_of(rng, view, style):
    rows = len(view) - 2
    columns = len(view[0]) - 2
    bias = [0] * BANDS
    category_bias = [0] * 5
    edge_class = rng.randrange(4)
    if style in ("band", "large", "mixed"):
        first = rng.randrange(BANDS)
        scale = 60 if style == "large" else 12
        for k in range(rng.randint(1, 6)):
            bias[(first + k) % BANDS] = rng.randint(-scale, scale)
    if style in ("edge", "wrongsign", "mixed", "large"):
        magnitude = 45 if style == "large" else rng.randint(2, 14)
        flip = -1 if style == "wrongsign" else 1
        category_bias = [0, flip * magnitude, flip * magnitude // 2, -flip * magnitude // 2, -flip * magnitude]
    noise = 1 if style == "flat" else 3
    originals = []
    for y in range(rows):
        row = []
        for x in range(columns):
            value = view[y + 1][x + 1]
            (ax, ay), (bx, by) = CLASS_NEIGHBORS[edge_class]
            category = edge_category(value, view[y + 1 + ay][x + 1 + ax], view[y + 1 + by][x + 1 + bx])
            row.append(clip(value + bias[value >> 5] + category_bias[category] + rng.randint(-noise, noise)))
        originals.append(row)
    return originals


def sample_bins(rng, height):
    views = []
    originals = []
    for component in range(3):
        scale = 1 if component == 0 else 2
        style = rng.choice(STYLES)
        samples = texture(rng, height // scale, 64 // scale, style)
        view = view_of(rng, samples)
        views.append(view)
        originals.append(originals_of(rng, view, style))
    return ctu_bins(views, originals)


def extreme_bins(rng, height):
    """Bins at the limits that real samples can reach: every sample of a component in one bin at full swing."""
    bins = Bins()
    for component in range(3):
        total = 64 * height if component == 0 else 16 * height
        sign = rng.choice([-1, 1])
        band = 0 if sign > 0 else BANDS - 1
        if rng.random() < 0.5:
            bins.band_count[component][band] = total
            bins.band_sum[component][band] = sign * 1023 * total
        else:
            left = total
            for band in rng.sample(range(BANDS), 6):
                count = rng.randint(0, left)
                left -= count
                bins.band_count[component][band] = count
                bins.band_sum[component][band] = rng.randint(-1023 * count, 1023 * count)
        for edge_class in range(4):
            left = total
            for category in range(4):
                count = left if category == 3 else rng.randint(0, left)
                left -= count
                swing = rng.choice([1023, 40, 1])
                bins.edge_count[component][edge_class][category] = count
                bins.edge_sum[component][edge_class][category] = rng.randint(-swing * count, swing * count)
    return bins


def busy_bins(rng, height):
    """Every bin full with a mean of 8 or more, so that every search walks all eight candidates."""
    bins = Bins()
    for component in range(3):
        total = 64 * height if component == 0 else 16 * height
        per_band = total // BANDS
        per_category = total // 4
        for band in range(BANDS):
            bins.band_count[component][band] = per_band
            bins.band_sum[component][band] = rng.choice([-1, 1]) * rng.randint(9, 25) * per_band
        for edge_class in range(4):
            for category in range(4):
                sign = 1 if category < 2 else -1
                bins.edge_count[component][edge_class][category] = per_category
                bins.edge_sum[component][edge_class][category] = sign * rng.randint(9, 25) * per_category
    return bins


def tiny_bins(rng, previous):
    """A few small bins, often repeated between band and edge bins and between neighbours, so that costs tie."""
    if previous and rng.random() < 0.5:
        return copy_bins(rng.choice(previous), rng, rng.choice([0, 0, 1]))
    bins = Bins()
    palette = [(rng.randint(1, 4), rng.randint(1, 12)) for _ in range(3)]
    if rng.random() < 0.3:
        palette.append((1, rng.randint(30, 40)))
    for component in range(3):
        for _ in range(rng.randint(0, 3)):
            count, total = rng.choice(palette)
            sign = rng.choice([-1, 1])
            band = rng.randrange(BANDS)
            bins.band_count[component][band] += count
            bins.band_sum[component][band] += sign * total
        for _ in range(rng.randint(0, 3)):
            count, total = rng.choice(palette)
            category = rng.randrange(4)
            sign = 1 if category < 2 else -1
            if rng.random() < 0.2:
                sign = -sign
            edge_class = rng.randrange(4)
            bins.edge_count[component][edge_class][category] += count
            bins.edge_sum[component][edge_class][category] += sign * total
    return bins


def sensitivities(costs, settings):
    """Decisions of a CTU that turn on a tie or on one lambda of rate."""
    found = set()
    for name in ("luma", "chroma"):
        table = costs.get(name)
        if not table:
            continue
        edge = min(table["edge{}".format(d)] for d in range(4))
        if table["band"] == edge < table["off"]:
            found.add(name + " band-edge tie")
        if min(table["band"], edge) == table["off"]:
            found.add(name + " off tie")
        if sum(table["edge{}".format(d)] == edge for d in range(4)) > 1 and edge < min(table["off"], table["band"]):
            found.add(name + " edge-edge tie")
    best = costs["new"]
    if costs["merge_left"]:
        if costs["left"] == best:
            found.add("left tie")
        best = min(best, costs["left"])
    if costs["merge_up"]:
        if costs["up"] == best:
            found.add("up tie")
        if costs["merge_left"] and costs["up"] - settings.lambda_luma < best <= costs["up"]:
            found.add("up rate")
    return found


TIE_KINDS = 10


def threshold_picture(rng):
    """One CTU with a bin of N = 1 and S = 31. Its offset of 24 beats 0 only for 584 <= lambda < 608, which the
    clip of the rate at 31 decides, and a strong bin beside it makes its class or band window win."""
    bins = Bins()
    for component in range(3):
        if rng.random() < 0.5:
            edge_class = rng.randrange(4)
            bins.edge_count[component][edge_class][0] = 1
            bins.edge_sum[component][edge_class][0] = 31
            bins.edge_count[component][edge_class][1] = 100
            bins.edge_sum[component][edge_class][1] = 1000
        else:
            band = rng.randrange(BANDS)
            sign = rng.choice([-1, 1])
            bins.band_count[component][band] = 1
            bins.band_sum[component][band] = sign * 31
            bins.band_count[component][(band + 1) % BANDS] = 100
            bins.band_sum[component][(band + 1) % BANDS] = 1000
    settings = Settings(rng.randint(584, 607), rng.randint(584, 607), 3)
    word, costs = decide_ctu(bins, settings, 0, 0, 0, 0, 0, 0)
    return dict(header=1 | 3 << 16, settings=settings, bins=bins, word=word, costs=costs, reset=1, drop=0)


def tie_pictures(rng, wanted):
    """Small pictures kept only when some CTU decides on a tie or on one lambda."""
    records = []
    seen = {}
    for attempt in range(4000):
        if len(seen) == TIE_KINDS and min(seen.values()) >= wanted:
            break
        settings = Settings(rng.choice([0, 1, 2, 16, rng.randint(450, 600)]),
                            rng.choice([0, 1, 2, 16, rng.randint(450, 600)]), rng.choice([3, 3, 1, 2]))
        left_word = 0
        above_words = {}
        previous = []
        picture_records = []
        found = set()
        for row in range(2):
            for col in range(2):
                bins = tiny_bins(rng, previous)
                previous.append(bins)
                merge_left = int(rng.random() < 0.9)
                merge_up = int(rng.random() < 0.9)
                if col == 0:
                    left_word = 0
                word, costs = decide_ctu(bins, settings, col, row, merge_left, merge_up, left_word,
                                         above_words.get(col, 0))
                left_word = word
                above_words[col] = word
                found |= sensitivities(costs, settings)
                header = (int(row == 0 and col == 0) | col << 1 | row << 7 | int(col == 1) << 14
                          | int(row == 1) << 15 | 3 << 16 | merge_left << 18 | merge_up << 19)
                picture_records.append(dict(header=header, settings=settings, bins=bins, word=word,
                                            costs=costs, reset=0, drop=0))
        fresh = [kind for kind in found if seen.get(kind, 0) < wanted]
        if fresh:
            for kind in found:
                seen[kind] = seen.get(kind, 0) + 1
            picture_records[0]["reset"] = 1
            records += picture_records
    return records, seen


def lane_split(rng, count, total, lanes=4):
    counts = [0] * lanes
    for _ in range(count):
        counts[rng.randrange(lanes)] += 1
    sums = [0] * lanes
    left = total
    for k in range(lanes):
        if k == lanes - 1:
            sums[k] = left
        elif count:
            sums[k] = total * counts[k] // count
            left -= sums[k]
    return counts, sums


def band_words(rng, bins):
    words = []
    for band in range(BANDS):
        counts, sums = lane_split(rng, bins.band_count[0][band], bins.band_sum[0][band])
        words.append(sum(((counts[k] & 0xffff) << 24 | (sums[k] & 0xffffff)) << (64 * k) for k in range(4)))
    for band in range(BANDS):
        halves = []
        for component in (1, 2):
            counts, sums = lane_split(rng, bins.band_count[component][band], bins.band_sum[component][band])
            halves.append([(counts[k] & 0xfff) << 20 | (sums[k] & 0xfffff) for k in range(4)])
        words.append(sum((halves[0][k] | halves[1][k] << 32) << (64 * k) for k in range(4)))
    return words


def edge_words(bins):
    words = []
    for component in range(3):
        for edge_class in range(4):
            for category in range(4):
                count = bins.edge_count[component][edge_class][category]
                total = bins.edge_sum[component][edge_class][category]
                words.append((count & 0x1fff) << 24 | (total & 0xffffff))
    return words


def settings_of(rng):
    enable = rng.choice([3, 3, 3, 1, 2, 0])
    return Settings(rng.choice(LAMBDAS + [rng.randint(0, 0xffff)]), rng.choice(LAMBDAS + [rng.randint(0, 0xffff)]),
                    enable)


def copy_bins(bins, rng, jitter):
    """The same statistics with small changes, so that a merge candidate fits well."""
    other = Bins()
    for component in range(3):
        for band in range(BANDS):
            count = bins.band_count[component][band]
            other.band_count[component][band] = count
            change = rng.randint(-jitter, jitter) if count else 0
            total = bins.band_sum[component][band] + change
            other.band_sum[component][band] = max(-1023 * count, min(1023 * count, total))
        for edge_class in range(4):
            for category in range(4):
                count = bins.edge_count[component][edge_class][category]
                other.edge_count[component][edge_class][category] = count
                change = rng.randint(-jitter, jitter) if count else 0
                total = bins.edge_sum[component][edge_class][category] + change
                other.edge_sum[component][edge_class][category] = max(-1023 * count, min(1023 * count, total))
    return other


def picture(rng, columns, rows, bottom, drop, busy=False):
    """CTU records of one picture in raster order; the last one is dropped by a reset when drop is set."""
    records = []
    left_word = 0
    above_words = {}
    previous = {}
    settings = Settings(rng.randint(1, 64), rng.randint(1, 64), 3) if busy else settings_of(rng)
    for row in range(rows):
        for col in range(columns):
            height = bottom if row == rows - 1 else 64
            choice = rng.random()
            if busy:
                bins = busy_bins(rng, height)
            elif choice < 0.15 and (row, col - 1) in previous:
                bins = copy_bins(previous[(row, col - 1)], rng, rng.choice([0, 2, 50]))
            elif choice < 0.3 and (row - 1, col) in previous:
                bins = copy_bins(previous[(row - 1, col)], rng, rng.choice([0, 2, 50]))
            elif choice < 0.4:
                bins = extreme_bins(rng, height)
            else:
                bins = sample_bins(rng, height)
            previous[(row, col)] = bins
            if rng.random() < 0.3 and not busy:
                settings = settings_of(rng)
            merge_left = int(busy or rng.random() < 0.8)
            merge_up = int(busy or rng.random() < 0.8)
            if col == 0:
                left_word = 0
            word, costs = decide_ctu(bins, settings, col, row, merge_left, merge_up, left_word,
                                     above_words.get(col, 0))
            left_word = word
            above_words[col] = word
            header = (int(row == 0 and col == 0) | col << 1 | row << 7 | int(col == columns - 1) << 14
                      | int(row == rows - 1) << 15 | (height // 16 - 1) << 16 | merge_left << 18 | merge_up << 19)
            records.append(dict(header=header, settings=settings, bins=bins, word=word, costs=costs,
                                reset=0, drop=0))
    records[0]["reset"] = 1
    if drop:
        records[-1]["drop"] = 1
    return records


def describe(records):
    kinds = {}
    for record in records:
        if record["drop"]:
            continue
        _, _, merge_left, merge_up, p = unpack_word(record["word"])
        for name, value in (("luma", p.luma_type), ("chroma", p.chroma_type)):
            key = "{} type {}".format(name, value)
            kinds[key] = kinds.get(key, 0) + 1
        for name, value in (("luma", p.luma_class), ("chroma", p.chroma_class)):
            if (p.luma_type if name == "luma" else p.chroma_type) == 2:
                key = "{} class {}".format(name, value)
                kinds[key] = kinds.get(key, 0) + 1
        key = "merge left" if merge_left else "merge up" if merge_up else "new"
        kinds[key] = kinds.get(key, 0) + 1
        settings = record["settings"]
        kinds["enable {}".format(settings.enable)] = kinds.get("enable {}".format(settings.enable), 0) + 1
        offsets = p.luma_offsets + p.cb_offsets + p.cr_offsets
        if any(abs(o) == 31 for o in offsets):
            kinds["offset 31"] = kinds.get("offset 31", 0) + 1
    return kinds


def write(path, values, bits):
    digits = (bits + 3) // 4
    path.write_text("".join("{:0{}x}\n".format(value, digits) for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pictures", type=int, default=12)
    parser.add_argument("--ties", type=int, default=4)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    records = picture(rng, 3, 3, 64, drop=False, busy=True)
    ties, seen = tie_pictures(rng, arguments.ties)
    records += ties
    records += [threshold_picture(rng) for _ in range(6)]
    for index in range(arguments.pictures):
        columns = rng.choice([1, 2, 3, 4])
        rows = rng.choice([2, 3])
        bottom = rng.choice([16, 32, 48, 64])
        records += picture(rng, columns, rows, bottom, drop=index % 3 == 2)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    headers = []
    for record in records:
        settings = record["settings"]
        headers.append(record["drop"] << 55 | record["reset"] << 54 | settings.lambda_luma << 38
                       | settings.lambda_chroma << 22 | settings.enable << 20 | record["header"])
    write(out / "ctu.hex", headers, 56)
    write(out / "edge.hex", [w for record in records for w in edge_words(record["bins"])], 40)
    write(out / "band.hex", [w for record in records for w in band_words(rng, record["bins"])], 256)
    write(out / "expect.hex", [record["word"] for record in records], 128)
    write(out / "meta.hex", [len(records)], 32)
    for key, value in sorted(describe(records).items()):
        print("{:16s} {}".format(key, value))
    for key, value in sorted(seen.items()):
        print("{:24s} {}".format(key, value))
    print("ctus {}".format(len(records)))


if __name__ == "__main__":
    main()
