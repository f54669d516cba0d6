from dataclasses import dataclass, field

from model.side import signed, unsigned

OFF, BAND, EDGE = 0, 1, 2
TYPE_NAMES = {OFF: "off", BAND: "band", EDGE: "edge"}
BANDS = 32
CLASSES = 4
OFFSET_LIMIT = 31
CANDIDATE_LIMIT = 8

# neighbor a and b of each edge class as (dx, dy)
CLASS_NEIGHBORS = [
    ((-1, 0), (1, 0)),
    ((0, -1), (0, 1)),
    ((-1, -1), (1, 1)),
    ((1, -1), (-1, 1)),
]


def sign(value):
    return (value > 0) - (value < 0)


def edge_category(value, a, b):
    """Edge category 1..4 of a sample against neighbors a and b, 0 for none or an unavailable (None) neighbor."""
    if a is None or b is None:
        return 0
    return {-2: 1, -1: 2, 0: 0, 1: 3, 2: 4}[sign(value - a) + sign(value - b)]


@dataclass
class Bins:
    """Counts and sums of org - v; edge[component][class][category - 1], band[component][band]."""
    edge_count: list = field(default_factory=lambda: [[[0] * 4 for _ in range(CLASSES)] for _ in range(3)])
    edge_sum: list = field(default_factory=lambda: [[[0] * 4 for _ in range(CLASSES)] for _ in range(3)])
    band_count: list = field(default_factory=lambda: [[0] * BANDS for _ in range(3)])
    band_sum: list = field(default_factory=lambda: [[0] * BANDS for _ in range(3)])


def ctu_bins(views, originals):
    """Bins of one CTU; each view holds v of the CTU plus one neighbor ring, None where unavailable."""
    bins = Bins()
    for component in range(3):
        view = views[component]
        original = originals[component]
        edge_count = bins.edge_count[component]
        edge_sum = bins.edge_sum[component]
        band_count = bins.band_count[component]
        band_sum = bins.band_sum[component]
        for y, original_row in enumerate(original):
            for x, original_sample in enumerate(original_row):
                value = view[y + 1][x + 1]
                difference = original_sample - value
                band = value >> 5
                band_count[band] += 1
                band_sum[band] += difference
                for edge_class, ((ax, ay), (bx, by)) in enumerate(CLASS_NEIGHBORS):
                    category = edge_category(value, view[y + 1 + ay][x + 1 + ax], view[y + 1 + by][x + 1 + bx])
                    if category:
                        edge_count[edge_class][category - 1] += 1
                        edge_sum[edge_class][category - 1] += difference
    return bins


# offset search

def distortion(count, total, offset):
    return count * offset * offset - 2 * offset * total


def rate(offset, band):
    magnitude = abs(offset)
    bits = magnitude + 1 if magnitude < OFFSET_LIMIT else OFFSET_LIMIT
    return bits + 1 if band and offset else bits


