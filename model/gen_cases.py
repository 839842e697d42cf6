#!/usr/bin/env python3
"""Generate the testbench cases in tests/cases from the reference model."""

import argparse
import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kfme_model as km
import mem_image

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


class CaseSet:
    def __init__(self, name, with_decision=False):
        self.name = name
        self.entries = []
        self.with_decision = with_decision
        self.registers = []
        self.origins = []

    def add(self, pair, lam, order="candidate", seed=0, register=km.DECISION_RESET):
        if register != km.DECISION_RESET and not self.with_decision:
            raise SystemExit(f"{self.name}: DECISION {register:#010x} in a set without decision.hex")
        result = km.evaluate(pair, lam, register)
        self.entries.append((pair, lam, order, seed, result))
        self.registers.append(register)
        return result

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        west, north, east, lambdas = [], [], [], []
        for pair, lam, order, seed, result in self.entries:
            west += [f"{int(last) << 64 | data:017x}" for last, data in km.west_beats(pair)]
            north += [f"{int(last) << 74 | addr << 64 | data:019x}" for last, addr, data in km.north_beats(pair, order, seed)]
            east += [f"{int(last) << 64 | data:017x}" for last, data in result.beats]
            lambdas.append(f"{lam:02x}")
        files = {"west.hex": west, "north.hex": north, "east.hex": east,
                 "lambda.hex": lambdas, "count.hex": [f"{len(self.entries):04x}"]}
        if self.with_decision:
            files["decision.hex"] = [f"{register:08x}" for register in self.registers]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return folder

    def summary(self):
        lines = []
        for (pair, lam, order, _, r), register in zip(self.entries, self.registers):
            positions = " ".join(f"{c.position[0]:+d}{c.position[1]:+d}" for c in r.candidates)
            control = f" DECISION {register:08x}" if self.with_decision else ""
            lines.append(f"  {self.name:14s} pair {pair.number:04x} lambda {lam:3d}{control} {order:9s} "
                         f"{'field' if r.decision else 'frame'} {r.top_choice}{r.bottom_choice} "
                         f"frame {r.frame_sum:7d} field {r.field_sum:7d} positions {positions}")
        return lines


def interlaced_scene(rng, seed, contrast=1):
    """Object motion of v quarter samples a field period, with the fields of each frame one period apart."""
    vx = rng.randint(-14, 14)
    vy = rng.randint(-7, 7)
    pan = (rng.randint(-60, 60), rng.randint(-24, 24))
    times = (0, 1, 2, 3)
    offsets = [(pan[0] * (t >= 2) + vx * t, pan[1] * (t >= 2) + vy * t) for t in times]
    origin = (16 * rng.randrange(0, 120), 32 * rng.randrange(0, 34))
    return km.Scene(seed=seed, reference_offsets=(offsets[0], offsets[1]),
                    current_offsets=(offsets[2], offsets[3]), origin=origin,
                    contrast=contrast, noise=rng.choice((1, 2, 3)))


def progressive_scene(rng, seed):
    """Both fields of a frame taken at once (film content), so frame prediction fits best."""
    motion = (rng.randint(-90, 90), rng.randint(-40, 40))
    origin = (16 * rng.randrange(0, 120), 32 * rng.randrange(0, 34))
    return km.Scene(seed=seed, reference_offsets=((0, 0), (0, 0)), current_offsets=(motion, motion),
                    origin=origin, noise=rng.choice((1, 2)))


def predictor_offsets(rng, spread):
    return [(rng.randint(-spread, spread), rng.randint(-spread, spread)) for _ in range(km.CANDIDATES)]


def workload():
    cases = CaseSet("workload")
    rng = random.Random(2026)
    orders = ["candidate"] * 16
    orders[5] = "shuffled"
    orders[11] = "shuffled"
    orders[14] = "address"
    for index in range(16):
        seed = 1000 + index
        scene = progressive_scene(rng, seed) if index % 4 == 3 else interlaced_scene(rng, seed)
        pair = km.make_pair(scene, 0x0100 + index, predictor_offsets=predictor_offsets(rng, 6))
        cases.add(pair, 16, orders[index], seed)
    return cases


