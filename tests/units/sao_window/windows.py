import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.ilf import Geometry, ctu_originals, org_words, read_case, run, value_view, window_origin
from model.sao import BANDS, CLASS_NEIGHBORS, ctu_bins, edge_category


def stream_order(ctu):
    """(component, i, j) of every window on the window stream of one CTU."""
    last_luma = ctu.height // 8
    last_chroma = ctu.height // 16
    windows = []
    for b in range(last_chroma):
        for a in range(4):
            windows += [(0, 2 * a, 2 * b), (0, 2 * a + 1, 2 * b), (0, 2 * a, 2 * b + 1),
                        (0, 2 * a + 1, 2 * b + 1), (1, a, b), (2, a, b)]
            if a == 3:
                windows += [(0, 8, 2 * b), (0, 8, 2 * b + 1), (1, 4, b), (2, 4, b)]
            if b == last_chroma - 1:
                windows += [(0, 2 * a, last_luma), (0, 2 * a + 1, last_luma), (1, a, last_chroma),
                            (2, a, last_chroma)]
                if a == 3:
                    windows += [(0, 8, last_luma), (1, 4, last_chroma), (2, 4, last_chroma)]
    return windows


def window_samples(geometry, ctu, component, i, j, reconstructed, deblocked):
    """64 samples of a window: final in a regular window, before deblocking in a virtual one."""
    width, height = geometry.size(component)
    left, top = window_origin(ctu, component, i, j)
    virtual = i == (8 if component == 0 else 4) or j == ctu.height // (8 if component == 0 else 16)
    samples = []
    for r in range(8):
        for c in range(8):
            x, y = left + c, top + r
            if not (0 <= x < width and 0 <= y < height):
                samples.append(0)
            elif virtual:
                later = geometry.ctu_at(component, x, y) > ctu.index
                samples.append(0 if later else reconstructed[component][y][x])
            else:
                samples.append(deblocked[component][y][x])
    return samples


def block_rows(ctu, component, j):
    """Rows of the classification block left of window row j, within the CTU."""
    if component == 0:
        shift, strips, rows = 5, ctu.height // 8, ctu.height
    else:
        shift, strips, rows = 3, ctu.height // 16, ctu.height // 2
    first = 0 if j == 0 else 8 * j - shift
    last = rows - 1 if j == strips else 8 * j + 7 - shift
    return range(first, last + 1)


def ctu_groups(geometry, ctu, reconstructed, deblocked, originals):
    """Expected lane groups of one CTU in the order of its blocks."""
    views = [value_view(geometry, ctu, c, reconstructed, deblocked) for c in range(3)]
    windows = stream_order(ctu)
    groups = []
    for component, i, j in windows:
        if i == 0:
            continue
        view = views[component]
        for y in block_rows(ctu, component, j):
            for half in range(2):
                lanes = []
                for k in range(4):
                    x = 8 * (i - 1) + 4 * half + k
                    neighbors = []
                    available = []
                    for (ax, ay), (bx, by) in CLASS_NEIGHBORS:
                        a = view[y + 1 + ay][x + 1 + ax]
                        b = view[y + 1 + by][x + 1 + bx]
                        available.append(a is not None and b is not None)
                        neighbors += [0 if a is None else a, 0 if b is None else b]
                    lanes.append((view[y + 1][x + 1], originals[component][y][x], neighbors, available))
                groups.append((component, lanes, False))
    groups[-1] = groups[-1][:2] + (True,)
    return windows, groups


