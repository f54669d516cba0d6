import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.deblock import FILTER, MOTION, NONZERO_P, NONZERO_Q, PREDICTION, TRANSFORM, segment_parameters
from model.ilf import (CTU_SIZE, Case, Geometry, area_blocks, deblock_windows, org_words, picture_from_rec,
                       read_case, rec_beats, run, split_side, write_case)
from model.sao import CLASS_NEIGHBORS, Settings
from model.side import BlockSide, Header, NeighborSegment, pack_block

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Slice:
    beta_offset_div2: int = 0
    tc_offset_div2: int = 0
    across: bool = True


@dataclass
class Structure:
    """Coding structure of a picture on the 4x4 grid and the segment fields it implies."""
    geometry: Geometry
    slices: list
    ctu_slice: list
    cb_qp_offset: int
    cr_qp_offset: int
    qp: np.ndarray = None
    intra: np.ndarray = None
    transform_unit: np.ndarray = None
    prediction_unit: np.ndarray = None
    coded: dict = field(default_factory=dict)
    motion: dict = field(default_factory=dict)
    vertical: dict = field(default_factory=dict)
    horizontal: dict = field(default_factory=dict)
    merge: list = None


# coding structure

def motion_differs(first, second):
    if len(first) != len(second):
        return True
    if sorted(ref for ref, _, _ in first) != sorted(ref for ref, _, _ in second):
        return True

    def far(a, b):
        return abs(a[1] - b[1]) >= 4 or abs(a[2] - b[2]) >= 4

    if len(first) == 1:
        return far(first[0], second[0])
    if first[0][0] != first[1][0]:
        ordered = sorted(second, key=lambda vector: vector[0] != first[0][0])
        return far(first[0], ordered[0]) or far(first[1], ordered[1])
    straight = far(first[0], second[0]) or far(first[1], second[1])
    crossed = far(first[0], second[1]) or far(first[1], second[0])
    return straight and crossed


def random_motion(rng):
    vectors = []
    for _ in range(int(rng.integers(1, 3))):
        vectors.append((int(rng.integers(0, 3)), int(rng.integers(-24, 25)), int(rng.integers(-24, 25))))
    return tuple(vectors)


