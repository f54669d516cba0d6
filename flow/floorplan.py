import math
import re
import sys

import odb

DIE_WIDTH = 241.758
DIE_HEIGHT = 187.92
CHANNEL = 8.0
INGRESS_STRIP = 24.0
KEEPOUT_WIDTH = 20.0
KEEPOUT_HEIGHT = 24.0
PIN_MARGIN = 2.0
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
PAD_SIZE = 16.0

# Rows are 0.27 um and the fakeram pins sit on M4 tracks (0.048 um) when a macro's y is a multiple of 0.048,
# so the core and its height step by 2.16 um, the least multiple of both. The margin keeps the edge rails in the die.
SITE_WIDTH = 0.054
TRACK = 0.048
HEIGHT_STEP = 2.16
MARGIN = 2.16

# M9 straps come in VDD and VSS pairs, 2 um wide (the layer's widest) and 1 um apart. pdngen keeps the spacing on both sides of a
# strap it has already placed, so neighbouring pairs stand at least 2 um apart.
STRAP_PITCH = 7.0
PAIR_WIDTH = 5.0
STRAP_WIDTH = 2.0
PAIR_GAP = 2.2
NUDGE = 1.5

# band statistics: the centre of its two pairs as a fraction of the core width, east of the sao window and the edge bins
BAND_ROW_CENTRE = 0.6


def find_macro(macros, unit, index=None):
    # u_rows_luma_3 in one hierarchy is g_rows_luma[3] in another, and flattening may escape the brackets
    suffix = "" if index is None else rf"(?:_|\[){index}\]?"
    pattern = re.compile(rf"(?:^|[/.])[ug]_{unit}{suffix}(?:[/.]|$)")
    found = [inst for inst in macros if pattern.search(inst.getName().replace("\\", ""))]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros under {unit} {index if index is not None else ''}, expected one")
    return found[0]


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 3)


