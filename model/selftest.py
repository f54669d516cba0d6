import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import gen_cases
from model.deblock import (FILTER, MOTION, NONZERO_Q, PREDICTION, TRANSFORM, deblock_picture, filter_chroma_line,
                           filter_luma_segment, segment_parameters)
from model.ilf import (ctu_originals, ctu_windows, deblock_windows, horizontal_segment, picture_from_rec, rec_beats,
                       split_side, value_view, vertical_segment, window_origin)
from model.sao import CLASS_NEIGHBORS, Bins, Settings, decide_ctu, edge_category

failures = []


def check(name, condition, detail=""):
    print("{} {}{}".format("PASS" if condition else "FAIL", name, "" if condition else ": " + str(detail)))
    if not condition:
        failures.append(name)


# boundary strength, beta and tc

def test_segment_parameters():
    intra_edge = FILTER | TRANSFORM | PREDICTION
    # qPL 33, beta Q 35, tc Q 33, Cb qPi 36 -> QpC 34, Cr qPi 43 -> QpC 37
    got = segment_parameters(intra_edge, 30, 35, 1, 0, 1, -1, 3, 10)
    check("bS 2 segment", got == (2, 128, 12, 12, 16), got)
    # qPL 37, beta Q 37, tc Q 37
    got = segment_parameters(FILTER | TRANSFORM | NONZERO_Q, 37, 37, 0, 0, 0, 0, 0, 0)
    check("bS 1 segment, nonzero coefficients", got == (1, 144, 16, 0, 0), got)
    # qPL 20, beta Q 32, tc Q 20 + 2*(-3) = 14 gives tc' 0
    got = segment_parameters(FILTER | PREDICTION | MOTION, 20, 19, 0, 0, 6, -3, 0, 0)
    check("bS 1 segment, motion", got == (1, 104, 0, 0, 0), got)
    got = segment_parameters(TRANSFORM | PREDICTION, 30, 30, 1, 1, 0, 0, 0, 0)
    check("filter 0 gives bS 0", got[0] == 0 and got[2:] == (0, 0, 0), got)
    got = segment_parameters(FILTER | PREDICTION | NONZERO_Q, 30, 30, 0, 0, 0, 0, 0, 0)
    check("nonzero without transform edge gives bS 0", got[0] == 0, got)
    # beta Q and tc Q clipped to 51 and 53, Cb qPi 63 -> QpC 57 -> Q 53, Cr qPi 39 -> QpC 35 -> Q 49
    got = segment_parameters(intra_edge, 51, 51, 1, 1, 6, 6, 12, -12)
    check("table ends", got == (2, 256, 96, 96, 64), got)


# luma and chroma line filters

def test_luma_filter():
    flat = [500, 500, 500, 500, 520, 520, 520, 520]
    got = filter_luma_segment([flat] * 4, 128, 16)
    check("luma strong", got == [[500, 503, 505, 508, 513, 515, 518, 520]] * 4, got[0])

    line = [100, 104, 100, 96, 140, 136, 140, 136]
    got = filter_luma_segment([line] * 4, 64, 8)
    check("luma weak with p1", got == [[100, 104, 104, 104, 132, 136, 140, 136]] * 4, got[0])

    line = [136, 140, 136, 140, 96, 100, 104, 100]
    got = filter_luma_segment([line] * 4, 64, 8)
    check("luma weak with q1, negative delta", got == [[136, 140, 136, 132, 104, 104, 104, 100]] * 4, got[0])

    step = [100, 100, 100, 100, 400, 400, 400, 400]
    got = filter_luma_segment([step] * 4, 64, 8)
    check("luma off, delta over 10 tc", got == [step] * 4, got[0])

    rough = [100, 130, 100, 130, 100, 130, 100, 130]
    got = filter_luma_segment([rough] * 4, 64, 8)
    check("luma off, d over beta", got == [rough] * 4, got[0])

    # flat lines 0 and 3 decide strong, and lines 1 and 2 then hit the 2 tc clip
    level = [500] * 8
    step = [500, 500, 500, 500, 560, 560, 560, 560]
    got = filter_luma_segment([level, step, step, level], 128, 4)
    check("luma strong decided on lines 0 and 3",
          got == [level] + [[500, 508, 508, 508, 552, 552, 553, 560]] * 2 + [level], got[1])


