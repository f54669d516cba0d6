BIT_DEPTH = 10
SAMPLE_MAX = (1 << BIT_DEPTH) - 1
TABLE_SCALE = 1 << (BIT_DEPTH - 8)

# beta' for Q = 0..51 and tc' for Q = 0..53
BETA_TABLE = [0] * 16 + list(range(6, 19)) + list(range(20, 65, 2))
TC_TABLE = ([0] * 18 + [1] * 9 + [2] * 4 + [3] * 4 + [4] * 3
            + [5, 5, 6, 6, 7, 8, 9, 10, 11, 13, 14, 16, 18, 20, 22, 24])

# QpC for qPi = 30..43 of the 4:2:0 table
CHROMA_QP_TABLE = [29, 30, 31, 32, 33, 33, 34, 34, 35, 35, 36, 36, 37, 37]

# segment field bits
FILTER = 1 << 0
TRANSFORM = 1 << 1
PREDICTION = 1 << 2
NONZERO_P = 1 << 3
NONZERO_Q = 1 << 4
MOTION = 1 << 5


def clip(low, high, value):
    return low if value < low else high if value > high else value


def clip_sample(value):
    return clip(0, SAMPLE_MAX, value)


def chroma_qp(qpi):
    """QpC of the 4:2:0 table for index qPi."""
    if qpi < 30:
        return qpi
    if qpi > 43:
        return qpi - 6
    return CHROMA_QP_TABLE[qpi - 30]


def boundary_strength(field, intra_p, intra_q):
    """bS of a segment from its 8-bit field and the intra flags of both sides."""
    if not field & FILTER or not field & (TRANSFORM | PREDICTION):
        return 0
    if intra_p or intra_q:
        return 2
    if field & TRANSFORM and field & (NONZERO_P | NONZERO_Q):
        return 1
    if field & MOTION:
        return 1
    return 0


def segment_parameters(field, qp_p, qp_q, intra_p, intra_q, beta_offset_div2, tc_offset_div2,
                       cb_qp_offset, cr_qp_offset):
    """(bs, beta, tc, tc_cb, tc_cr) of one segment; tc is 0 where bs is 0, tc_cb and tc_cr where bs is not 2."""
    bs = boundary_strength(field, intra_p, intra_q)
    average = (qp_q + qp_p + 1) >> 1
    beta = BETA_TABLE[clip(0, 51, average + 2 * beta_offset_div2)] * TABLE_SCALE
    tc = 0
    tc_cb = 0
    tc_cr = 0
    if bs:
        tc = TC_TABLE[clip(0, 53, average + 2 * (bs - 1) + 2 * tc_offset_div2)] * TABLE_SCALE
    if bs == 2:
        qpc_cb = chroma_qp(average + cb_qp_offset)
        qpc_cr = chroma_qp(average + cr_qp_offset)
        tc_cb = TC_TABLE[clip(0, 53, qpc_cb + 2 + 2 * tc_offset_div2)] * TABLE_SCALE
        tc_cr = TC_TABLE[clip(0, 53, qpc_cr + 2 + 2 * tc_offset_div2)] * TABLE_SCALE
    return bs, beta, tc, tc_cb, tc_cr


# luma lines run p3 to q3, chroma lines p1 to q1

def _side_activity(line):
    dp = abs(line[1] - 2 * line[2] + line[3])
    dq = abs(line[6] - 2 * line[5] + line[4])
    return dp, dq


def _strong_allowed(line, dpq, beta, tc):
    return (2 * dpq < (beta >> 2)
            and abs(line[0] - line[3]) + abs(line[4] - line[7]) < (beta >> 3)
            and abs(line[3] - line[4]) < ((5 * tc + 1) >> 1))


def luma_decision(line0, line3, beta, tc):
    """(dE, dEp, dEq) of a luma segment from its lines 0 and 3."""
    dp0, dq0 = _side_activity(line0)
    dp3, dq3 = _side_activity(line3)
    if dp0 + dq0 + dp3 + dq3 >= beta:
        return 0, 0, 0
    strong = _strong_allowed(line0, dp0 + dq0, beta, tc) and _strong_allowed(line3, dp3 + dq3, beta, tc)
    side_limit = (beta + (beta >> 1)) >> 3
    return (2 if strong else 1), int(dp0 + dp3 < side_limit), int(dq0 + dq3 < side_limit)