def start_offset(count, total, low, high):
    if count == 0:
        return 0
    mean = sign(total) * ((2 * abs(total) + count) // (2 * count))
    return max(low, min(high, mean))


def best_offset(count, total, lam, low, high, band):
    """(offset, J) of one bin: offset 0, then the clipped rounded mean stepping toward 0."""
    start = start_offset(count, total, low, high)
    step = sign(start)
    candidates = [0] + [start - k * step for k in range(min(abs(start), CANDIDATE_LIMIT))]
    best = None
    for offset in candidates:
        cost = 16 * distortion(count, total, offset) + lam * rate(offset, band)
        if best is None or cost < best[1]:
            best = (offset, cost)
    return best


def edge_limits(category):
    return (0, OFFSET_LIMIT) if category <= 2 else (-OFFSET_LIMIT, 0)


def edge_class_search(bins, component, edge_class, lam):
    offsets = []
    cost = 0
    for category in range(1, 5):
        low, high = edge_limits(category)
        offset, bin_cost = best_offset(bins.edge_count[component][edge_class][category - 1],
                                       bins.edge_sum[component][edge_class][category - 1],
                                       lam, low, high, False)
        offsets.append(offset)
        cost += bin_cost
    return offsets, cost


def band_search(bins, component, lam):
    """(position, offsets, cost) of the best four bands; the lowest position wins a tie."""
    results = [best_offset(bins.band_count[component][band], bins.band_sum[component][band],
                           lam, -OFFSET_LIMIT, OFFSET_LIMIT, True) for band in range(BANDS)]
    best = None
    for position in range(BANDS):
        chosen = [results[(position + k) % BANDS] for k in range(4)]
        cost = sum(bin_cost for _, bin_cost in chosen)
        if best is None or cost < best[2]:
            best = (position, [offset for offset, _ in chosen], cost)
    return best


# parameters and the SAO word

@dataclass
class SaoParameters:
    luma_type: int = OFF
    luma_class: int = 0
    luma_band: int = 0
    luma_offsets: list = field(default_factory=lambda: [0] * 4)
    chroma_type: int = OFF
    chroma_class: int = 0
    cb_band: int = 0
    cr_band: int = 0
    cb_offsets: list = field(default_factory=lambda: [0] * 4)
    cr_offsets: list = field(default_factory=lambda: [0] * 4)

    def without_luma(self):
        return SaoParameters(OFF, 0, 0, [0] * 4, self.chroma_type, self.chroma_class, self.cb_band,
                             self.cr_band, list(self.cb_offsets), list(self.cr_offsets))

    def without_chroma(self):
        return SaoParameters(self.luma_type, self.luma_class, self.luma_band, list(self.luma_offsets))

    def describe(self):
        def one(kind, edge_class, bands, offsets):
            if kind == OFF:
                return "off"
            if kind == EDGE:
                return "edge {} {}".format(edge_class, offsets)
            return "band {} {}".format(bands, offsets)
        chroma_bands = "{}/{}".format(self.cb_band, self.cr_band)
        return "luma {}, chroma {}{}".format(
            one(self.luma_type, self.luma_class, self.luma_band, self.luma_offsets),
            one(self.chroma_type, self.chroma_class, chroma_bands, self.cb_offsets),
            " cr {}".format(self.cr_offsets) if self.chroma_type != OFF else "")


def _pack_offsets(offsets):
    word = 0
    for k, offset in enumerate(offsets):
        word |= unsigned(offset, 6) << (6 * k)
    return word


def _unpack_offsets(word):
    return [signed(word >> (6 * k), 6) for k in range(4)]


def pack_word(ctu_col, ctu_row, merge_left, merge_up, parameters):
    """128-bit SAO parameter word."""
    p = parameters
    return (ctu_col | ctu_row << 6 | merge_left << 13 | merge_up << 14
            | p.luma_type << 15 | p.luma_class << 17 | p.luma_band << 19
            | _pack_offsets(p.luma_offsets) << 24
            | p.chroma_type << 48 | p.chroma_class << 50 | p.cb_band << 52 | p.cr_band << 57
            | _pack_offsets(p.cb_offsets) << 62 | _pack_offsets(p.cr_offsets) << 86)


def unpack_word(word):
    """(ctu_col, ctu_row, merge_left, merge_up, SaoParameters) of an SAO word."""
    parameters = SaoParameters(
        word >> 15 & 3, word >> 17 & 3, word >> 19 & 31, _unpack_offsets(word >> 24),
        word >> 48 & 3, word >> 50 & 3, word >> 52 & 31, word >> 57 & 31,
        _unpack_offsets(word >> 62), _unpack_offsets(word >> 86))
    return word & 63, word >> 6 & 127, word >> 13 & 1, word >> 14 & 1, parameters


# decision

@dataclass
class Settings:
    lambda_luma: int = 0x0640
    lambda_chroma: int = 0x0640
    enable: int = 0x3

    @property
    def luma_enabled(self):
        return bool(self.enable & 1)

    @property
    def chroma_enabled(self):
        return bool(self.enable & 2)


def luma_choice(bins, lam):
    """(parameters, J, costs by type) of the luma component."""
    costs = {"off": lam}
    best = (SaoParameters(), lam)
    position, offsets, cost = band_search(bins, 0, lam)
    costs["band"] = cost + lam * 7
    if costs["band"] < best[1]:
        best = (SaoParameters(BAND, 0, position, offsets), costs["band"])
    for edge_class in range(CLASSES):
        offsets, cost = edge_class_search(bins, 0, edge_class, lam)
        costs["edge{}".format(edge_class)] = cost + lam * 4
        if cost + lam * 4 < best[1]:
            best = (SaoParameters(EDGE, edge_class, 0, offsets), cost + lam * 4)
    return best[0], best[1], costs


def chroma_choice(bins, lam):
    """(parameters, J, costs by type) of Cb and Cr together."""
    costs = {"off": lam}
    best = (SaoParameters(), lam)
    cb_position, cb_offsets, cb_cost = band_search(bins, 1, lam)
    cr_position, cr_offsets, cr_cost = band_search(bins, 2, lam)
    costs["band"] = cb_cost + cr_cost + lam * 12
    if costs["band"] < best[1]:
        best = (SaoParameters(chroma_type=BAND, cb_band=cb_position, cr_band=cr_position,
                              cb_offsets=cb_offsets, cr_offsets=cr_offsets), costs["band"])
    for edge_class in range(CLASSES):
        cb_offsets, cb_cost = edge_class_search(bins, 1, edge_class, lam)
        cr_offsets, cr_cost = edge_class_search(bins, 2, edge_class, lam)
        cost = cb_cost + cr_cost + lam * 4
        costs["edge{}".format(edge_class)] = cost
        if cost < best[1]:
            best = (SaoParameters(chroma_type=EDGE, chroma_class=edge_class,
                                  cb_offsets=cb_offsets, cr_offsets=cr_offsets), cost)
    return best[0], best[1], costs


def _component_distortion(bins, component, kind, edge_class, position, offsets):
    if kind == EDGE:
        return sum(distortion(bins.edge_count[component][edge_class][k], bins.edge_sum[component][edge_class][k],
                              offsets[k]) for k in range(4))
    if kind == BAND:
        return sum(distortion(bins.band_count[component][(position + k) % BANDS],
                              bins.band_sum[component][(position + k) % BANDS], offsets[k]) for k in range(4))
    return 0


def merge_distortion(bins, parameters, settings):
    """Dm of a candidate's parameters over this CTU's bins, enabled components only."""
    p = parameters
    total = 0
    if settings.luma_enabled:
        total += _component_distortion(bins, 0, p.luma_type, p.luma_class, p.luma_band, p.luma_offsets)
    if settings.chroma_enabled:
        total += _component_distortion(bins, 1, p.chroma_type, p.chroma_class, p.cb_band, p.cb_offsets)
        total += _component_distortion(bins, 2, p.chroma_type, p.chroma_class, p.cr_band, p.cr_offsets)
    return total


def restrict(parameters, settings):
    if not settings.luma_enabled:
        parameters = parameters.without_luma()
    if not settings.chroma_enabled:
        parameters = parameters.without_chroma()
    return parameters


def decide_ctu(bins, settings, ctu_col, ctu_row, merge_left, merge_up, left_word, above_word):
    """(word, costs) of one CTU; permissions are forced to 0 in the first column and row."""
    luma_lambda = settings.lambda_luma
    merge_left = merge_left if ctu_col else 0
    merge_up = merge_up if ctu_row else 0
    costs = {"merge_left": merge_left, "merge_up": merge_up}

    parameters = SaoParameters()
    if settings.luma_enabled:
        luma, luma_cost, costs["luma"] = luma_choice(bins, luma_lambda)
        parameters = luma
    else:
        luma_cost = 0
    if settings.chroma_enabled:
        chroma, chroma_cost, costs["chroma"] = chroma_choice(bins, settings.lambda_chroma)
        parameters = SaoParameters(parameters.luma_type, parameters.luma_class, parameters.luma_band,
                                   parameters.luma_offsets, chroma.chroma_type, chroma.chroma_class,
                                   chroma.cb_band, chroma.cr_band, chroma.cb_offsets, chroma.cr_offsets)
    else:
        chroma_cost = 0

    best_cost = luma_cost + chroma_cost + luma_lambda * (merge_left + merge_up)
    costs["new"] = best_cost
    best = (parameters, 0, 0)
    if merge_left:
        candidate = unpack_word(left_word)[4]
        cost = 16 * merge_distortion(bins, candidate, settings) + luma_lambda
        costs["left"] = cost
        if cost < best_cost:
            best, best_cost = (candidate, 1, 0), cost
    if merge_up:
        candidate = unpack_word(above_word)[4]
        cost = 16 * merge_distortion(bins, candidate, settings) + luma_lambda * (merge_left + 1)
        costs["up"] = cost
        if cost < best_cost:
            best, best_cost = (candidate, 0, 1), cost
    parameters, merged_left, merged_up = best
    costs["chosen"] = best_cost
    word = pack_word(ctu_col, ctu_row, merged_left, merged_up, restrict(parameters, settings))
    return word, costs