def lambda_sets():
    """Pairs whose decision or refined vectors differ between lambda 0 and lambda 40."""
    low = CaseSet("lambda_00")
    high = CaseSet("lambda_40")
    rng = random.Random(40)
    found = 0
    trial = 0
    while found < 4:
        trial += 1
        if trial > 200:
            raise SystemExit("lambda set: not enough sensitive pairs")
        scene = interlaced_scene(rng, 4000 + trial)
        pair = km.make_pair(scene, 0x0200 + found, predictor_offsets=predictor_offsets(rng, 14))
        a = km.evaluate(pair, 0)
        b = km.evaluate(pair, 40)
        decision = a.decision != b.decision
        vectors = any(x.refined != y.refined for x, y in zip(a.candidates, b.candidates))
        # keep the first two slots for decision changes
        if not (decision or vectors) or (found < 2 and not decision):
            continue
        low.add(pair, 0)
        high.add(pair, 40)
        found += 1
    return low, high


def r5_predictor():
    """Uniform motion of two frame lines, flat chroma and no noise: every same-parity SATD is 0."""
    cases = CaseSet("r5_predictor")
    notes = []
    for index, brightness in enumerate(((0, 0), (0, 1))):
        scene = km.Scene(seed=500, reference_offsets=((0, 0), (0, 0)), current_offsets=((0, 8), (0, 8)),
                         noise=0, chroma_flat=True, field_brightness=brightness)
        pair = km.make_pair(scene, 0x0300 + index)
        own = cases.add(pair, 40)
        single = km.Pair(pair.number, [km.Candidate(c.vector, c.isatd, pair.candidates[0].predictor, c.luma, c.cb, c.cr)
                                       for c in pair.candidates], pair.source_luma, pair.source_cb, pair.source_cr)
        other = km.evaluate(single, 40)
        notes.append((pair, own, other))
    return cases, notes


def r9_fullwindow():
    cases = CaseSet("r9_fullwindow")
    rng = random.Random(9)
    for index in range(2):
        scene = km.Scene(seed=900 + index, reference_offsets=((0, 0), (2, 3)),
                         current_offsets=((5, 7), (7, 10)), origin=(1904, 1056), noise=1)
        pair = km.make_pair(scene, 0x0400 + index, predictor_offsets=predictor_offsets(rng, 3))
        cases.add(pair, 16, "address")
    return cases


def r10_chroma():
    """Frame candidates whose chroma vertical fraction is 0, 4/8 or 7/8, progressive content."""
    cases = CaseSet("r10_chroma")
    wanted = (((5, 8), (3, 4)), ((-6, 7), (2, 15)))
    fractions = ((0, 4), (7, 7))
    for index, ((top, bottom), want) in enumerate(zip(wanted, fractions)):
        scene = km.Scene(seed=1010 + index, reference_offsets=((0, 0), (0, 0)), current_offsets=(top, top),
                         current_bottom_offsets=(bottom, bottom), noise=1)
        pair = km.make_pair(scene, 0x0500 + index)
        result = cases.add(pair, 16)
        got = tuple(result.candidates[cand].chroma_vector[1] & 7 for cand in (0, 1))
        if got != want:
            raise SystemExit(f"r10_chroma pair {index}: chroma vertical fractions {got}, wanted {want}")
    return cases