def size_of(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def strap_centres(channels, left, right):
    # One M9 pair in every channel, whose rows would otherwise miss one of the nets, then more until no gap
    # exceeds the pitch. None when two channels are too close for a pair each.
    apart = PAIR_WIDTH + PAIR_GAP
    centres = []
    for channel in sorted(channels):
        if centres and abs(channel - centres[-1]) < TRACK:
            continue
        if centres and channel - centres[-1] < apart:
            return None
        centres.append(channel)

    ends = sorted(centres + [left - STRAP_PITCH / 2, right + STRAP_PITCH / 2])
    for low, high in zip(ends, ends[1:]):
        count = min(round((high - low) / STRAP_PITCH), math.floor((high - low) / apart)) - 1
        centres += [low + (high - low) * (k + 1) / (count + 1) for k in range(count)]
    return sorted(centres)


def clear_of_pads(centres, channels, pad_columns):
    # A pad cuts the other net's strap where it passes 1 um from the pad, and the rows beside it are then fed
    # from the next strap out. A pair that just misses keeping its strap moves by up to NUDGE, within its
    # channel and clear of its neighbours.
    power_offset = PAIR_WIDTH / 2 - STRAP_WIDTH / 2
    reach = PAD_SIZE / 2 + 1.0
    limits = []
    for column in pad_columns:
        # the power strap sits east of the pair's centre and the ground strap west
        half = STRAP_WIDTH / 2
        limits += [column - reach - power_offset - half, column + reach - power_offset + half,
                   column - reach + power_offset - half, column + reach + power_offset + half]
    zones = list(zip(limits[0::2], limits[1::2]))
    apart = PAIR_WIDTH + PAIR_GAP
    moved = list(centres)
    for index, centre in enumerate(moved):
        slack = NUDGE
        for channel in channels:
            if abs(channel - centre) < TRACK:
                slack = min(NUDGE, (CHANNEL - PAIR_WIDTH) / 2 - abs(channel - centre))
        neighbours = moved[:index] + moved[index + 1:]
        candidates = [centre] + [limit for limit in limits if abs(limit - centre) <= slack
                                 and all(abs(other - limit) >= apart for other in neighbours)]
        moved[index] = round(min(candidates, key=lambda place: (sum(low < place < high for low, high in zones),
                                                                 abs(place - centre))), 3)
    return moved


def main(database, output):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu / dbu
    flops = sum(inst.getMaster().getName().startswith("SDFH") for inst in cells)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 14:
        sys.exit(f"floorplan: {len(macros)} macros in the netlist, expected 14")
    luma = [find_macro(macros, "rows_luma", k) for k in range(5)]
    chroma = [find_macro(macros, "rows_chroma", k) for k in range(3)]
    band = [find_macro(macros, "band_stats", k) for k in range(4)]
    left_columns = find_macro(macros, "left_cols")
    sao_above = find_macro(macros, "sao_above")
    macro_area = sum(width * height for width, height in (size_of(inst, dbu) for inst in macros))

    # north row: four facing pairs, luma west and chroma east
    north = luma + chroma
    pair_width = [size_of(north[2 * k], dbu)[0] + CHANNEL + size_of(north[2 * k + 1], dbu)[0] for k in range(4)]
    north_width = sum(pair_width)
    north_height = max(size_of(inst, dbu)[1] for inst in north)
    band_width, band_height = size_of(band[0], dbu)

    # The outline was sized at the first synthesis for the 52% starting utilization and about 1.3:1, and is fixed
    # since the RTL freeze, so later netlists change the utilization and not the die.
    keepout_in_core = (KEEPOUT_WIDTH - MARGIN) * (KEEPOUT_HEIGHT - MARGIN)
    width = round(DIE_WIDTH - 2 * MARGIN, 3)
    height = round(DIE_HEIGHT - 2 * MARGIN, 3)
    east_strip = width - north_width - (KEEPOUT_WIDTH - MARGIN)
    if east_strip < -0.001 or 0.001 < east_strip < CHANNEL or height < north_height + band_height + CHANNEL:
        sys.exit(f"floorplan: the macro rows do not fit the core of {width:.3f} x {height:.3f} um")
    free_area = width * height - macro_area - keepout_in_core

    left, bottom = MARGIN, MARGIN
    right, top = MARGIN + width, MARGIN + height
    die_width, die_height = right + MARGIN, top + MARGIN

    places = []
    channels = []
    x = left
    for k in range(4):
        west, east = north[2 * k], north[2 * k + 1]
        west_width, west_height = size_of(west, dbu)
        east_height = size_of(east, dbu)[1]
        places.append((west, x, top - west_height, "MY"))
        places.append((east, x + west_width + CHANNEL, top - east_height, "R0"))
        channels.append(x + west_width + CHANNEL / 2)
        x += pair_width[k]
    north_bottom = top - north_height
    if right - (KEEPOUT_WIDTH - MARGIN) - x >= CHANNEL:
        channels.append((x + right - (KEEPOUT_WIDTH - MARGIN)) / 2)

    # left columns beside the ingress, pins facing the west pins
    left_height = size_of(left_columns, dbu)[1]
    places.append((left_columns, left + INGRESS_STRIP, snap(north_bottom - CHANNEL - left_height, TRACK), "R0"))

    # sao above under the keep-out, flush east
    above_width, above_height = size_of(sao_above, dbu)
    above_bottom = snap(die_height - KEEPOUT_HEIGHT - above_height, TRACK)
    places.append((sao_above, round(right - above_width, 3), above_bottom, "R0"))

    # Band statistics against the south edge in two facing pairs, each between two bumps of the south row, where
    # no pad cuts either net's M9 over the pair and each net's bump is 25 um away. The pairs take the two
    # neighbouring gaps whose mean lies nearest BAND_ROW_CENTRE of the width, and each moves in track steps until
    # its channel leaves room for the M9 strap pairs of the north row's channels, staying 1 um clear of the pads.
    pair_span = 2 * band_width + CHANNEL
    gaps = [BUMP_OFFSET + BUMP_PITCH * (i + 0.5) for i in range(int(die_width // BUMP_PITCH) + 1)]
    gaps = [gap for gap in gaps if left + pair_span / 2 <= gap <= right - pair_span / 2]
    centre = left + width * BAND_ROW_CENTRE
    first = min(range(len(gaps) - 1), key=lambda k: abs((gaps[k] + gaps[k + 1]) / 2 - centre))
    room = BUMP_PITCH / 2 - PAD_SIZE / 2 - 1.0 - pair_span / 2
    steps = [TRACK * ((step + 1) // 2) * (1 if step % 2 else -1) for step in range(2 * int(room / TRACK) + 1)]
    options = sorted(((a, b) for a in steps for b in steps), key=lambda pair: abs(pair[0]) + abs(pair[1]))
    for shift_a, shift_b in options:
        starts = [snap(gaps[first] + shift_a - pair_span / 2, TRACK), snap(gaps[first + 1] + shift_b - pair_span / 2, TRACK)]
        band_places = []
        band_channels = []
        for k, x in enumerate(starts):
            band_places.append((band[2 * k], x, bottom, "MY"))
            band_places.append((band[2 * k + 1], x + band_width + CHANNEL, bottom, "R0"))
            band_channels.append(x + band_width + CHANNEL / 2)
        straps = strap_centres(channels + band_channels, left, right)
        if straps:
            break
    else:
        sys.exit("floorplan: no band row position fits the M9 strap pairs")
    band_start = starts[0]
    places += band_places
    pad_columns = [BUMP_OFFSET + BUMP_PITCH * i for i in range(int(die_width // BUMP_PITCH) + 1)
                   if BUMP_OFFSET + BUMP_PITCH * i + PAD_SIZE / 2 <= die_width]
    straps = clear_of_pads(straps, channels + band_channels, pad_columns)
    # pdngen takes a pair's offset at its first strap's centre but bounds it as if it were the pair's edge
    straps = [min(centre, round(right - PAIR_WIDTH / 2 - STRAP_WIDTH / 2, 3)) for centre in straps]

    # bumps on a 50 um grid from (25, 25), VDD where i + j is even, each pad inside the die
    bumps = []
    for i in range(int(die_width // BUMP_PITCH) + 1):
        for j in range(int(die_height // BUMP_PITCH) + 1):
            bump_x = BUMP_OFFSET + BUMP_PITCH * i
            bump_y = BUMP_OFFSET + BUMP_PITCH * j
            if bump_x + PAD_SIZE / 2 <= die_width and bump_y + PAD_SIZE / 2 <= die_height:
                bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", bump_x, bump_y))

    keepout = (round(die_width - KEEPOUT_WIDTH, 3), round(die_height - KEEPOUT_HEIGHT, 3), die_width, die_height)

    # Channel rows under a pad lose the other net's strap and stacks, and a channel row has no other way up,
    # so they are cut: 1.5 um beyond the pad covers the strap's clearance, and a channel end under 3 um
    # keeps no strap piece, so it goes too.
    channel_areas = [(channel - CHANNEL / 2, north_bottom, channel + CHANNEL / 2, top) for channel in channels]
    channel_areas += [(channel - CHANNEL / 2, bottom, channel + CHANNEL / 2, bottom + band_height) for channel in band_channels]
    # Beyond the pad, towards a channel end at the core's edge, the other net's strap piece reaches the grid only
    # through the 0.12 um M8 unless a pad of that net lies there, so the cut reaches the core's edge.
    row_cuts = []
    for net, bump_x, bump_y in bumps:
        for x0, y0, x1, y1 in channel_areas:
            low = bump_y - PAD_SIZE / 2 - 1.5
            high = bump_y + PAD_SIZE / 2 + 1.5
            low = y0 if low - y0 < 3.0 else low
            high = y1 if y1 - high < 3.0 else high
            feeds = [other_y for other_net, other_x, other_y in bumps
                     if other_net != net and x0 < other_x + PAD_SIZE / 2 and x1 > other_x - PAD_SIZE / 2]
            if y0 == bottom and not any(y0 < other_y < bump_y for other_y in feeds):
                low = y0
            if y1 == top and not any(bump_y < other_y < y1 for other_y in feeds):
                high = y1
            if x0 < bump_x + PAD_SIZE / 2 and x1 > bump_x - PAD_SIZE / 2 and low < high:
                row_cuts.append((x0, low, x1, high))

    # pin edges, clear of the macros that touch them
    pin_ranges = {
        "west": (PIN_MARGIN, north_bottom - PIN_MARGIN),
        "east": (PIN_MARGIN, above_bottom - PIN_MARGIN),
        "south": (PIN_MARGIN, band_start - PIN_MARGIN),
    }

    print(f"floorplan: {flops} flops, scan netlist {cell_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"floorplan: core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, "
          f"utilization {100 * cell_area / free_area:.1f}% of {free_area:.1f} um2")

    with open(output, "w") as out:
        out.write(f"set ::env(DIE_AREA) {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set ::env(CORE_AREA) {{{left:.3f} {bottom:.3f} {right:.3f} {top:.3f}}}\n")
        out.write(f"set ::floorplan(keepout) {{{' '.join(f'{value:.3f}' for value in keepout)}}}\n")
        out.write("set ::floorplan(macros) {\n")
        for inst, place_x, place_y, orient in places:
            out.write(f"  {{{{{inst.getName()}}} {place_x:.3f} {place_y:.3f} {orient}}}\n")
        out.write("}\n")
        out.write(f"set ::floorplan(straps) {{{' '.join(f'{centre:.3f}' for centre in straps)}}}\n")
        out.write("set ::floorplan(row_cuts) {\n")
        for cut in row_cuts:
            out.write(f"  {{{' '.join(f'{value:.3f}' for value in cut)}}}\n")
        out.write("}\n")
        for side, (low, high) in pin_ranges.items():
            out.write(f"set ::floorplan(pins_{side}) {{{low:.3f} {high:.3f}}}\n")
        out.write(f"set ::floorplan(pad_size) {PAD_SIZE}\n")
        out.write("set ::floorplan(bumps) {\n")
        for net, bump_x, bump_y in bumps:
            out.write(f"  {{{net} {bump_x:.3f} {bump_y:.3f}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