def test_chroma_filter():
    got = filter_chroma_line([300, 310, 350, 340], 8)
    check("chroma positive delta clipped", got == [300, 318, 342, 340], got)
    got = filter_chroma_line([512, 508, 500, 504], 20)
    check("chroma negative delta", got == [512, 505, 503, 504], got)
    got = filter_chroma_line([0, 2, 1020, 1023], 40)
    check("chroma clipped to the sample range", got == [0, 42, 980, 1023], got)


def test_edge_category():
    cases = [((5, 6, 7), 1), ((5, 5, 7), 2), ((5, 4, 5), 3), ((5, 3, 4), 4), ((5, 4, 6), 0), ((5, None, 1), 0)]
    got = [edge_category(*arguments) for arguments, _ in cases]
    check("edge categories", got == [expected for _, expected in cases], got)


# windowed deblocking against whole-picture deblocking

def test_windows(names):
    for name in names:
        planner, seed = gen_cases.PLANS[name]
        plan = planner(np.random.default_rng(seed))
        geometry = plan.geometry
        rec = rec_beats(geometry, plan.reconstructed)
        side = gen_cases.side_beats(plan.structure, plan.merge)
        reconstructed = picture_from_rec(geometry, rec)
        split = split_side(geometry, side)
        windowed = deblock_windows(geometry, reconstructed, split)
        vertical, horizontal = gen_cases.picture_segments(plan.structure)
        check("{}: side information gives the picture's segments".format(name),
              *segment_agreement(geometry, split, vertical, horizontal))
        whole = deblock_picture(reconstructed, vertical, horizontal)
        differences = sum(a != b for c in range(3) for row_a, row_b in zip(windowed.picture[c], whole[c])
                          for a, b in zip(row_a, row_b))
        check("{}: windows equal whole-picture deblocking".format(name), differences == 0,
              "{} samples differ".format(differences))
        check("{}: every sample leaves once".format(name), *sample_coverage(geometry, windowed.beats, whole))


def segment_agreement(geometry, side, vertical, horizontal):
    """Every interior segment is served by exactly one CTU's windows, with the picture's parameters."""
    served = {}
    for ctu, (_, blocks) in zip(geometry.ctus, side):
        for component, i, j in ctu_windows(ctu):
            if component:
                continue
            x, y = ctu.x + 8 * i, ctu.y + 8 * j
            for key, finder, position in (("v", vertical_segment, (x, y - 4)), ("v", vertical_segment, (x, y)),
                                          ("h", horizontal_segment, (x - 4, y)), ("h", horizontal_segment, (x, y))):
                parameters = finder(geometry, ctu, blocks, *position)
                if parameters is not None:
                    if (key, position) in served:
                        return False, "segment {} served twice".format((key, position))
                    served[(key, position)] = parameters
    expected = {("v", position): value for position, value in vertical.items()}
    expected.update({("h", position): value for position, value in horizontal.items()})
    wrong = [key for key in expected if served.get(key) != expected[key]]
    return not wrong and len(served) == len(expected), "{} segments differ, first {}".format(len(wrong), wrong[:3])


def sample_coverage(geometry, beats, picture):
    """Every sample of the picture in exactly one dbk beat, with its deblocked value, and 0 outside."""
    seen = [[[0] * geometry.size(c)[0] for _ in range(geometry.size(c)[1])] for c in range(3)]
    position = 0
    for ctu in geometry.ctus:
        for component, i, j in ctu_windows(ctu):
            left, top = window_origin(ctu, component, i, j)
            width, height = geometry.size(component)
            for r in range(8):
                word = beats[position]
                position += 1
                for c in range(8):
                    sample = word >> (10 * c) & 0x3FF
                    x, y = left + c, top + r
                    if 0 <= x < width and 0 <= y < height:
                        seen[component][y][x] += 1
                        if sample != picture[component][y][x]:
                            return False, "wrong sample at {} ({}, {})".format(component, x, y)
                    elif sample:
                        return False, "nonzero outside at {} ({}, {})".format(component, x, y)
        if not beats[position - 1] >> 80:
            return False, "dbk_last missing in CTU {}".format(ctu.index)
    lasts = sum(beat >> 80 for beat in beats)
    once = all(count == 1 for plane in seen for row in plane for count in row)
    return once and position == len(beats) and lasts == len(geometry.ctus), "coverage or last flags wrong"


# bins