def extremes():
    cases = CaseSet("extremes")

    # saturated texture, integer vectors and predictors at the ends of their fields, lambda 255
    scene = km.Scene(seed=255, reference_offsets=((0, 0), (9, 6)), current_offsets=((13, 5), (22, 11)),
                     contrast=5, noise=3, origin=(0, 0))
    vectors = [(2047, 2047), (-2047, -2047), (2047, -2047), (-2048, 2047), (1000, -2048), (-2048, -2048)]
    predictors = [(8191, 8191), (-8192, -8192), (-8192, 8191), (8191, -8192), (0, 0), (-8192, -8192)]
    pair = km.make_pair(scene, 0xFFFF, vectors=vectors, predictors=predictors)
    cases.add(pair, 255)

    # bent 0/255 pattern against its inverse, the largest possible SATD at the integer position
    signs = (1, 1, 1, -1)

    def pattern(x, y):
        return 255 if signs[x & 3] * signs[y & 3] > 0 else 0

    source_luma = [[pattern(x, y) for x in range(16)] for y in range(32)]
    source_cb = [[pattern(x, y) for x in range(8)] for y in range(16)]
    source_cr = [[255 - pattern(x, y) for x in range(8)] for y in range(16)]
    shell = km.Pair(0x0000, [], source_luma, source_cb, source_cr)
    candidates = []
    vectors = [(-2047, 0), (0, 2047), (5, -3), (-1, 1), (0, 0), (2046, -2047)]
    for cand in range(km.CANDIDATES):
        src = km.source_block(shell, cand)
        luma = [[255 - src[(line - 3) % 16][(col - 3) % 16] for col in range(km.WINDOW)] for line in range(km.WINDOW)]
        origin = km.chroma_window_origin(vectors[cand], cand)
        planes = []
        for plane in (0, 1):
            block = km.source_chroma(shell, cand, plane)
            planes.append([[255 - block[(line + origin[1]) % 8][(col + origin[0]) % 8] for col in range(km.CHROMA_WINDOW)]
                           for line in range(km.CHROMA_WINDOW)])
        predictor = (max(-8192, min(8191, 4 * vectors[cand][0] + 3)), max(-8192, min(8191, 4 * vectors[cand][1] - 5)))
        candidates.append(km.Candidate(vectors[cand], km.integer_satd(luma, src), predictor, luma, planes[0], planes[1]))
    pair = km.Pair(0x0000, candidates, source_luma, source_cb, source_cr)
    cases.add(pair, 255, "shuffled", 255)
    return cases


def renumbered(pair, number):
    return km.Pair(number, pair.candidates, pair.source_luma, pair.source_cb, pair.source_cr)


def decision_sets(workload_set, r5_set, high_set, extremes_set):
    """Pairs of the other sets scored again with DECISION set: the bias around and at its limits, and forced."""
    def picture(cases, index):
        pair, lam, _, _, result = cases.entries[index]
        return pair, lam, result, f"``{cases.name}`` ``0x{pair.number:04X}``"

    tie = picture(r5_set, 0)

    # The tie picture with candidate 0's integer SATD one higher, which keeps
    # the integer position best and makes the frame sum odd.
    pair = tie[0]
    raised = [km.Candidate(c.vector, c.isatd + (cand == 0), c.predictor, c.luma, c.cb, c.cr)
              for cand, c in enumerate(pair.candidates)]
    odd_pair = km.Pair(pair.number, raised, pair.source_luma, pair.source_cb, pair.source_cr)
    odd_tie = (odd_pair, tie[1], km.evaluate(odd_pair, tie[1]), tie[3] + ", candidate 0's integer SATD plus one")
    field_wins = picture(workload_set, 0)
    frame_wins = picture(workload_set, 2)
    near = min((picture(workload_set, i) for i in range(len(workload_set.entries))),
               key=lambda p: p[2].field_sum - p[2].frame_sum if p[2].field_sum > p[2].frame_sum else 1 << 30)
    far_frame = picture(extremes_set, 0)
    far_field = picture(extremes_set, 1)
    lambda_pair = picture(high_set, 0)

    def margin(p):
        return p[2].frame_sum - p[2].field_sum

    if margin(tie) != 0 or margin(odd_tie) != 1 or not 0 < margin(field_wins) < 32767 or margin(frame_wins) >= 0 \
            or not -32768 < margin(far_frame) < 0 or margin(far_field) <= 32767 or margin(lambda_pair) >= 0:
        raise SystemExit("decision sets: the chosen pictures no longer have the sums they need")

    bias_set = CaseSet("decision_bias", with_decision=True)
    force_set = CaseSet("decision_force", with_decision=True)
    bias_rows = [
        (tie, -1, 1), (odd_tie, 1, 0), (odd_tie, 0, 1), (tie, -32768, 1), (far_frame, -32768, 1),
        (field_wins, 32767, 0), (far_field, 32767, 1),
        (near, margin(near), 0), (near, margin(near) - 1, 1),
        (field_wins, margin(field_wins), 0), (field_wins, margin(field_wins) - 1, 1),
    ]
    for index, ((pair, lam, _, origin), bias, want) in enumerate(bias_rows):
        bias_set.origins.append(origin)
        result = bias_set.add(renumbered(pair, 0x0600 + index), lam, register=km.decision_register(bias=bias))
        if result.decision != want:
            raise SystemExit(f"decision_bias pair {index}: decision {result.decision}, wanted {want}")
    force_rows = [
        (field_wins, km.decision_register(force=True), 0),
        (frame_wins, km.decision_register(force=True, force_field=True), 1),
        (frame_wins, km.decision_register(force_field=True), 0),
        (tie, km.decision_register(force=True, bias=-32768), 0),
        (field_wins, km.decision_register(force=True, force_field=True, bias=32767), 1),
        (lambda_pair, km.decision_register(force=True, force_field=True), 1),
        (field_wins, km.decision_register(force=True, force_field=True), 1),
    ]
    for index, ((pair, lam, _, origin), register, want) in enumerate(force_rows):
        force_set.origins.append(origin)
        result = force_set.add(renumbered(pair, 0x0700 + index), lam, register=register)
        if result.decision != want:
            raise SystemExit(f"decision_force pair {index}: decision {result.decision}, wanted {want}")
    return bias_set, force_set


