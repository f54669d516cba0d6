"""Checks a window stream dumped by dbf_tb against the reference model."""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.ilf import (deblock_windows, picture_from_rec, read_case, split_side, unpack_samples,
                       window_origin)


def stream_order(ctu):
    """(component, i, j) of the CTU's windows on the window stream."""
    last_luma = ctu.height // 8
    last_chroma = ctu.height // 16
    order = []
    for b in range(last_chroma):
        for a in range(4):
            order += [(0, 2 * a, 2 * b), (0, 2 * a + 1, 2 * b), (0, 2 * a, 2 * b + 1), (0, 2 * a + 1, 2 * b + 1),
                      (1, a, b), (2, a, b)]
            if a == 3:
                order += [(0, 8, 2 * b), (0, 8, 2 * b + 1), (1, 4, b), (2, 4, b)]
            if b == last_chroma - 1:
                order += [(0, 2 * a, last_luma), (0, 2 * a + 1, last_luma), (1, a, last_chroma), (2, a, last_chroma)]
                if a == 3:
                    order += [(0, 8, last_luma), (1, 4, last_chroma), (2, 4, last_chroma)]
    return order


def expected_samples(geometry, ctu, component, i, j, reconstructed, deblocked):
    """Final samples in a regular window; in a virtual one the samples before deblocking, 0 in later CTUs."""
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
                samples.append(0 if geometry.ctu_at(component, x, y) > ctu.index else reconstructed[component][y][x])
            else:
                samples.append(deblocked[component][y][x])
    return samples


def ctu_field(ctu, header):
    return (1 | ctu.col << 1 | ctu.row << 7 | int(ctu.last_in_row) << 14 | int(ctu.bottom_row) << 15
            | (ctu.height // 16 - 1) << 16 | header.merge_left << 18 | header.merge_up << 19)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case folder")
    parser.add_argument("windows", help="window dump of the bench")
    parser.add_argument("--pictures", type=int, default=1, help="pictures the bench sent back to back")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    geometry = case.geometry
    reconstructed = picture_from_rec(geometry, case.rec)
    side = split_side(geometry, case.side)
    deblocked = deblock_windows(geometry, reconstructed, side).picture

    expected = []
    for ctu, (header, _) in zip(geometry.ctus, side):
        for component, i, j in stream_order(ctu):
            expected.append((ctu, header, component, i, j))
    expected *= arguments.pictures

    lines = Path(arguments.windows).read_text().split("\n")
    lines = [line for line in lines if line.strip()]
    errors = 0
    for index, line in enumerate(lines):
        if index >= len(expected):
            print("ERROR window {}: beyond the {} expected".format(index, len(expected)))
            errors += 1
            break
        component, column, row, field, data = line.split()
        ctu, header, want_component, want_column, want_row = expected[index]
        got = (int(component), int(column), int(row), int(field, 16))
        want = (want_component, want_column, want_row, ctu_field(ctu, header))
        samples = unpack_samples(int(data, 16), 64)
        want_samples = expected_samples(geometry, ctu, want_component, want_column, want_row, reconstructed, deblocked)
        if got != want or samples != want_samples:
            errors += 1
            if errors <= 10:
                print("ERROR window {} (ctu {} component {} i {} j {}): got {}".format(
                    index, ctu.index, want_component, want_column, want_row, got[:3]))
                for r in range(8):
                    marks = ["*" if samples[8 * r + c] != want_samples[8 * r + c] else " " for c in range(8)]
                    print("  " + " ".join("{:4d}{}".format(samples[8 * r + c], marks[c]) for c in range(8))
                          + "  | " + " ".join("{:4d}".format(want_samples[8 * r + c]) for c in range(8)))
    if len(lines) < len(expected):
        print("ERROR only {} of {} windows".format(len(lines), len(expected)))
        errors += 1
    print("{} {}: {} windows, {} errors".format("PASS" if errors == 0 else "FAIL", arguments.case, len(lines), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