def header_bits(ctu):
    return (1 | ctu.col << 1 | ctu.row << 7 | int(ctu.last_in_row) << 14 | int(ctu.bottom_row) << 15
            | (ctu.height // 16 - 1) << 16)


def group_bins(groups):
    """Bins accumulated from lane groups, in the layout of bins.hex."""
    count = np.zeros(3 * 48, dtype=np.int64)
    total = np.zeros(3 * 48, dtype=np.int64)
    for component, lanes, _ in groups:
        for value, original, neighbors, available in lanes:
            difference = original - value
            band = 48 * component + 16 + (value >> 5)
            count[band] += 1
            total[band] += difference
            for edge_class in range(4):
                if available[edge_class]:
                    category = edge_category(value, neighbors[2 * edge_class], neighbors[2 * edge_class + 1])
                    if category:
                        index = 48 * component + 4 * edge_class + category - 1
                        count[index] += 1
                        total[index] += difference
    return count, total


def model_bins(bins):
    count = np.zeros(3 * 48, dtype=np.int64)
    total = np.zeros(3 * 48, dtype=np.int64)
    for component in range(3):
        for edge_class in range(4):
            for category in range(4):
                index = 48 * component + 4 * edge_class + category
                count[index] = bins.edge_count[component][edge_class][category]
                total[index] = bins.edge_sum[component][edge_class][category]
        for band in range(BANDS):
            count[48 * component + 16 + band] = bins.band_count[component][band]
            total[48 * component + 16 + band] = bins.band_sum[component][band]
    return count, total


def synthetic(width, height, seed):
    """Random pictures in which every final sample differs from its value before deblocking."""
    rng = np.random.default_rng(seed)
    geometry = Geometry(width, height)
    reconstructed = []
    deblocked = []
    original = []
    for component in range(3):
        w, h = geometry.size(component)
        base = rng.integers(0, 1024, size=(h, w))
        smooth = (np.cumsum(rng.integers(-12, 13, size=(h, w)), axis=1) + 512) % 1024
        plane = np.where(rng.random((h, w)) < 0.5, base, smooth)
        shift = rng.integers(1, 9, size=(h, w)) * rng.choice([-1, 1], size=(h, w))
        final = np.clip(plane + shift, 0, 1023)
        final = np.where(final == plane, plane ^ 1, final)
        source = np.clip(final + rng.integers(-40, 41, size=(h, w)), 0, 1023)
        reconstructed.append(plane.tolist())
        deblocked.append(final.tolist())
        original.append(source.tolist())
    return geometry, reconstructed, deblocked, org_words(geometry, original)


def from_case(name):
    folder = Path(name)
    if not folder.is_dir():
        folder = ROOT / "tests" / "cases" / name
    case = read_case(folder)
    result = run(case.geometry, case.rec, case.side, case.org, case.settings[:1])
    return case.geometry, result.reconstructed, result.deblocked.picture, case.org


def hex_lines(path, words, bits):
    digits = (bits + 3) // 4
    path.write_text("".join("{:0{}x}\n".format(word, digits) for word in words))


def main():
    parser = argparse.ArgumentParser(description="Window stream, lane groups and bins of a picture.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="case under tests/cases, run through the model")
    parser.add_argument("--size", nargs=2, type=int, metavar=("W", "H"), help="random pictures of this size")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if arguments.case:
        geometry, reconstructed, deblocked, words = from_case(arguments.case)
    else:
        geometry, reconstructed, deblocked, words = synthetic(*arguments.size, arguments.seed)

    window_words = []
    lane_words = []
    bin_words = []
    for ctu in geometry.ctus:
        originals = ctu_originals(ctu, words)
        windows, groups = ctu_groups(geometry, ctu, reconstructed, deblocked, originals)
        header = header_bits(ctu)
        for component, i, j in windows:
            samples = window_samples(geometry, ctu, component, i, j, reconstructed, deblocked)
            data = 0
            for n, sample in enumerate(samples):
                data |= sample << (10 * n)
            window_words.append(header << 650 | component << 648 | i << 644 | j << 640 | data)

        # every sample of the CTU exactly once, with the model's bins
        views = [value_view(geometry, ctu, c, reconstructed, deblocked) for c in range(3)]
        expected = ctu_bins(views, originals)
        count, total = group_bins(groups)
        model_count, model_total = model_bins(expected)
        assert (count == model_count).all() and (total == model_total).all(), "CTU {}".format(ctu.index)
        assert len(groups) == (64 * ctu.height + 2 * 32 * ctu.height // 2) // 4
        for n in range(3 * 48):
            bin_words.append(int(count[n]) << 32 | (int(total[n]) & 0xFFFFFFFF))

        for component, lanes, last in groups:
            samples = originals_word = neighbors_word = available = 0
            for k, (value, original, neighbors, flags) in enumerate(lanes):
                samples |= value << (10 * k)
                originals_word |= original << (10 * k)
                for n, neighbor in enumerate(neighbors):
                    neighbors_word |= neighbor << (80 * k + 10 * n)
                for d, flag in enumerate(flags):
                    available |= int(flag) << (4 * k + d)
            lane_words.append(int(last) << 438 | component << 436 | header << 416 | available << 400
                              | originals_word << 360 | samples << 320 | neighbors_word)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    meta = [len(window_words), len(lane_words), len(geometry.ctus)] + [ctu.height for ctu in geometry.ctus]
    hex_lines(out / "meta.hex", meta, 32)
    hex_lines(out / "windows.hex", window_words, 670)
    hex_lines(out / "lanes.hex", lane_words, 439)
    hex_lines(out / "bins.hex", bin_words, 48)
    hex_lines(out / "org.hex", words[:768 * len(geometry.ctus)], 80)
    print("{}: {}x{}, {} CTUs, {} windows, {} lane groups".format(
        out.name, geometry.width, geometry.height, len(geometry.ctus), len(window_words), len(lane_words)))


if __name__ == "__main__":
    main()