README = """\
Testbench cases
===============

Every file in this folder except this one is generated by ``model/gen_cases.py`` from the reference model ``model/kfme_model.py``. The seeds are fixed, so a rerun gives the same files. Rerun it from the repository root after any change to the model or to the rules that it follows::

    python3 model/gen_cases.py          # rewrite tests/cases
    python3 model/gen_cases.py --check  # fail if the committed files are stale

Files
-----

Each set is a folder whose files the testbench reads with ``$readmemh``. Pairs follow each other in the same order in every file of a set.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - content
   * - ``west.hex``
     - 17 hex digits
     - bit 64 ``w_last``, bits 63:0 ``w_data``, 109 lines a pair
   * - ``north.hex``
     - 19 hex digits
     - bit 74 ``n_last``, bits 73:64 ``n_addr``, bits 63:0 ``n_data``, 637 lines a pair
   * - ``east.hex``
     - 17 hex digits
     - bit 64 ``e_last``, bits 63:0 ``e_data``, the 7 expected result beats of a pair
   * - ``lambda.hex``
     - 2 hex digits
     - ``LAMBDA`` to be in force for the pair
   * - ``decision.hex``
     - 8 hex digits
     - ``DECISION`` to be in force for the pair, in the ``decision_`` sets only (the other sets assume its reset value, 0)
   * - ``count.hex``
     - 4 hex digits
     - number of pairs in the set
   * - ``r9_fullwindow/sram.hex``
     - 19 hex digits
     - bits 74:72 macro, bits 71:64 word within the half, bits 63:0 data, 828 lines a pair

Sets
----

.. list-table::
   :header-rows: 1

   * - set
     - pairs
     - lambda
     - content
{set_rows}

Synthetic pictures are value noise in four octaves with two sets of soft straight edges, sampled on a quarter-sample lattice so that any sub-sample motion can be rendered exactly. In interlaced content the four fields (reference top and bottom, current top and bottom) are one field period apart, so objects that move comb the frames and field prediction can win. In progressive content both fields of a frame are taken at once. Integer vectors come from a search over the nine integer positions around the true motion, integer SATDs are computed by the model, and predictors are the true motion plus a few quarter samples.

Review cases
------------

``r5_predictor`` shows why each candidate carries its own predictor. Both pairs move two frame lines down with no noise and flat chroma, so the frame candidates sit at (0, 8) quarter samples and the same-parity field candidates at (0, 4), each with a predictor equal to its vector. {r5_text}

``r9_fullwindow`` has two ordinary pairs sent in address order, so that the fill ends on the highest words. The luma banks are written up to word 98 (bank line 65) and the chroma banks up to word 119. The second fill arrives while the first pair is still held, so it goes to the other half and the highest test-port addresses are ``0x62`` and ``0xE2`` in banks 0 to 3 and ``0x77`` and ``0xF7`` in banks 4 and 5. ``sram.hex`` lists every word that each pair writes, for a read-back through the SRAM test port after both results have left.

``r10_chroma`` scores frame candidates, whose chroma lines alternate between the two chroma banks. {r10_text}

``extremes`` uses lambda 255. Its first pair (number ``0xFFFF``) has saturated content, integer vectors at both ends of the 12-bit fields and predictors at both ends of the 14-bit fields. Its second pair (number ``0x0000``) puts a 0/255 pattern whose 4x4 transform has sixteen coefficients of 1,020 against its inverse, so the integer SATD is the largest a candidate can have (261,120).

Decision cases
--------------

``decision_bias`` and ``decision_force`` score pictures of the sets above again with ``DECISION`` set, renumbered from ``0x0600`` and ``0x0700``. ``DECISION`` changes only the decision bit of beat 0, and sets bit 19 where ``FORCE`` is set. The ties and the biases one below them are found from the model's sums when the sets are generated.

Both sums are even whenever the integer SATDs in the west packet are true SATDs, because the 16 coefficients of a 4x4 transform share the parity of the block's sum and every vector costs lambda times an even number of bits. A bias of +1 then decides as 0 does, and bias bit 0 changes no decision. Pairs ``0x0601`` and ``0x0602`` therefore raise the integer SATD of candidate 0 of the tie picture by one. Its integer position stays the best, so the frame sum is odd and one above the field sum, and +1 makes an exact tie.

.. list-table::
   :header-rows: 1

   * - pair
     - picture
     - lambda
     - ``DECISION``
     - frame sum
     - field sum
     - decision
{decision_rows}
"""