def classified_counts(view, height, width):
    values = np.array([[np.nan if v is None else v for v in row] for row in view], dtype=float)
    centre = values[1:1 + height, 1:1 + width]
    counts = []
    for (ax, ay), (bx, by) in CLASS_NEIGHBORS:
        a = values[1 + ay:1 + ay + height, 1 + ax:1 + ax + width]
        b = values[1 + by:1 + by + height, 1 + bx:1 + bx + width]
        classified = ~np.isnan(a) & ~np.isnan(b) & (np.sign(centre - a) + np.sign(centre - b) != 0)
        counts.append(int(classified.sum()))
    return counts


def test_bins(names):
    for name in names:
        plan, case, result = gen_cases.build_case(name)
        geometry = case.geometry
        wrong = []
        for ctu, bins in zip(geometry.ctus, result.bins):
            originals = ctu_originals(ctu, case.org)
            for component in range(3):
                view = value_view(geometry, ctu, component, result.reconstructed, result.deblocked.picture)
                height, width = len(originals[component]), len(originals[component][0])
                values = np.array([row[1:1 + width] for row in view[1:1 + height]])
                differences = int((np.array(originals[component]) - values).sum())
                if sum(bins.band_count[component]) != height * width:
                    wrong.append((ctu.index, component, "band count"))
                if sum(bins.band_sum[component]) != differences:
                    wrong.append((ctu.index, component, "band sum"))
                edge_counts = [sum(bins.edge_count[component][d]) for d in range(4)]
                if edge_counts != classified_counts(view, height, width):
                    wrong.append((ctu.index, component, "edge counts"))
        check("{}: bin totals equal the classified samples".format(name), not wrong, wrong[:4])


# decision

def hand_bins():
    bins = Bins()
    bins.edge_count[0][1][0], bins.edge_sum[0][1][0] = 10, 25
    bins.edge_count[0][1][3], bins.edge_sum[0][1][3] = 4, -30
    bins.band_count[1][5], bins.band_sum[1][5] = 8, 40
    return bins


def test_decision():
    bins = hand_bins()
    settings = Settings(16, 32, 3)
    # luma edge class 1: category 1 offset 2 (J -912), category 4 offset -7 (J -3456), total -4272
    # Cb band 5 offset 5 (J -2976), positions 2..5 tie and 2 wins, chroma band total -2368
    luma_fields = 2 << 15 | 1 << 17 | 2 << 24 | 57 << 42
    chroma_fields = 1 << 48 | 2 << 52 | 5 << 80
    word, costs = decide_ctu(bins, settings, 0, 0, 1, 1, 0, 0)
    check("decision, new parameters", word == luma_fields | chroma_fields, "{:032x}".format(word))
    check("decision, costs", (costs["luma"]["edge1"], costs["chroma"]["band"], costs["new"]) == (-4272, -2368, -6640),
          costs)

    # left Dm = -60 - 224 - 200, cost -7728 against new -6624
    left_word, costs = decide_ctu(bins, settings, 1, 0, 1, 0, word, 0)
    check("decision, merge left", left_word == luma_fields | chroma_fields | 1 | 1 << 13,
          "{:032x} {}".format(left_word, costs))
    check("decision, merge costs", (costs["new"], costs["left"]) == (-6624, -7728), costs)

    # left is off (cost 16), above costs -7744 + 32 against new -6608
    up_word, costs = decide_ctu(bins, settings, 1, 1, 1, 1, 0, word)
    check("decision, merge up", up_word == luma_fields | chroma_fields | 1 | 1 << 6 | 1 << 14,
          "{:032x} {}".format(up_word, costs))

    # chroma disabled: new -4272 + 16, left luma Dm -284 gives -4528, chroma is sent as off
    disabled_word, costs = decide_ctu(bins, Settings(16, 32, 1), 1, 0, 1, 0, word, 0)
    check("decision, chroma disabled", disabled_word == luma_fields | 1 | 1 << 13,
          "{:032x} {}".format(disabled_word, costs))

    # category 1 with a negative mean clips to 0 and category 3 with a positive one too
    bins = Bins()
    bins.edge_count[0][0] = [50, 0, 50, 0]
    bins.edge_sum[0][0] = [-200, 0, 300, 0]
    word, costs = decide_ctu(bins, Settings(16, 16, 1), 0, 0, 0, 0, 0, 0)
    check("decision, wrong-sign means give offset 0", word == 0 and costs["luma"]["edge0"] == 16 * 4 + 64,
          "{:032x} {}".format(word, costs))


def main():
    test_segment_parameters()
    test_luma_filter()
    test_chroma_filter()
    test_edge_category()
    test_decision()
    test_windows(["workload", "inter", "edges"])
    test_bins(["edges", "wrongsign"])
    print("{} failed".format(len(failures)) if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
