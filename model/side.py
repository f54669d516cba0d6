from dataclasses import dataclass, field


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << bits), (value, bits)
    return value & ((1 << bits) - 1)


@dataclass
class Header:
    ctu_col: int = 0
    ctu_row: int = 0
    tile_right: int = 0
    picture_bottom: int = 0
    height: int = 64
    merge_left: int = 0
    merge_up: int = 0


@dataclass
class NeighborSegment:
    segment: int = 0
    qp_p: int = 0
    intra_p: int = 0
    qp_q: int = 0
    intra_q: int = 0
    beta_offset_div2: int = 0
    tc_offset_div2: int = 0


@dataclass
class BlockSide:
    qp: int = 0
    intra: int = 0
    beta_offset_div2: int = 0
    tc_offset_div2: int = 0
    cb_qp_offset: int = 0
    cr_qp_offset: int = 0
    header: Header = None
    left_segments: tuple = (0, 0)
    top_segments: tuple = (0, 0)
    left_qp: int = 0
    left_intra: int = 0
    above_qp: int = 0
    above_intra: int = 0
    vertical_neighbor: NeighborSegment = field(default_factory=NeighborSegment)
    horizontal_neighbor: NeighborSegment = field(default_factory=NeighborSegment)


# (name, low bit, width, signed)
HEADER_LAYOUT = [
    ("qp", 0, 6, False),
    ("intra", 6, 1, False),
    ("beta_offset_div2", 7, 4, True),
    ("tc_offset_div2", 11, 4, True),
    ("cb_qp_offset", 15, 5, True),
    ("cr_qp_offset", 20, 5, True),
]
CTU_LAYOUT = [
    ("ctu_col", 26, 6),
    ("ctu_row", 32, 7),
    ("tile_right", 39, 1),
    ("picture_bottom", 40, 1),
    ("merge_left", 43, 1),
    ("merge_up", 44, 1),
]
NEIGHBOR_LAYOUT = [
    ("segment", 0, 8, False),
    ("qp_p", 8, 6, False),
    ("intra_p", 14, 1, False),
    ("qp_q", 15, 6, False),
    ("intra_q", 21, 1, False),
    ("beta_offset_div2", 22, 4, True),
    ("tc_offset_div2", 26, 4, True),
]
NEIGHBOR_BITS = 30


def _put(word, value, low, width, is_signed):
    if is_signed:
        value = unsigned(value, width)
    assert 0 <= value < (1 << width), (value, width)
    return word | (value << low)


def _get(word, low, width, is_signed):
    value = (word >> low) & ((1 << width) - 1)
    return signed(value, width) if is_signed else value


def pack_block(block, top_row, left_column):
    """The three side-information beats of a block; neighbor fields only where they are used."""
    beat0 = 0
    for name, low, width, is_signed in HEADER_LAYOUT:
        beat0 = _put(beat0, getattr(block, name), low, width, is_signed)
    if block.header is not None:
        beat0 |= 1 << 25
        for name, low, width in CTU_LAYOUT:
            beat0 = _put(beat0, getattr(block.header, name), low, width, False)
        beat0 = _put(beat0, block.header.height // 16 - 1, 41, 2, False)

    beat1 = (block.left_segments[0] | block.left_segments[1] << 8
             | block.top_segments[0] << 16 | block.top_segments[1] << 24)
    beat1 = _put(beat1, block.left_qp, 32, 6, False)
    beat1 = _put(beat1, block.left_intra, 38, 1, False)
    beat1 = _put(beat1, block.above_qp, 39, 6, False)
    beat1 = _put(beat1, block.above_intra, 45, 1, False)

    beat2 = 0
    for neighbor, used, offset in ((block.vertical_neighbor, top_row, 0),
                                   (block.horizontal_neighbor, left_column, NEIGHBOR_BITS)):
        if used:
            for name, low, width, is_signed in NEIGHBOR_LAYOUT:
                beat2 = _put(beat2, getattr(neighbor, name), low + offset, width, is_signed)
    return beat0, beat1, beat2


def unpack_block(beats):
    """BlockSide from three beats; the header is None unless ctu_first is set."""
    beat0, beat1, beat2 = beats
    block = BlockSide()
    for name, low, width, is_signed in HEADER_LAYOUT:
        setattr(block, name, _get(beat0, low, width, is_signed))
    if beat0 >> 25 & 1:
        block.header = Header()
        for name, low, width in CTU_LAYOUT:
            setattr(block.header, name, _get(beat0, low, width, False))
        block.header.height = 16 * (_get(beat0, 41, 2, False) + 1)
    block.left_segments = (beat1 & 0xFF, beat1 >> 8 & 0xFF)
    block.top_segments = (beat1 >> 16 & 0xFF, beat1 >> 24 & 0xFF)
    block.left_qp = _get(beat1, 32, 6, False)
    block.left_intra = _get(beat1, 38, 1, False)
    block.above_qp = _get(beat1, 39, 6, False)
    block.above_intra = _get(beat1, 45, 1, False)
    for attribute, offset in (("vertical_neighbor", 0), ("horizontal_neighbor", NEIGHBOR_BITS)):
        neighbor = NeighborSegment()
        for name, low, width, is_signed in NEIGHBOR_LAYOUT:
            setattr(neighbor, name, _get(beat2, low + offset, width, is_signed))
        setattr(block, attribute, neighbor)
    return block