def set_rows(case_sets):
    content = {
        "workload": "interlaced and progressive motion, consecutive pair numbers from ``0x0100``",
        "lambda_00": "pairs whose decision or refined vectors depend on lambda",
        "lambda_40": "the same pictures as ``lambda_00``",
        "r5_predictor": "equal frame and field SATD, own predictors",
        "r9_fullwindow": "fills that reach the highest word of every bank",
        "r10_chroma": "frame chroma vertical fractions 0, 4/8 and 7/8",
        "extremes": "pixels 0 and 255, vectors and predictors at their limits",
        "decision_bias": "``FIELD_BIAS`` at -32768, -1, +1 and +32767, at an exact tie and one below it",
        "decision_force": "forced frame and forced field against the pictures' own decisions, ``FORCE_FIELD`` alone",
    }
    rows = []
    for cases in case_sets:
        lambdas = sorted({lam for _, lam, _, _, _ in cases.entries})
        rows += [f"   * - ``{cases.name}``", f"     - {len(cases.entries)}",
                 f"     - {', '.join(str(v) for v in lambdas)}", f"     - {content[cases.name]}"]
    return "\n".join(rows)


def r5_text(notes):
    (pair_a, own_a, single_a), (pair_b, own_b, single_b) = notes
    return (f"In the first pair the frame and same-parity field candidates all have a luma SATD of 0 and cost 2 bits, "
            f"so the frame sum and the field sum are both {own_a.frame_sum} at lambda 40 and the tie goes to frame. "
            f"In the second pair the bottom field is one level brighter. The frame blocks then see an alternating row "
            f"pattern and the field blocks a flat offset, so the frame sum is {own_b.frame_sum} and the field sum "
            f"{own_b.field_sum}, and field is chosen. If the field candidates were charged against the frame predictor, "
            f"as with a single predictor in the header, each would pay 6 more bits, the field sum would be "
            f"{single_b.field_sum} and the pair would be coded as frame (decision {single_b.decision}).")


def r10_text(cases):
    parts = []
    for pair, _, _, _, r in cases.entries:
        fractions = " and ".join(f"{r.candidates[cand].chroma_vector[1] & 7}/8" for cand in (0, 1))
        parts.append(f"in pair ``0x{pair.number:04x}`` they are {fractions}")
    return ("The top and bottom macroblocks move by different amounts, and the vertical chroma fractions of "
            "candidates 0 and 1 after refinement are checked when the set is generated: " + ", and ".join(parts) + ".")


