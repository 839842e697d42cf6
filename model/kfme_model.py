#!/usr/bin/env python3
"""Bit-exact reference model of kfme, with the beat formats and a synthetic picture source."""

from dataclasses import dataclass, field
import random
import sys

# formats
HEADER_CODE = 0x4B46
WEST_BEATS = 109
FILL_DATA_BEATS = 636
FILL_HEADER_BANK = 7
RESULT_BEATS = 7

# candidates: frame top, frame bottom, top field same and opposite parity,
# bottom field same and opposite parity
CANDIDATES = 6
IS_FIELD = (False, False, True, True, True, True)
CURRENT_PARITY = (None, None, 0, 0, 1, 1)
REFERENCE_PARITY = (None, None, 0, 1, 1, 0)
CHROMA_FIELD_OFFSET = (0, 0, 0, -2, 0, 2)

# luma geometry
BLOCK = 16
WINDOW = 22
MARGIN = 3
CHROMA_BLOCK = 8
CHROMA_WINDOW = 10

TAPS = (1, -5, 20, 20, -5, 1)
HADAMARD = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))
LANE_OFFSETS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))
PASS_ORDER = (("H", 0), ("H", 1), ("Q", 0), ("H", 2), ("Q", 1), ("H", 3),
              ("Q", 2), ("H", 4), ("Q", 3), ("H", 5), ("Q", 4), ("Q", 5))

# quarter position (xf, yf) -> half-grid offsets of A and B from G, x then y
QUARTER_TABLE = {
    (0, 0): ((0, 0), (0, 0)),
    (1, 0): ((0, 0), (1, 0)),
    (2, 0): ((1, 0), (1, 0)),
    (3, 0): ((1, 0), (2, 0)),
    (0, 1): ((0, 0), (0, 1)),
    (1, 1): ((1, 0), (0, 1)),
    (2, 1): ((1, 0), (1, 1)),
    (3, 1): ((1, 0), (2, 1)),
    (0, 2): ((0, 1), (0, 1)),
    (1, 2): ((0, 1), (1, 1)),
    (2, 2): ((1, 1), (1, 1)),
    (3, 2): ((1, 1), (2, 1)),
    (0, 3): ((0, 1), (0, 2)),
    (1, 3): ((0, 1), (1, 2)),
    (2, 3): ((1, 1), (1, 2)),
    (3, 3): ((2, 1), (1, 2)),
}

# field widths
VECTOR_BITS = 12
ISATD_BITS = 18
PREDICTOR_BITS = 14
REFINED_BITS = 14
TOTAL_BITS = 20
SUM_BITS = 21

# DECISION register: FORCE, FORCE_FIELD and the signed FIELD_BIAS
DECISION_RESET = 0
DECISION_FORCE = 1 << 0
DECISION_FORCE_FIELD = 1 << 1
DECISION_BIAS_SHIFT = 16
DECISION_MASK = 0xFFFF0003
BIAS_BITS = 16


class ModelError(Exception):
    pass


def clip1(value):
    return 0 if value < 0 else 255 if value > 255 else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_field(value, bits):
    return value & ((1 << bits) - 1)