def build_structure(rng, geometry, slices, ctu_slice, chroma_offsets, intra_share, qp_range, split_chance):
    grid_w, grid_h = geometry.width // 4, geometry.height // 4
    s = Structure(geometry, slices, ctu_slice, *chroma_offsets)
    s.intra = np.zeros((grid_h, grid_w), dtype=int)
    s.transform_unit = np.zeros((grid_h, grid_w), dtype=int)
    s.prediction_unit = np.zeros((grid_h, grid_w), dtype=int)
    counter = {"tu": 0, "pu": 0}

    def new_unit(kind):
        counter[kind] += 1
        return counter[kind]

    def transform_tree(x, y, size, coded_chance):
        if size > 32 or (size > 8 and rng.random() < split_chance * 0.8):
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    transform_tree(x + dx, y + dy, half, coded_chance)
            return
        unit = new_unit("tu")
        s.coded[unit] = bool(rng.random() < coded_chance)
        s.transform_unit[y // 4:(y + size) // 4, x // 4:(x + size) // 4] = unit

    def prediction(x, y, size, intra):
        regions = [(x, y, size, size)]
        if not intra:
            mode = rng.choice(["2Nx2N", "2NxN", "Nx2N", "AMP"], p=[0.4, 0.25, 0.25, 0.1])
            half, quarter = size // 2, size // 4
            if mode == "2NxN":
                regions = [(x, y, size, half), (x, y + half, size, half)]
            elif mode == "Nx2N":
                regions = [(x, y, half, size), (x + half, y, half, size)]
            elif mode == "AMP" and size >= 32:
                regions = [(x, y, quarter, size), (x + quarter, y, size - quarter, size)]
        for left, top, width, height in regions:
            unit = new_unit("pu")
            s.motion[unit] = () if intra else random_motion(rng)
            s.prediction_unit[top // 4:(top + height) // 4, left // 4:(left + width) // 4] = unit

    def coding_tree(x, y, size):
        outside = y + size > geometry.height
        if size > 8 and (outside or rng.random() < split_chance):
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    if y + dy < geometry.height:
                        coding_tree(x + dx, y + dy, half)
            return
        intra = bool(rng.random() < intra_share)
        s.intra[y // 4:(y + size) // 4, x // 4:(x + size) // 4] = int(intra)
        prediction(x, y, size, intra)
        skipped = not intra and rng.random() < 0.3
        transform_tree(x, y, size, 0.0 if skipped else 0.7)

    for ctu in geometry.ctus:
        coding_tree(ctu.x, ctu.y, CTU_SIZE)

    s.qp = block_qps(rng, geometry, qp_range)
    fill_segments(s)
    s.merge = [(int(ctu.col > 0 and ctu_slice[ctu.index - 1] == ctu_slice[ctu.index]),
                int(ctu.row > 0 and ctu_slice[ctu.index - geometry.columns] == ctu_slice[ctu.index]))
               for ctu in geometry.ctus]
    return s


def block_qps(rng, geometry, qp_range):
    """QpY per 8x8 block: a random walk around a per-CTU level with some large jumps."""
    low, high = qp_range
    qp = np.zeros((geometry.height // 8, geometry.width // 8), dtype=int)
    for ctu in geometry.ctus:
        level = int(rng.integers(low + 2, high - 1))
        for bx, by in area_blocks(ctu):
            if rng.random() < 0.12:
                level = int(rng.integers(low, high + 1))
            qp[by // 8, bx // 8] = int(np.clip(level + rng.integers(-2, 3), low, high))
    return qp


def block_slice(s, x, y):
    return s.slices[s.ctu_slice[s.geometry.ctu_at(0, x, y)]]


def fill_segments(s):
    geometry = s.geometry
    for direction in ("vertical", "horizontal"):
        table = s.vertical if direction == "vertical" else s.horizontal
        if direction == "vertical":
            positions = [(x, y) for x in range(0, geometry.width + 1, 8) for y in range(0, geometry.height, 4)]
        else:
            positions = [(x, y) for y in range(0, geometry.height + 1, 8) for x in range(0, geometry.width, 4)]
        for x, y in positions:
            if direction == "vertical":
                p, q = (y // 4, x // 4 - 1), (y // 4, x // 4)
                edge = x in (0, geometry.width)
                p_inside, q_inside = x > 0, x < geometry.width
            else:
                p, q = (y // 4 - 1, x // 4), (y // 4, x // 4)
                edge = y in (0, geometry.height)
                p_inside, q_inside = y > 0, y < geometry.height
            value = 0
            if edge:
                value = TRANSFORM | PREDICTION
                if q_inside and s.coded[s.transform_unit[q]]:
                    value |= NONZERO_Q
                if p_inside and s.coded[s.transform_unit[p]]:
                    value |= NONZERO_P
                table[(x, y)] = value
                continue
            if s.transform_unit[p] != s.transform_unit[q]:
                value |= TRANSFORM
            if s.prediction_unit[p] != s.prediction_unit[q]:
                value |= PREDICTION
            if s.coded[s.transform_unit[p]]:
                value |= NONZERO_P
            if s.coded[s.transform_unit[q]]:
                value |= NONZERO_Q
            if not s.intra[p] and not s.intra[q] and motion_differs(s.motion[s.prediction_unit[p]],
                                                                    s.motion[s.prediction_unit[q]]):
                value |= MOTION
            p_ctu = geometry.ctu_at(0, 4 * p[1], 4 * p[0])
            q_ctu = geometry.ctu_at(0, 4 * q[1], 4 * q[0])
            q_slice = s.ctu_slice[q_ctu]
            if s.ctu_slice[p_ctu] == q_slice or s.slices[q_slice].across:
                value |= FILTER
            table[(x, y)] = value


def block_fields(s, bx, by):
    """(qp, intra) of the 8x8 block at (bx, by), zeros outside the picture."""
    if not (0 <= bx < s.geometry.width and 0 <= by < s.geometry.height):
        return 0, 0
    return int(s.qp[by // 8, bx // 8]), int(s.intra[by // 4, bx // 4])


def side_beats(s, merge=None):
    """Every side_data beat of the picture."""
    geometry = s.geometry
    merge = merge or s.merge
    beats = []
    for ctu in geometry.ctus:
        for order, (bx, by) in enumerate(area_blocks(ctu)):
            own = block_slice(s, bx, by)
            block = BlockSide(*block_fields(s, bx, by), own.beta_offset_div2, own.tc_offset_div2,
                              s.cb_qp_offset, s.cr_qp_offset)
            if order == 0:
                block.header = Header(ctu.col, ctu.row, int(ctu.last_in_row), int(ctu.bottom_row), ctu.height,
                                      *merge[ctu.index])
            block.left_segments = (s.vertical[(bx, by)], s.vertical[(bx, by + 4)])
            block.top_segments = (s.horizontal[(bx, by)], s.horizontal[(bx + 4, by)])
            block.left_qp, block.left_intra = block_fields(s, bx - 8, by)
            block.above_qp, block.above_intra = block_fields(s, bx, by - 8)
            if by == ctu.y and by > 0:
                q_slice = block_slice(s, bx, by - 8)
                block.vertical_neighbor = NeighborSegment(
                    s.vertical[(bx, by - 4)], *block_fields(s, bx - 8, by - 8), *block_fields(s, bx, by - 8),
                    q_slice.beta_offset_div2, q_slice.tc_offset_div2)
            if bx == ctu.x and bx > 0:
                q_slice = block_slice(s, bx - 8, by)
                block.horizontal_neighbor = NeighborSegment(
                    s.horizontal[(bx - 4, by)], *block_fields(s, bx - 8, by - 8), *block_fields(s, bx - 8, by),
                    q_slice.beta_offset_div2, q_slice.tc_offset_div2)
            beats += pack_block(block, by == ctu.y, bx == ctu.x)
    return beats


def picture_segments(s):
    """Segment parameters of every interior edge of the picture, straight from the structure."""
    geometry = s.geometry
    result = []
    for table, interior in ((s.vertical, lambda x, y: 0 < x < geometry.width),
                            (s.horizontal, lambda x, y: 0 < y < geometry.height)):
        segments = {}
        for (x, y), value in table.items():
            if not interior(x, y):
                continue
            if table is s.vertical:
                p, q = block_fields(s, x - 8, y), block_fields(s, x, y)
            else:
                p, q = block_fields(s, x, y - 8), block_fields(s, x, y)
            own = block_slice(s, x, y)
            segments[(x, y)] = segment_parameters(value, p[0], q[0], p[1], q[1], own.beta_offset_div2,
                                                  own.tc_offset_div2, s.cb_qp_offset, s.cr_qp_offset)
        result.append(segments)
    return result


# sample content

def smooth_field(rng, width, height, level, spread):
    y, x = np.mgrid[0:height, 0:width].astype(float)
    gx, gy = rng.uniform(-1, 1, 2) * spread / max(width, height)
    wave_x, wave_y = rng.uniform(20, 90, 2)
    phase = rng.uniform(0, 2 * np.pi, 2)
    return (level + gx * (x - width / 2) + gy * (y - height / 2)
            + 0.25 * spread * np.sin(x / wave_x + phase[0]) * np.cos(y / wave_y + phase[1]))


def synth_plane(rng, width, height, block, level, spread, styles, offset_scale):
    """A plane of smooth gradients with textures, sharp edges and 8x8 block offsets by 16x16 region style."""
    plane = smooth_field(rng, width, height, level, spread)
    region = 2 * block
    for top in range(0, height, region):
        for left in range(0, width, region):
            style = styles[int(rng.integers(0, len(styles)))]
            view = plane[top:top + region, left:left + region]
            if style == "texture":
                view += rng.normal(0, rng.uniform(2, 10), view.shape)
            elif style == "rough":
                view += rng.normal(0, rng.uniform(18, 40), view.shape)
            elif style == "edge":
                angle = rng.uniform(0, np.pi)
                y, x = np.mgrid[0:view.shape[0], 0:view.shape[1]]
                side = (x - view.shape[1] / 2) * np.cos(angle) + (y - view.shape[0] / 2) * np.sin(angle) > 0
                view += np.where(side, 1, -1) * rng.uniform(60, 180) * offset_scale
            if style in ("flat", "texture"):
                for by in range(0, view.shape[0], block):
                    for bx in range(0, view.shape[1], block):
                        view[by:by + block, bx:bx + block] += rng.integers(-24, 25) * offset_scale
    return np.clip(np.rint(plane), 0, 1023).astype(int)


def synth_picture(rng, geometry, styles=("flat", "flat", "texture", "texture", "rough", "edge")):
    width, height = geometry.width, geometry.height
    luma = synth_plane(rng, width, height, 8, rng.uniform(350, 650), 500, styles, 1.0)
    cb = synth_plane(rng, width // 2, height // 2, 8, rng.uniform(420, 600), 160, styles, 0.5)
    cr = synth_plane(rng, width // 2, height // 2, 8, rng.uniform(420, 600), 160, styles, 0.5)
    return [plane.tolist() for plane in (luma, cb, cr)]


# originals

def category_map(plane, edge_class):
    (ax, ay), (bx, by) = CLASS_NEIGHBORS[edge_class]
    padded = np.pad(plane, 1, mode="edge")
    height, width = plane.shape
    a = padded[1 + ay:1 + ay + height, 1 + ax:1 + ax + width]
    b = padded[1 + by:1 + by + height, 1 + bx:1 + bx + width]
    total = np.sign(plane - a) + np.sign(plane - b)
    return np.select([total == -2, total == -1, total == 1, total == 2], [1, 2, 3, 4], 0)


def original_error(rng, values, mode):
    """Error for one CTU component: ("off",), ("edge", class, offsets) or ("band", offsets) on its busiest bands."""
    error = np.rint(rng.normal(0, 1.2, values.shape)).astype(int)
    if mode[0] == "edge":
        categories = category_map(values, mode[1])
        for category, offset in enumerate(mode[2], start=1):
            error += np.where(categories == category, offset, 0)
    elif mode[0] == "band":
        bands = values >> 5
        histogram = np.bincount(bands.ravel(), minlength=32)
        window = [sum(histogram[(p + k) % 32] for k in range(4)) for p in range(32)]
        position = int(np.argmax(window))
        for k, offset in enumerate(mode[1]):
            error += np.where(bands == (position + k) % 32, offset, 0)
    elif mode[0] == "off":
        error += np.rint(rng.normal(0, 2.5, values.shape)).astype(int)
    return error


def make_original(rng, geometry, deblocked, modes):
    """Original picture: deblocked samples plus a per-CTU, per-component structured error."""
    original = [np.array(plane) for plane in deblocked]
    for ctu in geometry.ctus:
        for component in range(3):
            scale = 1 if component == 0 else 2
            rows = slice(ctu.y // scale, (ctu.y + ctu.height) // scale)
            columns = slice(ctu.x // scale, (ctu.x + CTU_SIZE) // scale)
            mode = modes[ctu.index][0 if component == 0 else 1]
            values = np.array(deblocked[component])[rows, columns]
            original[component][rows, columns] = values + original_error(rng, values, mode)
    return [np.clip(plane, 0, 1023).astype(int).tolist() for plane in original]


def random_mode(rng, chroma=False):
    kind = rng.choice(["edge", "band", "off"], p=[0.45, 0.35, 0.2])
    scale = 0.6 if chroma else 1.0
    if kind == "edge":
        offsets = [int(rng.integers(1, 8) * scale + 1), int(rng.integers(0, 4) * scale),
                   -int(rng.integers(0, 4) * scale), -int(rng.integers(1, 8) * scale + 1)]
        return ("edge", int(rng.integers(0, 4)), offsets)
    if kind == "band":
        return ("band", [int(rng.integers(-8, 9) * scale) or 3 for _ in range(4)])
    return ("off",)


# cases

@dataclass
class Plan:
    geometry: Geometry
    structure: Structure
    reconstructed: list
    modes: list
    settings: list
    merge: list = None
    seed: int = 0
    error: list = None


def plan_workload(rng):
    geometry = Geometry(256, 192)
    slices = [Slice(1, 0), Slice(-1, 2)]
    ctu_slice = [0] * 7 + [1] * 5
    structure = build_structure(rng, geometry, slices, ctu_slice, (1, -2), 1.0, (22, 42), 0.45)
    # CTU 5 repeats CTU 1 for a merge-up, CTU 10 repeats CTU 9 for a merge-left
    luma = [("edge", 0, [5, 2, -2, -5]), ("edge", 1, [6, 1, -1, -4]), ("band", [4, 6, -3, 2]),
            ("band", [4, 6, -3, 2]), ("off",), ("edge", 1, [6, 1, -1, -4]), ("edge", 3, [7, 3, -2, -6]),
            ("edge", 2, [3, 1, 0, -3]), ("band", [-5, -4, 3, 5]), ("edge", 0, [3, 1, -1, -3]),
            ("edge", 0, [3, 1, -1, -3]), ("band", [2, 3, 3, 2])]
    chroma = [("band", [3, 2, -2, 4]), ("edge", 1, [3, 1, -1, -3]), ("off",), ("edge", 2, [4, 2, -1, -3]),
              ("band", [-3, 3, -3, 3]), ("edge", 1, [3, 1, -1, -3]), ("edge", 0, [2, 1, -1, -2]), ("off",),
              ("edge", 3, [3, 1, -1, -3]), ("edge", 1, [2, 2, -2, -2]), ("edge", 1, [2, 2, -2, -2]), ("off",)]
    return Plan(geometry, structure, synth_picture(rng, geometry), list(zip(luma, chroma)),
                [Settings(0x0640, 0x0380, 3)])


def plan_inter(rng):
    geometry = Geometry(128, 128)
    slices = [Slice(2, 1), Slice(-2, 3), Slice(0, -2, across=False)]
    structure = build_structure(rng, geometry, slices, [0, 1, 1, 2], (-3, 4), 0.3, (24, 40), 0.5)
    modes = [(random_mode(rng), random_mode(rng, True)) for _ in geometry.ctus]
    return Plan(geometry, structure, synth_picture(rng, geometry), modes, [Settings(0x0500, 0x0600, 3)])


def plan_edges(rng):
    geometry = Geometry(128, 96)
    structure = build_structure(rng, geometry, [Slice(0, 1)], [0] * 4, (2, 2), 0.6, (26, 40), 0.4)
    # alike in every CTU, so that merges win wherever they are allowed
    modes = [(("edge", 1, [5, 2, -2, -5]), ("edge", 2, [3, 1, -1, -3]))] * 4
    # permissions set everywhere, so the first row and column must be forced to 0 by position
    merge = [(1, 1)] * 4
    return Plan(geometry, structure, synth_picture(rng, geometry, ("flat", "flat", "texture", "edge")), modes,
                [Settings(0x0640, 0x0640, 3)], merge)


def plan_settings(rng):
    geometry = Geometry(192, 128)
    structure = build_structure(rng, geometry, [Slice(0, 0)], [0] * 6, (0, 0), 0.7, (24, 38), 0.45)
    modes = [(random_mode(rng), random_mode(rng, True)) for _ in geometry.ctus]
    modes[5] = (("band", [-45, 3, 2, 40]), modes[5][1])
    # without merges every CTU's word depends only on its own bins and set
    merge = [(0, 0)] * 6
    settings = [Settings(0x0640, 0x0640, 3), Settings(0x1400, 0x0200, 1), Settings(0x0100, 0x0c00, 2)]
    return Plan(geometry, structure, synth_picture(rng, geometry), modes, settings, merge)


def plan_wrongsign(rng):
    geometry = Geometry(128, 64)
    structure = build_structure(rng, geometry, [Slice(0, 0)], [0, 0], (0, 0), 1.0, (28, 34), 0.4)
    # category 1 of CTU 1 luma also has a mean past 31
    modes = [(("edge", 1, [-4, -3, 3, 4]), ("edge", 0, [6, -3, 3, -6])),
             (("edge", 0, [40, -4, 4, -7]), ("edge", 2, [-5, -2, 2, 5]))]
    return Plan(geometry, structure, synth_picture(rng, geometry, ("flat", "texture", "texture")), modes,
                [Settings(0x0400, 0x0300, 3)], [(0, 0), (0, 0)])


def plan_merge(rng):
    geometry = Geometry(192, 64)
    structure = build_structure(rng, geometry, [Slice(0, 0)], [0] * 3, (0, 0), 1.0, (30, 34), 0.3)
    tile = synth_picture(rng, Geometry(64, 64), ("flat", "texture"))
    picture = [[row * 3 for row in plane] for plane in tile]
    band = (("band", [6, 5, -4, 3]), ("band", [4, -3, 3, 2]))
    # CTU 2 may not merge left; merge-up is set but forced off in the top row
    merge = [(1, 1), (1, 1), (0, 1)]
    return Plan(geometry, structure, picture, [band] * 3, [Settings(0x0800, 0x0800, 3)], merge)


def plan_neighbors(rng):
    geometry = Geometry(128, 80)
    structure = build_structure(rng, geometry, [Slice(0, 0)], [0] * 4, (0, 0), 0.5, (26, 36), 0.4)
    # deblocking off, so the planted samples reach the statistics unchanged
    for table in (structure.vertical, structure.horizontal):
        for position in table:
            table[position] &= ~FILTER

    # flat planes at 560, which has bit 7 clear
    luma = np.full((geometry.height, geometry.width), 560)
    cb = np.full((geometry.height // 2, geometry.width // 2), 560)
    cr = cb.copy()
    luma_error = np.zeros_like(luma)
    cb_error = np.zeros_like(cb)
    cr_error = np.zeros_like(cr)
    for ctu in geometry.ctus:
        x, y, h = ctu.x, ctu.y, ctu.height

        # luma column 2 of rows 8j+2 has bit 7 set. in every later window row, the first row of blocks 1 to 7
        # has a large error at column 8m+2, which reaches an edge bin only through a wrong above neighbor.
        luma[y + 2:y + h:8, x + 2] = 700
        luma_error[y + 3:y + h - 4:8, x + 10:x + 64:8] = 12

        # the row above differs left of the right virtual window from the columns it should carry, and the
        # right columns of the top row have a large error, which reaches an edge bin only through a wrong
        # above neighbor
        if ctu.row > 0:
            luma[y - 1, x + 44:x + 57] = 660
            luma_error[y, x + 60:x + 64] = 60
            for plane, error in ((cb, cb_error), (cr, cr_error)):
                plane[y // 2 - 1, x // 2 + 22:x // 2 + 25] = 660
                error[y // 2, x // 2 + 30:x // 2 + 32] = 20

    picture = [plane.tolist() for plane in (luma, cb, cr)]
    error = [luma_error, cb_error, cr_error]
    return Plan(geometry, structure, picture, None, [Settings(0x0640, 0x0040, 3)], error=error)


PLANS = {
    "workload": (plan_workload, 1),
    "inter": (plan_inter, 2),
    "edges": (plan_edges, 3),
    "settings": (plan_settings, 4),
    "wrongsign": (plan_wrongsign, 5),
    "merge": (plan_merge, 6),
    "neighbors": (plan_neighbors, 7),
}


def build_case(name):
    """(plan, case) of a named case, with its expected outputs from the model."""
    planner, seed = PLANS[name]
    rng = np.random.default_rng(seed)
    plan = planner(rng)
    geometry = plan.geometry
    rec = rec_beats(geometry, plan.reconstructed)
    side = side_beats(plan.structure, plan.merge)
    deblocked = deblock_windows(geometry, picture_from_rec(geometry, rec), split_side(geometry, side))
    if plan.error is None:
        original = make_original(rng, geometry, deblocked.picture, plan.modes)
    else:
        original = [np.clip(np.array(plane) + error, 0, 1023).tolist()
                    for plane, error in zip(deblocked.picture, plan.error)]
    org = org_words(geometry, original)
    result = run(geometry, rec, side, org, plan.settings)
    case = Case(geometry, rec, side, org, plan.settings, result.deblocked.beats, result.words)
    return plan, case, result


def case_contents(case):
    return (case.geometry.width, case.geometry.height, case.rec, case.side, case.org, case.settings, case.dbk,
            case.sao)


def main(arguments):
    check_only = "--check" in arguments
    names = [name for name in arguments if name != "--check"] or list(PLANS)
    stale = []
    for name in names:
        start = time.time()
        _, case, result = build_case(name)
        folder = CASES_FOLDER / name
        if check_only:
            if case_contents(read_case(folder)) != case_contents(case):
                stale.append(name)
            continue
        write_case(case, folder)
        size = sum(path.stat().st_size for path in folder.iterdir())
        print("{:10s} {:3d} CTUs {:7d} bytes {:4.1f} s  {}".format(
            name, len(case.geometry.ctus), size, time.time() - start, result.deblocked.counts))
    if check_only:
        print("stale cases: " + " ".join(stale) if stale else "case files up to date")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
