"""Writes extra pictures for the unit bench: CTU heights and tile widths that the project's cases leave out."""
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.gen_cases import Slice, build_structure, side_beats, synth_picture
from model.ilf import (Case, Geometry, deblock_windows, org_words, picture_from_rec, rec_beats, split_side,
                       write_case)
from model.sao import Settings

# width, height: bottom CTU rows of 16 and 48 rows, single CTUs, one row, three slices with their own offsets,
# and tile columns one and two CTUs wide, where every row ends in a tile-right flush
SIZES = {
    "bottom16": (128, 80),
    "bottom48": (192, 112),
    "single16": (64, 16),
    "single64": (64, 64),
    "row48": (256, 48),
    "slices": (192, 144),
    "column64": (64, 208),
    "column128": (128, 176),
}


def make_case(name, seed):
    rng = np.random.default_rng(seed)
    width, height = SIZES[name]
    geometry = Geometry(width, height)
    count = len(geometry.ctus)
    slices = [Slice(0, 0), Slice(2, -1), Slice(-3, 4, across=False)]
    ctu_slice = [min(2, 3 * k // count) for k in range(count)]
    structure = build_structure(rng, geometry, slices, ctu_slice, (-4, 5), 0.4, (18, 48), 0.5)
    reconstructed = synth_picture(rng, geometry)
    rec = rec_beats(geometry, reconstructed)
    side = side_beats(structure, [(0, 0)] * count)
    deblocked = deblock_windows(geometry, picture_from_rec(geometry, rec), split_side(geometry, side))
    # the bench checks no SAO words, so the originals are the deblocked picture
    org = org_words(geometry, deblocked.picture)
    return Case(geometry, rec, side, org, [Settings(0x0640, 0x0640, 3)], deblocked.beats, [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the case folders")
    arguments = parser.parse_args()
    for seed, name in enumerate(SIZES, start=11):
        write_case(make_case(name, seed), Path(arguments.out) / name)
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
