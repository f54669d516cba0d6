#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

root = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root))

from model import deblock


def pack(fields):
    word = 0
    position = 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << position
        position += bits
    return word


def line_word(samples):
    return pack((s, 10) for s in samples)


def side_information(rng):
    field = rng.getrandbits(8)
    if rng.random() < 0.7:
        field |= 0x03
    qp_p = rng.randint(0, 51)
    qp_q = rng.randint(0, 51) if rng.random() < 0.6 else min(51, max(0, qp_p + rng.randint(-3, 3)))
    return dict(
        field=field,
        qp_p=qp_p,
        qp_q=qp_q,
        intra_p=rng.getrandbits(1),
        intra_q=rng.getrandbits(1),
        beta_offset_div2=rng.randint(-6, 6),
        tc_offset_div2=rng.randint(-6, 6),
        cb_qp_offset=rng.randint(-12, 12),
        cr_qp_offset=rng.randint(-12, 12),
    )


def bs_vectors(rng, count):
    words = []
    corners = []
    for qp in (0, 51):
        for offset in (-6, 6):
            for chroma in (-12, 12):
                corners.append(dict(field=0x07, qp_p=qp, qp_q=qp, intra_p=1, intra_q=0,
                                    beta_offset_div2=offset, tc_offset_div2=offset,
                                    cb_qp_offset=chroma, cr_qp_offset=-chroma))
    for index in range(count):
        side = corners[index] if index < len(corners) else side_information(rng)
        bs, beta, tc, tc_cb, tc_cr = deblock.segment_parameters(**side)
        words.append(pack([
            (side["field"], 8), (side["qp_p"], 6), (side["qp_q"], 6),
            (side["intra_p"], 1), (side["intra_q"], 1),
            (side["beta_offset_div2"], 4), (side["tc_offset_div2"], 4),
            (side["cb_qp_offset"], 5), (side["cr_qp_offset"], 5),
            (bs, 2), (beta, 9), (tc, 7), (tc_cb, 7), (tc_cr, 7),
        ]))
    return words


def clip(value):
    return min(1023, max(0, value))


def edge_lines(rng, threshold_tc=0):
    # four lines across one edge: flat, ramped or textured sides with a step between them
    shape = rng.choice(["flat", "ramp", "texture", "noise", "extreme"])
    base = rng.choice([rng.randint(0, 1023), rng.randint(0, 40), rng.randint(983, 1023)])
    step = rng.choice([0, 1, 2, 4, 8, 16, 32, rng.randint(-200, 200)])
    if threshold_tc:
        # a step whose weak delta lies next to 10 tc, where the weak filter turns off
        shape = "flat"
        step = rng.choice([-1, 1]) * ((16 * 10 * threshold_tc) // 9 + rng.randint(-3, 3))
        base = rng.randint(0, 1023 - step) if step > 0 else rng.randint(-step, 1023)
    slope = rng.randint(-6, 6)
    lines = []
    for _ in range(4):
        samples = []
        for s in range(8):
            if shape == "noise":
                value = rng.randint(0, 1023)
            elif shape == "extreme":
                value = rng.choice([0, 1023, rng.randint(0, 8), rng.randint(1015, 1023)])
            else:
                value = base + slope * (s - 3) + (step if s >= 4 else 0)
                if shape == "ramp":
                    value += rng.randint(-1, 1)
                elif shape == "texture":
                    value += rng.randint(-12, 12)
            samples.append(clip(value))
        lines.append(samples)
    return lines


def luma_vectors(rng, count):
    words = []
    kinds = {"bs0": 0, "off": 0, "weak": 0, "weak_p1": 0, "weak_q1": 0, "strong": 0}
    while len(words) < count:
        side = side_information(rng)
        bs, beta, tc, _, _ = deblock.segment_parameters(**side)
        threshold = rng.random() < 0.1
        if threshold or rng.random() < 0.15:
            bs = rng.randint(1, 2) if threshold else rng.randint(0, 2)
            beta = 4 * rng.choice([0, 6, 18, 40, 64])
            tc = 4 * rng.choice([1, 2, 3, 4, 8, 13])
        lines = edge_lines(rng, tc if threshold and beta else 0)
        decision = deblock.luma_decision(lines[0], lines[3], beta, tc)
        for current in range(4):
            if bs == 0:
                result = list(lines[current])
                kinds["bs0"] += 1
            else:
                result = deblock.filter_luma_line(lines[current], lines[0], lines[3], beta, tc)
                mode = deblock.filter_luma_line_mode(lines[current], decision, tc)[1]
                kinds[mode] += 1
                if mode == "weak":
                    kinds["weak_p1"] += decision[1]
                    kinds["weak_q1"] += decision[2]
            words.append(pack([
                (line_word(lines[current]), 80), (line_word(lines[0]), 80), (line_word(lines[3]), 80),
                (line_word(result), 80), (bs, 2), (beta, 9), (tc, 7),
            ]))
    return words, kinds


def chroma_vectors(rng, count):
    words = []
    changed = 0
    while len(words) < count:
        lines = edge_lines(rng)
        side = side_information(rng)
        side["intra_p"] = 1
        _, _, _, tc_cb, tc_cr = deblock.segment_parameters(**side)
        tc = rng.choice([tc_cb, tc_cr, 0, 4 * rng.randint(1, 24)])
        for samples in lines[:2]:
            line = samples[2:6]
            result = deblock.filter_chroma_line(line, tc)
            changed += result != line
            words.append(pack([(line_word(line), 40), (line_word(result), 40), (tc, 7)]))
    return words, changed


def write(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    bs = bs_vectors(rng, arguments.count)
    luma, kinds = luma_vectors(rng, arguments.count)
    chroma, chroma_changed = chroma_vectors(rng, arguments.count)
    write(out / "bs.hex", bs, 18)
    write(out / "luma.hex", luma, 85)
    write(out / "chroma.hex", chroma, 22)
    write(out / "count.hex", [len(bs), len(luma), len(chroma)], 8)
    print("luma lines " + " ".join(f"{k} {v}" for k, v in kinds.items()))
    print(f"chroma lines {len(chroma)} changed {chroma_changed}")


if __name__ == "__main__":
    main()