def decision_rows(case_sets):
    rows = []
    for cases in case_sets:
        for (pair, lam, _, _, r), register, origin in zip(cases.entries, cases.registers, cases.origins):
            force, force_field, bias = km.decision_fields(register)
            fields = [f"bias {bias:+d}" if bias else "bias 0"] if bias or not force else []
            if force:
                fields.insert(0, "forced field" if force_field else "forced frame")
            elif force_field:
                fields.append("``FORCE_FIELD`` alone")
            rows += [f"   * - ``0x{pair.number:04x}``", f"     - {origin}", f"     - {lam}",
                     f"     - ``0x{register:08X}``, {', '.join(fields)}", f"     - {r.frame_sum:,}",
                     f"     - {r.field_sum:,}", f"     - {'field' if r.decision else 'frame'}"]
    return "\n".join(rows)


def generate(root):
    low, high = lambda_sets()
    r5, notes = r5_predictor()
    workload_set = workload()
    extremes_set = extremes()
    bias_set, force_set = decision_sets(workload_set, r5, high, extremes_set)
    case_sets = [workload_set, low, high, r5, r9_fullwindow(), r10_chroma(), extremes_set, bias_set, force_set]
    for cases in case_sets:
        cases.write(root)
    r9 = case_sets[4]
    lines = []
    for pair, _, _, _, _ in r9.entries:
        lines += mem_image.sram_lines(pair)
    with open(os.path.join(root, "r9_fullwindow", "sram.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    text = README.format(set_rows=set_rows(case_sets), r5_text=r5_text(notes), r10_text=r10_text(case_sets[5]),
                         decision_rows=decision_rows([bias_set, force_set]))
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(text)
    return case_sets


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def rescore(root):
    """Rebuild every pair from its west and north lines, score it again and compare with east.hex."""
    errors = []
    for name in sorted(os.listdir(root)):
        folder = os.path.join(root, name)
        if not os.path.isdir(folder):
            continue
        count = read_hex(os.path.join(folder, "count.hex"))[0]
        west = read_hex(os.path.join(folder, "west.hex"))
        north = read_hex(os.path.join(folder, "north.hex"))
        east = read_hex(os.path.join(folder, "east.hex"))
        lambdas = read_hex(os.path.join(folder, "lambda.hex"))
        decision_file = os.path.join(folder, "decision.hex")
        registers = read_hex(decision_file) if os.path.exists(decision_file) else [km.DECISION_RESET] * count
        sizes = (len(west), len(north), len(east), len(lambdas), len(registers))
        if sizes != (count * km.WEST_BEATS, count * (km.FILL_DATA_BEATS + 1), count * km.RESULT_BEATS, count, count):
            errors.append(f"{name}: line counts {sizes} do not match {count} pairs")
            continue
        for index in range(count):
            w = [(bool(v >> 64), v & km.MASK64) for v in west[index * km.WEST_BEATS:(index + 1) * km.WEST_BEATS]]
            step = km.FILL_DATA_BEATS + 1
            n = [(bool(v >> 74), (v >> 64) & 0x3FF, v & km.MASK64) for v in north[index * step:(index + 1) * step]]
            e = [(bool(v >> 64), v & km.MASK64) for v in east[index * km.RESULT_BEATS:(index + 1) * km.RESULT_BEATS]]
            if km.evaluate(km.pair_from_beats(w, n), lambdas[index], registers[index]).beats != e:
                errors.append(f"{name}: pair {index} does not score to its east lines")
    for line in errors:
        print(line)
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the committed files instead of writing")
    parser.add_argument("--out", default=CASES, help="output folder")
    args = parser.parse_args()

    if not args.check:
        case_sets = generate(args.out)
        total = sum(len(c.entries) for c in case_sets)
        for cases in case_sets:
            print("\n".join(cases.summary()))
        print(f"wrote {total} pairs in {len(case_sets)} sets to {args.out}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        stale = []
        for folder, _, names in os.walk(scratch):
            for name in names:
                fresh = os.path.join(folder, name)
                committed = os.path.join(args.out, os.path.relpath(fresh, scratch))
                if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                    stale.append(os.path.relpath(committed, REPOSITORY))
        for name in stale:
            print("stale", name)
        stale += rescore(args.out)
        print("cases up to date" if not stale else f"{len(stale)} files differ from the model")
        return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