def _strong_filter(line, tc):
    p3, p2, p1, p0, q0, q1, q2, q3 = line
    reach = 2 * tc
    return [
        p3,
        clip(p2 - reach, p2 + reach, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3),
        clip(p1 - reach, p1 + reach, (p2 + p1 + p0 + q0 + 2) >> 2),
        clip(p0 - reach, p0 + reach, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3),
        clip(q0 - reach, q0 + reach, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3),
        clip(q1 - reach, q1 + reach, (p0 + q0 + q1 + q2 + 2) >> 2),
        clip(q2 - reach, q2 + reach, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3),
        q3,
    ]


def _weak_filter(line, tc, filter_p1, filter_q1):
    p3, p2, p1, p0, q0, q1, q2, q3 = line
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    if abs(delta) >= tc * 10:
        return list(line), False
    delta = clip(-tc, tc, delta)
    result = list(line)
    result[3] = clip_sample(p0 + delta)
    result[4] = clip_sample(q0 - delta)
    half = tc >> 1
    if filter_p1:
        result[2] = clip_sample(p1 + clip(-half, half, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
    if filter_q1:
        result[5] = clip_sample(q1 + clip(-half, half, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))
    return result, True


def filter_luma_line_mode(line, decision, tc):
    """Filtered luma line and its mode (strong, weak or off) under a segment decision."""
    strength, filter_p1, filter_q1 = decision
    if strength == 2:
        return _strong_filter(line, tc), "strong"
    if strength == 1:
        result, changed = _weak_filter(line, tc, filter_p1, filter_q1)
        return result, "weak" if changed else "off"
    return list(line), "off"


def filter_luma_line(line, line0, line3, beta, tc):
    """One luma line filtered with the decisions taken on the segment's lines 0 and 3."""
    return filter_luma_line_mode(line, luma_decision(line0, line3, beta, tc), tc)[0]


def filter_luma_segment(lines, beta, tc):
    """The four lines of a luma segment filtered."""
    decision = luma_decision(lines[0], lines[3], beta, tc)
    return [filter_luma_line_mode(line, decision, tc)[0] for line in lines]


def filter_chroma_line(line, tc):
    """One chroma line [p1, p0, q0, q1] filtered with the normal chroma filter."""
    p1, p0, q0, q1 = line
    delta = clip(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
    return [p1, clip_sample(p0 + delta), clip_sample(q0 - delta), q1]


class FilterCounts:
    def __init__(self):
        self.luma = {"strong": 0, "weak": 0, "off": 0}
        self.chroma = 0

    def __str__(self):
        return "luma lines strong {strong} weak {weak} off {off}, chroma lines {chroma}".format(
            chroma=self.chroma, **self.luma)


def deblock_picture(picture, vertical, horizontal, counts=None):
    """Whole-picture deblocking, vertical edges first; segments map a luma segment's first sample to its parameters."""
    result = [[list(row) for row in plane] for plane in picture]
    if counts is None:
        counts = FilterCounts()
    for direction, segments in (("vertical", vertical), ("horizontal", horizontal)):
        luma = result[0]
        for (x, y), parameters in sorted(segments.items()):
            bs, beta, tc = parameters[:3]
            if bs == 0:
                continue
            lines = [_read_luma(luma, direction, x, y, k) for k in range(4)]
            decision = luma_decision(lines[0], lines[3], beta, tc)
            for k, line in enumerate(lines):
                filtered, mode = filter_luma_line_mode(line, decision, tc)
                counts.luma[mode] += 1
                _write_luma(luma, direction, x, y, k, filtered)
        for component in (1, 2):
            plane = result[component]
            for (x, y), parameters in sorted(segments.items()):
                bs = parameters[0]
                chroma_tc = parameters[2 + component]
                if bs != 2:
                    continue
                if (x if direction == "vertical" else y) % 16:
                    continue
                for k in range(2):
                    line = _read_chroma(plane, direction, x // 2, y // 2, k)
                    counts.chroma += 1
                    _write_chroma(plane, direction, x // 2, y // 2, k, filter_chroma_line(line, chroma_tc))
    return result


def _read_luma(plane, direction, x, y, k):
    if direction == "vertical":
        return plane[y + k][x - 4:x + 4]
    return [plane[y + i][x + k] for i in range(-4, 4)]


def _write_luma(plane, direction, x, y, k, line):
    if direction == "vertical":
        plane[y + k][x - 4:x + 4] = line
    else:
        for i in range(8):
            plane[y - 4 + i][x + k] = line[i]


def _read_chroma(plane, direction, x, y, k):
    if direction == "vertical":
        return plane[y + k][x - 2:x + 2]
    return [plane[y + i][x + k] for i in range(-2, 2)]


def _write_chroma(plane, direction, x, y, k, line):
    if direction == "vertical":
        plane[y + k][x - 2:x + 2] = line
    else:
        for i in range(4):
            plane[y - 2 + i][x + k] = line[i]