def from_field(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(name, value, bits):
    if not fits_signed(value, bits):
        raise ModelError(f"{name} = {value} does not fit {bits} signed bits")


def check_unsigned(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ModelError(f"{name} = {value} does not fit {bits} unsigned bits")


# ---------------------------------------------------------------- luma samples

def tap6(values):
    return sum(t * v for t, v in zip(TAPS, values))


def half_grid(window):
    """Half-sample grid of a 22x22 window: grid[2L+dy][2k+dx], None where the taps leave the window."""
    size = len(window)
    width = len(window[0])
    rows = 2 * size - 1
    cols = 2 * width - 1
    grid = [[None] * cols for _ in range(rows)]

    # integer samples
    for line in range(size):
        for col in range(width):
            grid[2 * line][2 * col] = window[line][col]

    # horizontal b, keeping b1 for j
    b1 = [[None] * width for _ in range(size)]
    for line in range(size):
        for col in range(2, width - 3):
            b1[line][col] = tap6(window[line][col - 2:col + 4])
            grid[2 * line][2 * col + 1] = clip1((b1[line][col] + 16) >> 5)

    # vertical h
    for line in range(2, size - 3):
        for col in range(width):
            h1 = tap6([window[line + t][col] for t in range(-2, 4)])
            grid[2 * line + 1][2 * col] = clip1((h1 + 16) >> 5)

    # centre j from b1 columns
    for line in range(2, size - 3):
        for col in range(2, width - 3):
            j1 = tap6([b1[line + t][col] for t in range(-2, 4)])
            grid[2 * line + 1][2 * col + 1] = clip1((j1 + 512) >> 10)
    return grid


def grid_at(grid, half_x, half_y):
    value = grid[half_y][half_x] if half_y >= 0 and half_x >= 0 else None
    if value is None:
        raise ModelError(f"half-grid sample ({half_x}, {half_y}) is outside the window")
    return value


def luma_sample(grid, pixel_x, pixel_y, pos_x, pos_y):
    """Quarter sample for block pixel (pixel_x, pixel_y) at position (pos_x, pos_y) quarter samples."""
    (ax, ay), (bx, by) = QUARTER_TABLE[(pos_x & 3, pos_y & 3)]
    gx = 2 * (MARGIN + pixel_x + (pos_x >> 2))
    gy = 2 * (MARGIN + pixel_y + (pos_y >> 2))
    a = grid_at(grid, gx + ax, gy + ay)
    b = grid_at(grid, gx + bx, gy + by)
    return (a + b + 1) >> 1


def luma_prediction(grid, pos_x, pos_y):
    return [[luma_sample(grid, x, y, pos_x, pos_y) for x in range(BLOCK)] for y in range(BLOCK)]


def lane_grid(grid, centre_x, centre_y, line, column):
    """The 3x9 broadcast for output line 0..15 and block column 0..3, centred on half offset (cx, cy)."""
    rows = []
    for r in range(3):
        half_y = 2 * (MARGIN + line) + centre_y - 1 + r
        rows.append([grid_at(grid, 2 * MARGIN + 8 * column + centre_x - 1 + c, half_y) for c in range(9)])
    return rows


def lane_sample(lanes, pixel, pos_x, pos_y, centre_x, centre_y):
    """Quarter sample of pixel 0..3 of a block column, taken from the 3x9 broadcast as a lane does."""
    (ax, ay), (bx, by) = QUARTER_TABLE[(pos_x & 3, pos_y & 3)]
    row_a = 2 * (pos_y >> 2) + ay - centre_y + 1
    row_b = 2 * (pos_y >> 2) + by - centre_y + 1
    col_a = 2 * pixel + 2 * (pos_x >> 2) + ax - centre_x + 1
    col_b = 2 * pixel + 2 * (pos_x >> 2) + bx - centre_x + 1
    return (lanes[row_a][col_a] + lanes[row_b][col_b] + 1) >> 1


# ---------------------------------------------------------------- SATD

def hadamard4(block):
    rows = [[sum(HADAMARD[i][k] * block[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    return [[sum(rows[i][k] * HADAMARD[k][j] for k in range(4)) for j in range(4)] for i in range(4)]


def block_satd(block):
    return sum(abs(v) for row in hadamard4(block) for v in row)


def satd(source, prediction):
    height = len(source)
    width = len(source[0])
    total = 0
    for by in range(0, height, 4):
        for bx in range(0, width, 4):
            diff = [[source[by + y][bx + x] - prediction[by + y][bx + x] for x in range(4)] for y in range(4)]
            total += block_satd(diff)
    return total


def position_satd(grid, source_block, pos_x, pos_y):
    return satd(source_block, luma_prediction(grid, pos_x, pos_y))


def integer_satd(window, source_block):
    prediction = [row[MARGIN:MARGIN + BLOCK] for row in window[MARGIN:MARGIN + BLOCK]]
    return satd(source_block, prediction)


# ---------------------------------------------------------------- vector cost

def signed_golomb_bits(value):
    code = 2 * abs(value) - (1 if value > 0 else 0)
    return 2 * ((code + 1).bit_length() - 1) + 1


def vector_bits(vector, predictor):
    return signed_golomb_bits(vector[0] - predictor[0]) + signed_golomb_bits(vector[1] - predictor[1])


# ---------------------------------------------------------------- chroma

def chroma_vector(refined, cand):
    return refined[0], refined[1] + CHROMA_FIELD_OFFSET[cand]


def chroma_window_origin(vector, cand):
    return (4 * vector[0] - 3) >> 3, (4 * vector[1] + CHROMA_FIELD_OFFSET[cand] - 3) >> 3


def chroma_prediction(window, origin, chroma_mv):
    frac_x = chroma_mv[0] & 7
    frac_y = chroma_mv[1] & 7
    base_x = (chroma_mv[0] >> 3) - origin[0]
    base_y = (chroma_mv[1] >> 3) - origin[1]
    if not (0 <= base_x <= 1 and 0 <= base_y <= 1):
        raise ModelError(f"chroma vector {chroma_mv} leaves the window at {origin}")
    prediction = []
    for y in range(CHROMA_BLOCK):
        row = []
        for x in range(CHROMA_BLOCK):
            a = window[base_y + y][base_x + x]
            b = window[base_y + y][base_x + x + 1]
            c = window[base_y + y + 1][base_x + x]
            d = window[base_y + y + 1][base_x + x + 1]
            row.append(((8 - frac_x) * (8 - frac_y) * a + frac_x * (8 - frac_y) * b
                        + (8 - frac_x) * frac_y * c + frac_x * frac_y * d + 32) >> 6)
        prediction.append(row)
    return prediction


# ---------------------------------------------------------------- pair data

@dataclass
class Candidate:
    vector: tuple          # integer vector, full samples (frame or field lines)
    isatd: int             # SATD at the integer position
    predictor: tuple       # quarter samples
    luma: list             # 22x22 window
    cb: list               # 10x10 window
    cr: list               # 10x10 window


@dataclass
class Pair:
    number: int
    candidates: list
    source_luma: list      # 32 lines x 16
    source_cb: list        # 16 lines x 8
    source_cr: list        # 16 lines x 8
    note: str = ""


def source_block(pair, cand):
    lines = pair.source_luma
    if cand == 0:
        return lines[0:16]
    if cand == 1:
        return lines[16:32]
    return lines[CURRENT_PARITY[cand]::2]


def source_chroma(pair, cand, plane):
    lines = pair.source_cb if plane == 0 else pair.source_cr
    if cand == 0:
        return lines[0:8]
    if cand == 1:
        return lines[8:16]
    return lines[CURRENT_PARITY[cand]::2]


# ---------------------------------------------------------------- scoring

@dataclass
class CandidateResult:
    half_satd: list
    half_cost: list
    centre_cost: int
    best_half: tuple       # (hx, hy), half samples
    best_half_cost: int
    quarter_satd: list
    quarter_cost: list
    position: tuple        # (X, Y), quarter samples from the integer vector
    refined: tuple         # quarter samples
    luma_satd: int
    cost: int              # J of the refined vector
    chroma_origin: tuple
    chroma_vector: tuple
    chroma_satd: int
    total: int


@dataclass
class PairResult:
    number: int
    lam: int
    candidates: list
    frame_sum: int
    field_sum: int
    top_choice: int
    bottom_choice: int
    decision: int
    force: int = 0
    beats: list = field(default_factory=list)


def refine_candidate(pair, cand, lam, grid=None):
    c = pair.candidates[cand]
    grid = grid if grid is not None else half_grid(c.luma)
    src = source_block(pair, cand)
    base = (4 * c.vector[0], 4 * c.vector[1])

    def cost(pos, satd_value):
        return satd_value + lam * vector_bits((base[0] + pos[0], base[1] + pos[1]), c.predictor)

    # half pass
    centre_cost = cost((0, 0), c.isatd)
    best_cost = centre_cost
    best_half = (0, 0)
    best_satd = c.isatd
    half_satd = []
    half_cost = []
    for ox, oy in LANE_OFFSETS:
        value = position_satd(grid, src, 2 * ox, 2 * oy)
        j = cost((2 * ox, 2 * oy), value)
        half_satd.append(value)
        half_cost.append(j)
        if j < best_cost:
            best_cost, best_half, best_satd = j, (ox, oy), value
    best_half_cost = best_cost

    # quarter pass around the best half
    position = (2 * best_half[0], 2 * best_half[1])
    quarter_satd = []
    quarter_cost = []
    for ox, oy in LANE_OFFSETS:
        pos = (2 * best_half[0] + ox, 2 * best_half[1] + oy)
        value = position_satd(grid, src, pos[0], pos[1])
        j = cost(pos, value)
        quarter_satd.append(value)
        quarter_cost.append(j)
        if j < best_cost:
            best_cost, position, best_satd = j, pos, value

    refined = (base[0] + position[0], base[1] + position[1])

    # chroma at the refined vector
    origin = chroma_window_origin(c.vector, cand)
    cmv = chroma_vector(refined, cand)
    chroma_value = 0
    for plane, window in ((0, c.cb), (1, c.cr)):
        chroma_value += satd(source_chroma(pair, cand, plane), chroma_prediction(window, origin, cmv))

    return CandidateResult(half_satd, half_cost, centre_cost, best_half, best_half_cost,
                           quarter_satd, quarter_cost, position, refined, best_satd, best_cost,
                           origin, cmv, chroma_value, best_cost + chroma_value)


def decision_fields(register):
    """FORCE, FORCE_FIELD and FIELD_BIAS of a DECISION register value."""
    check_unsigned("DECISION", register, 32)
    if register & ~DECISION_MASK:
        raise ModelError(f"DECISION = {register:#010x} sets bits that read as 0")
    return (register & DECISION_FORCE != 0, register & DECISION_FORCE_FIELD != 0,
            from_field(register >> DECISION_BIAS_SHIFT, BIAS_BITS))


def decision_register(force=False, force_field=False, bias=0):
    check_signed("FIELD_BIAS", bias, BIAS_BITS)
    return (DECISION_FORCE if force else 0) | (DECISION_FORCE_FIELD if force_field else 0) \
        | to_field(bias, BIAS_BITS) << DECISION_BIAS_SHIFT


def decide(frame_sum, field_sum, register):
    """Frame (0) or field (1). The biased sum cannot overflow the block's 23-bit signed compare, so it is taken exactly."""
    force, force_field, bias = decision_fields(register)
    if force:
        return int(force_field)
    return 1 if field_sum + bias < frame_sum else 0


def evaluate(pair, lam, register=DECISION_RESET):
    """Score a pair with lambda lam and a DECISION value, and return the decision, sums, candidate results and result beats."""
    check_unsigned("lambda", lam, 8)
    check_pair(pair)
    results = [refine_candidate(pair, cand, lam) for cand in range(CANDIDATES)]
    totals = [r.total for r in results]
    frame_sum = totals[0] + totals[1]
    top_choice = 1 if totals[3] < totals[2] else 0
    bottom_choice = 1 if totals[5] < totals[4] else 0
    field_sum = totals[2 + top_choice] + totals[4 + bottom_choice]
    decision = decide(frame_sum, field_sum, register)
    force = int(decision_fields(register)[0])
    result = PairResult(pair.number, lam, results, frame_sum, field_sum, top_choice, bottom_choice, decision, force)
    result.beats = result_beats(result)
    return result


def result_beats(result):
    check_unsigned("frame sum", result.frame_sum, SUM_BITS)
    check_unsigned("field sum", result.field_sum, SUM_BITS)
    beats = []
    head = result.number & 0xFFFF
    head |= result.decision << 16
    head |= result.top_choice << 17
    head |= result.bottom_choice << 18
    head |= result.force << 19
    head |= result.frame_sum << 20
    head |= result.field_sum << 41
    beats.append(head)
    for cand, r in enumerate(result.candidates):
        check_signed(f"candidate {cand} refined x", r.refined[0], REFINED_BITS)
        check_signed(f"candidate {cand} refined y", r.refined[1], REFINED_BITS)
        check_unsigned(f"candidate {cand} total", r.total, TOTAL_BITS)
        beats.append(to_field(r.refined[0], 14) | to_field(r.refined[1], 14) << 16 | r.total << 32)
    return [(index == RESULT_BEATS - 1, data) for index, data in enumerate(beats)]


def passes(pair, lam):
    """Lane SATDs of the twelve passes in schedule order, as the decision unit receives them."""
    results = [refine_candidate(pair, cand, lam) for cand in range(CANDIDATES)]
    sequence = []
    for kind, cand in PASS_ORDER:
        r = results[cand]
        if kind == "H":
            sequence.append((kind, cand, (0, 0), list(r.half_satd)))
        else:
            sequence.append((kind, cand, r.best_half, list(r.quarter_satd)))
    return sequence


# ---------------------------------------------------------------- west packet

def check_pair(pair):
    check_unsigned("pair number", pair.number, 16)
    for cand, c in enumerate(pair.candidates):
        check_signed(f"candidate {cand} vector x", c.vector[0], VECTOR_BITS)
        check_signed(f"candidate {cand} vector y", c.vector[1], VECTOR_BITS)
        check_unsigned(f"candidate {cand} integer SATD", c.isatd, ISATD_BITS)
        check_signed(f"candidate {cand} predictor x", c.predictor[0], PREDICTOR_BITS)
        check_signed(f"candidate {cand} predictor y", c.predictor[1], PREDICTOR_BITS)


def pack_pixels(pixels):
    word = 0
    for index, value in enumerate(pixels):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_pixels(word, count=8):
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def west_beats(pair):
    """The 109-beat west packet as (w_last, w_data) tuples."""
    check_pair(pair)
    beats = [HEADER_CODE << 48 | pair.number]
    for c in pair.candidates:
        beats.append(to_field(c.vector[0], 12) | to_field(c.vector[1], 12) << 16 | c.isatd << 32)
        beats.append(to_field(c.predictor[0], 14) | to_field(c.predictor[1], 14) << 16)
    for line in pair.source_luma:
        beats.append(pack_pixels(line[0:8]))
        beats.append(pack_pixels(line[8:16]))
    for line in pair.source_cb:
        beats.append(pack_pixels(line))
    for line in pair.source_cr:
        beats.append(pack_pixels(line))
    assert len(beats) == WEST_BEATS
    return [(index == WEST_BEATS - 1, data) for index, data in enumerate(beats)]


# ---------------------------------------------------------------- reference store layout

def luma_words(cand, window):
    """(bank, word, data) of one candidate's luma window."""
    words = []
    for line in range(WINDOW):
        if IS_FIELD[cand]:
            parity = REFERENCE_PARITY[cand]
            bank_line = (22 if cand in (2, 3) else 44) + line
        else:
            parity = line & 1
            bank_line = 11 * cand + (line >> 1)
        pixels = list(window[line]) + [0, 0]
        for w in range(3):
            index = 3 * bank_line + w
            bank = 2 * parity + (index & 1)
            words.append((bank, index >> 1, pack_pixels(pixels[8 * w:8 * w + 8])))
    return words


def chroma_words(cand, plane, window):
    """(bank, word, data) of one candidate's Cb (plane 0) or Cr (plane 1) window."""
    words = []
    for line in range(CHROMA_WINDOW):
        for w in range(2):
            data = pack_pixels(window[line][2 * w:2 * w + 8])
            if not IS_FIELD[cand]:
                bank = 4 + (line & 1)
                word = 20 * cand + 10 * plane + 2 * (line >> 1) + w
            else:
                bank = 4 + REFERENCE_PARITY[cand]
                word = (40 if cand in (2, 3) else 80) + 20 * plane + 2 * line + w
            words.append((bank, word, data))
    return words


def reference_image(pair):
    """Every (bank, word) -> 64-bit data that a fill of this pair writes (word within the half)."""
    image = {}
    for cand, c in enumerate(pair.candidates):
        for bank, word, data in luma_words(cand, c.luma) + chroma_words(cand, 0, c.cb) + chroma_words(cand, 1, c.cr):
            if (bank, word) in image:
                raise ModelError(f"layout collision at bank {bank} word {word}")
            image[(bank, word)] = data
    if len(image) != FILL_DATA_BEATS:
        raise ModelError(f"fill has {len(image)} words, not {FILL_DATA_BEATS}")
    return image


def source_image(pair):
    """Every word -> 32-bit data of the source SRAM that holds this pair."""
    image = {}
    for y, line in enumerate(pair.source_luma):
        for g in range(4):
            image[4 * y + g] = pack_pixels(line[4 * g:4 * g + 4])
    for base, plane in ((128, pair.source_cb), (160, pair.source_cr)):
        for y, line in enumerate(plane):
            for g in range(2):
                image[base + 2 * y + g] = pack_pixels(line[4 * g:4 * g + 4])
    return image


def north_beats(pair, order="candidate", seed=0):
    """The fill as (n_last, n_addr, n_data) tuples: header, then 636 words in the chosen order.

    order "candidate" sends each candidate's luma then chroma words as a fetch engine reads them,
    "address" sends bank by bank in address order, "shuffled" is a seeded permutation."""
    words = []
    for cand, c in enumerate(pair.candidates):
        words += luma_words(cand, c.luma)
        words += chroma_words(cand, 0, c.cb)
        words += chroma_words(cand, 1, c.cr)
    reference_image(pair)
    if order == "address":
        words.sort(key=lambda item: (item[0], item[1]))
    elif order == "shuffled":
        random.Random(seed).shuffle(words)
    elif order != "candidate":
        raise ModelError(f"unknown fill order {order}")
    beats = [(False, FILL_HEADER_BANK << 7, pair.number)]
    for index, (bank, word, data) in enumerate(words):
        beats.append((index == len(words) - 1, bank << 7 | word, data))
    return beats


def pair_from_beats(west, north):
    """Rebuild a Pair from a west packet and a fill (inverse of west_beats and north_beats)."""
    if len(west) != WEST_BEATS or west[0][1] >> 48 != HEADER_CODE or not west[-1][0]:
        raise ModelError("malformed west packet")
    if north[0][1] != FILL_HEADER_BANK << 7 or len(north) != FILL_DATA_BEATS + 1 or not north[-1][0]:
        raise ModelError("malformed fill")
    number = west[0][1] & 0xFFFF
    if north[0][2] & 0xFFFF != number:
        raise ModelError("west and north pair numbers differ")
    data = [d for _, d in west]
    store = {(addr >> 7, addr & 0x7F): d for _, addr, d in north[1:]}

    candidates = []
    for cand in range(CANDIDATES):
        first = data[1 + 2 * cand]
        second = data[2 + 2 * cand]
        vector = (from_field(first, 12), from_field(first >> 16, 12))
        predictor = (from_field(second, 14), from_field(second >> 16, 14))
        empty = [[0] * WINDOW for _ in range(WINDOW)]
        luma = [[None] * WINDOW for _ in range(WINDOW)]
        for index, (bank, word, _) in enumerate(luma_words(cand, empty)):
            line, w = divmod(index, 3)
            pixels = unpack_pixels(store[(bank, word)])
            for p in range(8):
                if 8 * w + p < WINDOW:
                    luma[line][8 * w + p] = pixels[p]
        planes = []
        for plane in range(2):
            flat = [[0] * CHROMA_WINDOW for _ in range(CHROMA_WINDOW)]
            window = [[None] * CHROMA_WINDOW for _ in range(CHROMA_WINDOW)]
            for index, (bank, word, _) in enumerate(chroma_words(cand, plane, flat)):
                line, w = divmod(index, 2)
                for p, value in enumerate(unpack_pixels(store[(bank, word)])):
                    window[line][2 * w + p] = value
            planes.append(window)
        candidates.append(Candidate(vector, (first >> 32) & 0x3FFFF, predictor, luma, planes[0], planes[1]))

    source_luma = [unpack_pixels(data[13 + 2 * y]) + unpack_pixels(data[14 + 2 * y]) for y in range(32)]
    source_cb = [unpack_pixels(data[77 + y]) for y in range(16)]
    source_cr = [unpack_pixels(data[93 + y]) for y in range(16)]
    return Pair(number, candidates, source_luma, source_cb, source_cr)


# ---------------------------------------------------------------- synthetic pictures

MASK64 = (1 << 64) - 1


def mix(*values):
    state = 0x9E3779B97F4A7C15
    for value in values:
        state = (state ^ (value & MASK64)) * 0xBF58476D1CE4E5B9 & MASK64
        state ^= state >> 31
        state = state * 0x94D049BB133111EB & MASK64
        state ^= state >> 29
    return state


class Texture:
    """Value noise in four octaves plus two sets of soft straight edges, on a quarter-sample lattice.

    Coordinates are integers in quarter luma samples (or eighth chroma samples), so the
    same texture can be sampled at any sub-sample shift and any distance."""

    def __init__(self, seed, contrast=1, flat=False):
        self.seed = seed
        self.contrast = contrast
        self.flat = flat
        rng = random.Random(seed)
        self.octaves = [(128, 70), (48, 40), (20, 22), (8, 10)]
        directions = ((64, 0), (0, 64), (45, 45), (45, -45), (59, 24), (24, 59), (59, -24), (-24, 59))
        self.edges = []
        for index in range(2):
            dx, dy = directions[rng.randrange(len(directions))]
            width = 4 * 64 * rng.randrange(9, 30)
            self.edges.append((dx, dy, width, 60))
        self.cache = {}

    def noise(self, qx, qy, cell, amplitude, octave):
        ix, fx = divmod(qx, cell)
        iy, fy = divmod(qy, cell)
        wx = fx * fx * (3 * cell - 2 * fx) * 256 // cell ** 3
        wy = fy * fy * (3 * cell - 2 * fy) * 256 // cell ** 3
        corner = [(mix(self.seed, octave, ix + dx, iy + dy) & 0x1FF) - 256 for dy in (0, 1) for dx in (0, 1)]
        top = corner[0] * (256 - wx) + corner[1] * wx
        bottom = corner[2] * (256 - wx) + corner[3] * wx
        return (top * (256 - wy) + bottom * wy) * amplitude >> 24

    def edge(self, qx, qy, index):
        dx, dy, width, amplitude = self.edges[index]
        u = qx * dx + qy * dy
        band, offset = divmod(u, width)
        level = (mix(self.seed, 100 + index, band) & 0x1FF) - 256
        ramp = 6 * 64
        if offset < ramp:
            before = (mix(self.seed, 100 + index, band - 1) & 0x1FF) - 256
            level = (before * (ramp - offset) + level * offset) // ramp
        return level * amplitude >> 8

    def __call__(self, qx, qy):
        key = (qx, qy)
        if key in self.cache:
            return self.cache[key]
        if self.flat:
            value = 128
        else:
            total = sum(self.noise(qx, qy, cell, amp, k) for k, (cell, amp) in enumerate(self.octaves))
            total += self.edge(qx, qy, 0) + self.edge(qx, qy, 1)
            value = clip1(128 + total * self.contrast)
        self.cache[key] = value
        return value


@dataclass
class Scene:
    """A picture pair: the texture seen by each field of the reference and current frames.

    Offsets are in quarter luma samples of the frame. offsets[p] is the shift of parity p,
    and current offsets may differ for the top (rows 0..15) and bottom macroblock of the pair."""
    seed: int
    reference_offsets: tuple = ((0, 0), (0, 0))
    current_offsets: tuple = ((0, 0), (0, 0))
    current_bottom_offsets: tuple = None
    origin: tuple = (640, 320)
    contrast: int = 1
    noise: int = 2
    chroma_flat: bool = False
    field_brightness: tuple = (0, 0)

    def __post_init__(self):
        self.luma_texture = Texture(self.seed, self.contrast)
        self.cb_texture = Texture(self.seed + 7, self.contrast, self.chroma_flat)
        self.cr_texture = Texture(self.seed + 13, self.contrast, self.chroma_flat)

    def grain(self, picture, plane, x, y):
        if self.noise == 0:
            return 0
        return mix(self.seed, 900 + picture, plane, x, y) % (2 * self.noise + 1) - self.noise

    def reference_luma(self, x, y):
        ox, oy = self.reference_offsets[y & 1]
        return clip1(self.luma_texture(4 * x + ox, 4 * y + oy) + self.grain(0, 0, x, y))

    def reference_chroma(self, plane, x, y):
        texture = self.cb_texture if plane == 0 else self.cr_texture
        ox, oy = self.reference_offsets[y & 1]
        return clip1(texture(8 * x + ox, 8 * y + oy) + self.grain(0, 1 + plane, x, y))

    def current_offset(self, row, parity):
        if self.current_bottom_offsets is not None and row >= 16:
            return self.current_bottom_offsets[parity]
        return self.current_offsets[parity]

    def source(self):
        px, py = self.origin
        luma = []
        for row in range(32):
            ox, oy = self.current_offset(row, row & 1)
            y = py + row
            line = []
            for col in range(16):
                x = px + col
                value = self.luma_texture(4 * x + ox, 4 * y + oy) + self.field_brightness[row & 1]
                line.append(clip1(value + self.grain(1, 0, x, y)))
            luma.append(line)
        planes = []
        for plane, texture in ((0, self.cb_texture), (1, self.cr_texture)):
            lines = []
            for row in range(16):
                ox, oy = self.current_offset(2 * row, row & 1)
                y = py // 2 + row
                lines.append([clip1(texture(8 * (px // 2 + col) + ox, 8 * y + oy) + self.grain(1, 1 + plane, px // 2 + col, y))
                              for col in range(8)])
            planes.append(lines)
        return luma, planes[0], planes[1]

    # reference access in each candidate's own lines
    def candidate_luma(self, cand, x, line):
        if not IS_FIELD[cand]:
            return self.reference_luma(x, line)
        return self.reference_luma(x, 2 * line + REFERENCE_PARITY[cand])

    def candidate_chroma(self, cand, plane, x, line):
        if not IS_FIELD[cand]:
            return self.reference_chroma(plane, x, line)
        return self.reference_chroma(plane, x, 2 * line + REFERENCE_PARITY[cand])

    def block_origin(self, cand):
        px, py = self.origin
        if cand == 0:
            return px, py
        if cand == 1:
            return px, py + 16
        return px, py // 2

    def luma_window(self, cand, vector):
        bx, by = self.block_origin(cand)
        x0 = bx + vector[0] - MARGIN
        y0 = by + vector[1] - MARGIN
        return [[self.candidate_luma(cand, x0 + k, y0 + line) for k in range(WINDOW)] for line in range(WINDOW)]

    def chroma_windows(self, cand, vector):
        bx, by = self.block_origin(cand)
        ox, oy = chroma_window_origin(vector, cand)
        x0 = bx // 2 + ox
        y0 = by // 2 + oy
        return [[[self.candidate_chroma(cand, plane, x0 + k, y0 + line) for k in range(CHROMA_WINDOW)]
                 for line in range(CHROMA_WINDOW)] for plane in (0, 1)]

    def true_vector(self, cand):
        """Motion of the texture between the candidate's source and reference lines, quarter samples."""
        def shift(parity, reference_parity, row):
            cx, cy = self.current_offset(row, parity)
            rx, ry = self.reference_offsets[reference_parity]
            return cx - rx, cy - ry
        if not IS_FIELD[cand]:
            row = 16 * cand
            shifts = [shift(p, p, row) for p in (0, 1)]
            return ((shifts[0][0] + shifts[1][0]) / 2, (shifts[0][1] + shifts[1][1]) / 2)
        p = CURRENT_PARITY[cand]
        q = REFERENCE_PARITY[cand]
        sx, sy = shift(p, q, 0)
        return sx, (4 * (p - q) + sy) / 2


def make_pair(scene, number, vectors=None, predictor_offsets=None, predictors=None, search=1):
    """Build a Pair from a Scene. Integer vectors come from a small integer search (least SATD)
    around the true motion unless given, and predictors are the refined-vector estimate plus offsets."""
    source_luma, source_cb, source_cr = scene.source()
    shell = Pair(number, [], source_luma, source_cb, source_cr)
    candidates = []
    for cand in range(CANDIDATES):
        true_x, true_y = scene.true_vector(cand)
        src = source_block(shell, cand)
        if vectors is not None and vectors[cand] is not None:
            vector = vectors[cand]
        else:
            centre = (round(true_x / 4), round(true_y / 4))
            best = None
            for dy in range(-search, search + 1):
                for dx in range(-search, search + 1):
                    trial = (centre[0] + dx, centre[1] + dy)
                    value = integer_satd(scene.luma_window(cand, trial), src)
                    if best is None or value < best[0]:
                        best = (value, trial)
            vector = best[1]
        window = scene.luma_window(cand, vector)
        cb, cr = scene.chroma_windows(cand, vector)
        if predictors is not None and predictors[cand] is not None:
            predictor = predictors[cand]
        else:
            offset = predictor_offsets[cand] if predictor_offsets is not None else (0, 0)
            predictor = (int(round(true_x)) + offset[0], int(round(true_y)) + offset[1])
        candidates.append(Candidate(vector, integer_satd(window, src), predictor, window, cb, cr))
    return Pair(number, candidates, source_luma, source_cb, source_cr)


# ---------------------------------------------------------------- self-check

def direct_quarter(window, x, y, frac_x, frac_y):
    """Quarter sample by the letters of the standard's luma sample process, window coordinates."""
    def b1_at(col, line):
        return tap6(window[line][col - 2:col + 4])

    def h1_at(col, line):
        return tap6([window[line + t][col] for t in range(-2, 4)])

    g = window[y][x]
    big_h = window[y][x + 1]
    big_m = window[y + 1][x]
    b = clip1((b1_at(x, y) + 16) >> 5)
    h = clip1((h1_at(x, y) + 16) >> 5)
    s = clip1((b1_at(x, y + 1) + 16) >> 5)
    m = clip1((h1_at(x + 1, y) + 16) >> 5)
    j_vertical = tap6([b1_at(x, y + t) for t in range(-2, 4)])
    j_horizontal = tap6([h1_at(x + t, y) for t in range(-2, 4)])
    assert j_vertical == j_horizontal
    j = clip1((j_vertical + 512) >> 10)
    letters = {
        (0, 0): g, (1, 0): (g + b + 1) >> 1, (2, 0): b, (3, 0): (big_h + b + 1) >> 1,
        (0, 1): (g + h + 1) >> 1, (1, 1): (b + h + 1) >> 1, (2, 1): (b + j + 1) >> 1, (3, 1): (b + m + 1) >> 1,
        (0, 2): h, (1, 2): (h + j + 1) >> 1, (2, 2): j, (3, 2): (j + m + 1) >> 1,
        (0, 3): (big_m + h + 1) >> 1, (1, 3): (h + s + 1) >> 1,
        (2, 3): (j + s + 1) >> 1, (3, 3): (m + s + 1) >> 1,
    }
    return letters[(frac_x, frac_y)]


def self_check():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # Hadamard
    impulse = [[1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]
    expect("impulse transform", hadamard4(impulse), [[1] * 4 for _ in range(4)])
    expect("impulse SATD", block_satd(impulse), 16)
    expect("flat SATD", block_satd([[3] * 4 for _ in range(4)]), 48)
    signs = (1, 1, 1, -1)
    worst = [[255 * signs[r] * signs[c] for c in range(4)] for r in range(4)]
    expect("largest block SATD", block_satd(worst), 16320)
    ramp = [[c for c in range(4)] for _ in range(4)]
    expect("ramp transform", hadamard4(ramp), [[24, -16, 0, -8]] + [[0] * 4 for _ in range(3)])

    # Exp-Golomb lengths
    for value, bits in ((0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (3, 5), (-3, 5), (4, 7), (-4, 7), (16383, 29), (-16383, 29)):
        expect(f"bits({value})", signed_golomb_bits(value), bits)

    # luma quarter samples against the standard's letters
    rng = random.Random(5)
    for trial in range(4):
        if trial == 3:
            window = [[255 * rng.randrange(2) for _ in range(WINDOW)] for _ in range(WINDOW)]
        else:
            window = [[rng.randrange(256) for _ in range(WINDOW)] for _ in range(WINDOW)]
        grid = half_grid(window)
        for frac_y in range(4):
            for frac_x in range(4):
                for pixel_x, pixel_y in ((0, 0), (15, 15), (7, 3), (rng.randrange(16), rng.randrange(16))):
                    for base_x, base_y in ((0, 0), (-1, -1), (0, -1), (-1, 0)):
                        pos = (4 * base_x + frac_x, 4 * base_y + frac_y)
                        if max(abs(pos[0]), abs(pos[1])) > 3:
                            continue
                        got = luma_sample(grid, pixel_x, pixel_y, pos[0], pos[1])
                        want = direct_quarter(window, MARGIN + pixel_x + base_x, MARGIN + pixel_y + base_y, frac_x, frac_y)
                        expect(f"quarter ({frac_x},{frac_y}) pixel ({pixel_x},{pixel_y}) trial {trial}", got, want)

    # every position of both passes stays inside the window and the lane grid
    for hx, hy in [(0, 0)] + list(LANE_OFFSETS):
        for ox, oy in LANE_OFFSETS:
            pos_x, pos_y = 2 * hx + ox, 2 * hy + oy
            for sample in QUARTER_TABLE[(pos_x & 3, pos_y & 3)]:
                rel_x = 2 * (pos_x >> 2) + sample[0] - hx
                rel_y = 2 * (pos_y >> 2) + sample[1] - hy
                if not (-1 <= rel_x <= 1 and -1 <= rel_y <= 1):
                    failures.append(f"position ({pos_x},{pos_y}) leaves the 3x3 grid around ({hx},{hy})")
    window = [[rng.randrange(256) for _ in range(WINDOW)] for _ in range(WINDOW)]
    grid = half_grid(window)
    for hx, hy in [(0, 0)] + list(LANE_OFFSETS):
        for ox, oy in LANE_OFFSETS:
            luma_prediction(grid, 2 * hx + ox, 2 * hy + oy)
    for hx, hy in [(0, 0)] + list(LANE_OFFSETS):
        for line in (0, 7, 15):
            for column in range(4):
                lanes = lane_grid(grid, hx, hy, line, column)
                for ox, oy in LANE_OFFSETS:
                    pos = (2 * hx + ox, 2 * hy + oy)
                    for pixel in range(4):
                        expect(f"lane sample {pos} line {line} pixel {4 * column + pixel}",
                               lane_sample(lanes, pixel, pos[0], pos[1], hx, hy),
                               luma_sample(grid, 4 * column + pixel, line, pos[0], pos[1]))

    # chroma
    flat = [[77] * CHROMA_WINDOW for _ in range(CHROMA_WINDOW)]
    expect("chroma flat", chroma_prediction(flat, (0, 0), (5, 3))[7][7], 77)
    steps = [[8 * x for x in range(CHROMA_WINDOW)] for _ in range(CHROMA_WINDOW)]
    expect("chroma ramp eighth", chroma_prediction(steps, (0, 0), (3, 0))[0][0], 3)
    expect("chroma ramp seven eighths", chroma_prediction(steps, (-1, 0), (-1, 0))[0][2], 23)
    expect("chroma origin frame", chroma_window_origin((3, -2), 0), (1, -2))
    expect("chroma origin opposite parity", chroma_window_origin((0, 1), 3), (-1, -1))
    for vx in range(-9, 10):
        for cand in range(CANDIDATES):
            origin = chroma_window_origin((vx, vx), cand)
            for pos in range(-3, 4):
                cmv = chroma_vector((4 * vx + pos, 4 * vx + pos), cand)
                chroma_prediction(flat, origin, cmv)

    # decision rule and DECISION fields
    expect("tie", decide(160, 160, DECISION_RESET), 0)
    expect("tie with bias -1", decide(160, 160, decision_register(bias=-1)), 1)
    expect("bias -32768 below zero", decide(160, 160, decision_register(bias=-32768)), 1)
    expect("bias +32767", decide(40000, 7234, decision_register(bias=32767)), 0)
    expect("forced frame", decide(100, 0, decision_register(force=True, bias=-32768)), 0)
    expect("forced field", decide(0, 100, decision_register(force=True, force_field=True, bias=32767)), 1)
    expect("FORCE_FIELD alone", decide(0, 100, decision_register(force_field=True)), 0)
    expect("bias field", decision_register(bias=-2), 0xFFFE0000)
    expect("fields", decision_fields(0x80000003), (True, True, -32768))

    # beats round trip and result on a synthetic pair
    scene = Scene(seed=11, reference_offsets=((0, 0), (3, 2)), current_offsets=((6, 5), (9, 7)))
    pair = make_pair(scene, 0x1234, predictor_offsets=[(1, -2)] * CANDIDATES)
    result = evaluate(pair, 16)
    back = pair_from_beats(west_beats(pair), north_beats(pair, "shuffled", 3))
    expect("round trip", evaluate(back, 16).beats, result.beats)
    forced = evaluate(pair, 16, decision_register(force=True, force_field=not result.decision))
    expect("forced beat 0", forced.beats[0][1], result.beats[0][1] ^ (1 << 16) | 1 << 19)
    expect("forced other beats", forced.beats[1:], result.beats[1:])
    expect("fill words", len(reference_image(pair)), FILL_DATA_BEATS)
    luma_max = max(word for (bank, word) in reference_image(pair) if bank < 4)
    chroma_max = max(word for (bank, word) in reference_image(pair) if bank >= 4)
    expect("highest luma word", luma_max, 98)
    expect("highest chroma word", chroma_max, 119)
    moved = [r.position != (0, 0) for r in result.candidates]
    if not any(moved):
        failures.append("no candidate moved off its integer position")

    if failures:
        for line in failures:
            print("FAIL", line)
        print(f"kfme_model self-check: {len(failures)} failures")
        return 1
    print("kfme_model self-check: pass")
    for cand, r in enumerate(result.candidates):
        print(f"  candidate {cand}: vector {pair.candidates[cand].vector} half {r.best_half} "
              f"position {r.position} luma {r.luma_satd} chroma {r.chroma_satd} total {r.total}")
    print(f"  frame {result.frame_sum} field {result.field_sum} decision {result.decision}")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
