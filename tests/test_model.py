"""Unit and case tests of the reference model and the case generator."""

import math
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import are_model as model  # noqa: E402
import gen_cases  # noqa: E402

import numpy as np  # noqa: E402

CASES = ROOT / "tests" / "cases"
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def scalar_hash(seed, s, n, i):
    mask = 0xFFFFFFFF
    x = (seed * 0x9E3779B1 + s * 0x85EBCA77 + n * 0xC2B2AE3D + i * 0x27D4EB2F) & mask
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & mask
    x ^= x >> 12
    x = (x * 0x297A2D39) & mask
    x ^= x >> 15
    return x


def scalar_byte(seed, s, n, i):
    low = scalar_hash(seed, s, n, i) & 0xFF
    return low - 256 if low >= 128 else low


def load_case(name):
    path = CASES / f"{name}.hex"
    assert path.exists(), f"{path} is missing"
    return model.decode_case(model.read_case_file(path))


def as_int(value):
    return int(np.asarray(value))


# stimulus hash

def test_hash_matches_scalar_form():
    seed = 0xDEADBEEF
    index = [0, 1, 255, 1 << 20, (2 << 20) | (4095 << 9) | 127, 0xFFFFFFFF]
    vector = model.stim_hash(seed, 3, 31, np.array(index, dtype=np.uint64))
    assert [int(x) for x in vector] == [scalar_hash(seed, 3, 31, i) for i in index]
    assert model.stim_hash(7, 1, 0, 12345) == scalar_hash(7, 1, 0, 12345)
    assert model.stim_byte(7, 1, 0, 12345) == scalar_byte(7, 1, 0, 12345)


# rounding and saturation

def test_rhaz_ties_both_signs():
    assert [as_int(model.rhaz(x, 1)) for x in (3, 1, -1, -3)] == [2, 1, -1, -2]
    assert [as_int(model.rhaz(x, 2)) for x in (6, 5, -5, -6, -7)] == [2, 1, -1, -2, -2]
    assert as_int(model.rhaz(-(1 << 46), 47)) == -1
    assert as_int(model.rhaz((1 << 46) - 1, 47)) == 0


def test_rhaz_shift_zero():
    assert [as_int(model.rhaz(x, 0)) for x in (-7, 0, 7)] == [-7, 0, 7]


def test_sat_bounds():
    assert [as_int(model.sat(x, 16)) for x in (32767, 32768, -32768, -32769)] == [32767, 32767, -32768, -32768]
    assert [as_int(model.sat(x, 8)) for x in (127, 128, -128, -129)] == [127, 127, -128, -128]
    assert as_int(model.sat(1 << 40, 32)) == INT32_MAX


def test_requant_uses_48_bit_product():
    assert as_int(model.requant(100000, (20 << 16) | 50000, 16)) == 4768
    assert as_int(model.requant(INT32_MIN, (47 << 16) | 0xFFFF, 16)) == -1
    assert as_int(model.requant(INT32_MAX, (16 << 16) | 0xFFFF, 16)) == 32767
    assert as_int(model.requant(-300, 1, 8)) == -128
    assert as_int(model.requant(5, 0, 16)) == 0


def test_requant_is_zero_past_the_product():
    # |acc x M| < 2^47, so every shift from 48 up rounds every product to 0
    for shift in range(48, 64):
        for acc in (INT32_MIN, INT32_MAX, -1, 0, 1):
            for width in (8, 16):
                assert as_int(model.requant(acc, (shift << 16) | 0xFFFF, width)) == 0, (shift, acc, width)


def test_rq_shift_case_registers():
    case, _, expected = load_case("rq_shift")
    query, vocab = (case["rq"][model.PHASES.index(phase)] for phase in ("QUERY", "VOCAB"))
    assert (query >> 16, query & 0xFFFF) == (49, 0xFFFF)
    assert (vocab >> 16, vocab & 0xFFFF) == (63, 0xFFFF)
    # every logit is 0, so each of the two steps scores about -ln 11 for every hypothesis
    step = model.log_prob(0, 11 * int(model.EXP_TABLE[0]), 0)
    assert {model.split_score_word(word)["score"] for word in expected} == {2 * step}


def test_accumulator_wraps():
    assert as_int(model.wrap32(1 << 31)) == INT32_MIN
    assert as_int(model.wrap32(-(1 << 31) - 1)) == INT32_MAX


# cell unit

def test_sig_breakpoints():
    inputs = (0, 4095, 4096, 9727, 9728, 20479, 20480, 32767)
    assert [as_int(model.sig(x)) for x in inputs] == [8192, 12287, 12288, 15103, 15040, 16383, 16384, 16384]


def test_sig_negative_inputs():
    inputs = (-1, -4096, -9728, -20480, -32768)
    assert [as_int(model.sig(x)) for x in inputs] == [8191, 4096, 1344, 0, 0]


def test_tanh_clamps_doubled_input():
    inputs = (0, 2048, 10239, 10240, 16384, 32767, -32768, -2048)
    assert [as_int(model.tanh(x)) for x in inputs] == [0, 8192, 16382, 16384, 16384, 16384, -16384, -8192]


def test_cell_update_edges():
    one = 20480
    cell, hidden = model.cell_update(one, one, one, one, 32767)
    assert (as_int(cell), as_int(hidden)) == (32767, 127)
    cell, hidden = model.cell_update(-one, -one, one, one, 4096)
    assert (as_int(cell), as_int(hidden)) == (0, 0)
    cell, hidden = model.cell_update(0, 0, 4096, one, 0)
    assert as_int(cell) == (8192 * 12288 + 32768) >> 16
    assert as_int(hidden) == (16384 * as_int(model.tanh(as_int(cell))) + (1 << 20)) >> 21


# attention

def test_expt_index_boundary():
    assert as_int(model.expt(0)) == 65535
    assert as_int(model.expt(3)) == 65535
    assert as_int(model.expt(4)) == 63520
    assert as_int(model.expt(2043)) == 23
    assert as_int(model.expt(2044)) == 0
    assert as_int(model.expt(65535)) == 0


def test_tables_have_no_rounding_ties():
    for i in range(256):
        exponent = 65536 * math.exp(-i / 32)
        logarithm = 4096 * math.log(1 + i / 256)
        assert abs(exponent - math.floor(exponent) - 0.5) > 1e-6
        assert abs(logarithm - math.floor(logarithm) - 0.5) > 1e-6
    assert model.LN_TABLE[128] == 1661 and model.LN_TABLE[255] == 2831


def test_reciprocal():
    assert as_int(model.reciprocal(65535)) == 32769
    assert as_int(model.reciprocal(65536)) == 32768
    assert as_int(model.reciprocal(256 * 65535)) == 128
    assert as_int(model.reciprocal(3 * 65535)) == 10923
    assert as_int(model.reciprocal(0)) == 0


def test_attention_weight_saturates():
    assert as_int(model.attention_weight(65535, 32769)) == 127
    assert as_int(model.attention_weight(65535, 32768)) == 127
    assert as_int(model.attention_weight(32768, 32769)) == 64
    assert as_int(model.attention_weight(65535, 10923)) == 43
    assert as_int(model.attention_weight(23, 128)) == 0


# scorer

def test_logt_edges():
    assert model.logt(65535) == -8
    assert model.logt(65536) == 0
    assert model.logt(2 ** 28 - 1) == 34060
    assert model.logt(98512) == 1661
    assert model.logt(1) == -45424
    assert model.logt(0) == 0


def test_log_sum_exp_update_order():
    # new maximum at entry 1, so the sum is rescaled once
    assert model.log_sum_exp([0, 256, -256], 1) == (256, 89643 + 8869, 256)
    assert model.log_prob(256, 98512, 256) == -1661 * 256
    assert model.log_sum_exp([5, 5], 3) == (5, 131070, -32768)
    assert model.log_sum_exp([-32768], 0) == (-32768, 65535, -32768)


def test_score_saturates_at_both_limits():
    assert model.add_score(INT32_MAX - 100, 200) == (INT32_MAX, True)
    assert model.add_score(INT32_MIN + 100, -200) == (INT32_MIN, True)
    assert model.add_score(INT32_MIN + 200, -200) == (INT32_MIN, False)
    assert model.add_score(0, -5) == (-5, False)


def test_token_count_saturates():
    assert model.next_count(4094) == 4095
    assert model.next_count(4095) == 4095


# port words and registers

def test_word_formats():
    assert model.token_word(5, 4095, True) == 0x8005_0FFF
    assert model.split_token_word(0x8005_0FFF | 0x7FF8_F000 & ~0x0007_0000) == (5, 4095, True)
    word = model.score_word(6, -(1 << 20), 4095, True, False)
    assert word == 0x0001_6FFF_FFF0_0000
    assert model.split_score_word(word) == {"score": -(1 << 20), "count": 4095, "hyp": 6,
                                            "saturated": True, "token_range": False, "zero": 0}
    assert model.score_word(0, 0, 1, False, True) >> 49 == 1


def test_register_clamping():
    assert [model.clamp_frames(x) for x in (0, 1, 256, 257, 0x3FF)] == [1, 1, 256, 256, 256]
    assert [model.clamp_vocab(x) for x in (0, 1, 4096, 4097, 0xFFFF)] == [1, 1, 4096, 4096, 4096]


def test_registers():
    engine = model.Engine(rows=4)
    assert engine.read(model.REG_ID) == 0x5241_0104
    engine.write(model.REG_FRAMES, 0xFFFF)
    assert engine.read(model.REG_FRAMES) == 0x1FF
    engine.write(model.REG_LIVE, 0)
    engine.write(model.REG_CONTROL, 1)
    assert engine.read(model.REG_STATUS) == model.STATUS_START_IGNORED
    engine.write(model.REG_STATUS, model.STATUS_START_IGNORED)
    assert engine.read(model.REG_STATUS) == 0
    engine.write(model.REG_LIVE, 0x24)
    engine.write(model.REG_CONTROL, 1)
    assert engine.frames == 256 and list(np.flatnonzero(engine.live)) == [2, 5]
    engine.write(model.REG_LIVE, 0xFF)
    engine.write(model.REG_CONTROL, 1)
    assert engine.read(model.REG_STATUS) == (model.STATUS_BUSY | model.STATUS_LOADING
                                             | model.STATUS_START_IGNORED)
    assert int(engine.live.sum()) == 2
    assert engine.read(model.REG_CONTROL) == 0


# weight stream

def test_stream_length():
    assert model.stream_length(4096, 4) == 45248
    assert model.weight_stream(1, 0, 4096, 4).shape == (45248, 16)
    assert model.stream_length(4096, 3) == 32 + 171 * 61 + 43 * 25 + 1366 * 25
    assert model.stream_length(4096, 5) == 32 + 103 * 102 + 26 * 42 + 820 * 42


def place(vocab, rows, block, row, k=None):
    head = 1 if rows <= 4 else 2
    sizes = [(512, 320), (128, 128), (vocab, 128)]
    beat = 32
    for count, inner in sizes[:block]:
        beat += math.ceil(count / rows) * (head + inner * rows // 16)
    inner = sizes[block][1]
    group, r = divmod(row, rows)
    beat += group * (head + inner * rows // 16)
    if k is None:
        return beat + 4 * r // 16, 4 * r % 16
    i = k * rows + r
    return beat + head + i // 16, i % 16


@pytest.mark.parametrize("rows", [3, 4, 5])
def test_stream_layout(rows):
    seed, step, vocab = 0x1234, 3, 37
    stream = model.weight_stream(seed, step, vocab, rows).view(np.int8).astype(int)
    samples = [(0, 0, 0), (0, 1, 0), (0, 511, 319), (0, 510, 64), (1, 127, 127), (1, 3, 5),
               (2, 0, 0), (2, 36, 127), (2, 17, 99)]
    for block, row, k in samples:
        beat, byte = place(vocab, rows, block, row, k)
        assert stream[beat, byte] == scalar_byte(seed, 1, 0, (block << 20) | (row << 9) | k), (block, row, k)
        beat, byte = place(vocab, rows, block, row)
        bias = int.from_bytes(bytes(np.uint8(stream[beat, byte:byte + 4]).tolist()), "little", signed=True)
        assert bias == (scalar_hash(seed, 2, 0, (block << 20) | row) & 0x3FFF) - 0x2000
    for h, e in [(0, 0), (7, 63), (3, 10), (4, 33)]:
        assert stream[e // 2, 8 * (e % 2) + h] == scalar_byte(seed, 3, step, 64 * h + e)
    for row in range(vocab, math.ceil(vocab / rows) * rows):
        assert stream[place(vocab, rows, 2, row, 0)] == 0
        beat, byte = place(vocab, rows, 2, row)
        assert not stream[beat, byte:byte + 4].any()


@pytest.mark.parametrize("rows", [3, 5])
def test_ignored_bytes_do_not_matter(rows):
    vocab = 37
    clean = model.weight_stream(0x77, 1, vocab, rows)
    junk = clean.copy()
    for block, count in ((0, 512), (1, 128), (2, vocab)):
        for row in range(count, math.ceil(count / rows) * rows):
            beat, byte = place(vocab, rows, block, row)
            junk[beat, byte:byte + 4] = 0xA5
            for k in range(320 if block == 0 else 128):
                junk[place(vocab, rows, block, row, k)] = 0x5A
        for group in range(math.ceil(count / rows)):
            beat, _ = place(vocab, rows, block, group * rows)
            spare = junk[beat:beat + (1 if rows <= 4 else 2)].reshape(-1)
            spare[4 * rows:] = 0x3C
    assert (junk != clean).any()
    expected = model.parse_weight_stream(clean, vocab, rows)
    parsed = model.parse_weight_stream(junk, vocab, rows)
    assert np.array_equal(parsed["embedding"], expected["embedding"])
    for block in (0, 1, 2):
        assert np.array_equal(parsed[block][0], expected[block][0])
        assert np.array_equal(parsed[block][1], expected[block][1])


def test_frame_stream_layout():
    stream = model.frame_stream(99, 3)
    assert stream.shape == (24, 16)
    assert stream.view(np.int8)[8 * 2 + 5, 9] == scalar_byte(99, 0, 0, 128 * 2 + 16 * 5 + 9)


# whole cases

@pytest.mark.parametrize("name", ["small", "staggered", "one_frame", "one_live", "saturate", "rescale", "rq_shift"])
def test_rows_agree(name):
    case, _, expected = load_case(name)
    for rows in (3, 4, 5):
        words, _ = model.run_case(case, rows)
        assert words == expected, f"{name} differs at {rows} rows"


def reference_words(case):
    # Plain per-hypothesis loops from the arithmetic rules, with weights taken from the hash
    # and not from the stream, as a cross-check of the vectorized model and its stream parser.
    seed, steps = case["seed"], case["steps"]
    frames, vocab = model.clamp_frames(case["frames"]), model.clamp_vocab(case["vocab"])
    rq = case["rq"]

    def rounded(x, s):
        return x if s == 0 else (x + (1 << (s - 1)) - (x < 0)) >> s

    def clip(x, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, x))

    def requant(acc, register, bits):
        return clip(rounded(acc * (register & 0xFFFF), (register >> 16) & 63), bits)

    def plan(a):
        if a >= 20480:
            return 16384
        if a >= 9728:
            return (a >> 3) + 13824
        if a >= 4096:
            return (a >> 1) + 10240
        return a + 8192

    def sigmoid(x):
        value = plan(min(abs(x), 32767))
        return value if x >= 0 else 16384 - value

    def hyperbolic(x):
        value = plan(min(2 * abs(x), 20480))
        return 2 * (value if x >= 0 else 16384 - value) - 16384

    table = [min(65535, math.floor(65536 * math.exp(-i / 32) + 0.5)) for i in range(256)]
    logs = [math.floor(4096 * math.log(1 + i / 256) + 0.5) for i in range(256)]

    def exponent(d):
        return table[(d + 4) >> 3] if (d + 4) >> 3 <= 255 else 0

    def logarithm(s):
        p = s.bit_length() - 1
        return 2839 * (p - 16) + logs[(s * 256 >> p) - 256]

    def weights(block, rows, inner):
        return [[scalar_byte(seed, 1, 0, (block << 20) | (r << 9) | k) for k in range(inner)] for r in range(rows)]

    def biases(block, rows):
        return [(scalar_hash(seed, 2, 0, (block << 20) | r) & 0x3FFF) - 0x2000 for r in range(rows)]

    def product(matrix, bias, vector):
        return [b + sum(w * x for w, x in zip(row, vector)) for row, b in zip(matrix, bias)]

    lstm, query_w, output = weights(0, 512, 320), weights(1, 128, 128), weights(2, vocab, 128)
    lstm_b, query_b, output_b = biases(0, 512), biases(1, 128), biases(2, vocab)
    frame = [[scalar_byte(seed, 0, 0, 128 * t + e) for e in range(128)] for t in range(frames)]
    state = {h: ([0] * 128, [0] * 128, [0] * 128, 0, 0, False, False) for h in range(8)}
    words = []
    for step in range(steps):
        for word in sorted(case["tokens"][step], key=lambda w: (w >> 16) & 7):
            h, token, last = (word >> 16) & 7, word & 0xFFF, word >> 31
            hidden, cell, context, score, count, saturated, out_of_range = state[h]
            embedding = [scalar_byte(seed, 3, step, 64 * h + e) for e in range(64)]
            gates = [requant(a, rq[0], 16) for a in product(lstm, lstm_b, embedding + context + hidden)]
            new_cell, new_hidden = [], []
            for j in range(128):
                i, f, g, o = (sigmoid(gates[4 * j]), sigmoid(gates[4 * j + 1]), hyperbolic(gates[4 * j + 2]),
                              sigmoid(gates[4 * j + 3]))
                new_cell.append(clip(rounded(4 * f * cell[j] + i * g, 16), 16))
                new_hidden.append(clip(rounded(o * hyperbolic(new_cell[-1]), 21), 8))
            query = [requant(a, rq[1], 8) for a in product(query_w, query_b, new_hidden)]
            scores = [requant(a, rq[2], 16) for a in product(frame, [0] * frames, query)]
            top = max(scores)
            exps = [exponent(top - s) for s in scores]
            recip = ((1 << 31) + sum(exps) // 2) // sum(exps)
            attention = [min(127, (e * recip + (1 << 23)) >> 24) for e in exps]
            columns = [[frame[t][c] for t in range(frames)] for c in range(128)]
            new_context = [requant(a, rq[3], 8) for a in product(columns, [0] * 128, attention)]
            logits = [requant(a, rq[4], 16) for a in product(output, output_b, new_hidden)]
            m, s, target = -32768, 0, -32768
            for v, z in enumerate(logits):
                if z > m:
                    s, m = (s * exponent(z - m)) // 65536 + 65535, z
                else:
                    s += exponent(m - z)
                if v == token:
                    target = z
            total = score + (target - m) * 4096 - logarithm(s) * 256
            score = clip(total, 32)
            saturated |= score != total
            out_of_range |= token >= vocab
            count = min(count + 1, 4095)
            state[h] = (new_hidden, new_cell, new_context, score, count, saturated, out_of_range)
            if last:
                words.append((out_of_range << 49) | (saturated << 48) | (h << 44) | (count << 32)
                             | (score & 0xFFFFFFFF))
    return words


@pytest.mark.parametrize("name", ["small", "staggered", "saturate", "rq_shift"])
def test_scalar_reference_agrees(name):
    case, _, expected = load_case(name)
    assert reference_words(case) == expected


def test_dead_hypotheses_do_not_change_live_results():
    case, _, _ = load_case("small")
    rq = case["rq"]
    full = gen_cases.plain_case(3, 11, 0xFF, 2, case["seed"], lambda hyp: 1)
    partial = gen_cases.plain_case(3, 11, 0x24, 2, case["seed"], lambda hyp: 1)
    full["rq"] = partial["rq"] = rq
    full_words, _ = model.run_case(full, 4)
    partial_words, _ = model.run_case(partial, 4)
    assert partial_words == [w for w in full_words if model.split_score_word(w)["hyp"] in (2, 5)]


def test_saturate_case():
    case, _, expected = load_case("saturate")
    words, engine = model.run_case(case, 4)
    assert words == expected
    first, second = (model.split_score_word(w) for w in words)
    assert (first["hyp"], first["score"], first["count"], first["saturated"], first["token_range"]) == \
        (0, INT32_MIN, 10, True, False)
    assert (second["hyp"], second["count"], second["saturated"], second["token_range"]) == (1, 10, False, True)
    steps = [trace["lp"][0] for trace in engine.trace]
    assert all(lp < -255 * (1 << 20) for lp in steps)
    wrapped = sum(steps) & 0xFFFFFFFF
    wrapped -= (wrapped >> 31) << 32
    assert sum(steps) < INT32_MIN and wrapped > 0


def test_rescale_case():
    case, _, expected = load_case("rescale")
    words, engine = model.run_case(case, 4)
    assert words == expected
    assert gen_cases.case_rescale_hits(case, engine) >= gen_cases.RESCALE_HITS


def test_rescale_hits_need_a_one_in_row_12():
    # the only rescale of a nonzero sum meets s = 65,562, whose bit 7 is zero
    assert gen_cases.rescale_carry_hits([0, -2000, 8], 0) == 0
    assert gen_cases.rescale_carry_hits([0], 0) == 0


@pytest.mark.parametrize("name", ["small", "staggered", "one_frame", "one_live", "rescale"])
def test_live_exponent_sums_stay_above_a_table_entry(name):
    # The frame at the maximum adds EXPT(0) = 65,535, so no live sum is below it.
    case, _, _ = load_case(name)
    _, engine = model.run_case(case, 4)
    assert model.EXP_TABLE[0] == 65535
    for trace in engine.trace:
        live = trace["live"]
        assert (trace["total"][live] >= 65535).all()
        assert (trace["total"][~live] == 0).all()


def test_case_expectations_in_files():
    counts = {"workload": 8, "short": 8, "partial": 2, "one_live": 1, "staggered": 8, "one_frame": 4,
              "saturate": 2, "small": 8, "rescale": 8, "rq_shift": 8}
    for name, count in counts.items():
        case, rows, expected = load_case(name)
        assert len(expected) == count and rows in (3, 4, 5)
        assert all(model.split_score_word(w)["zero"] == 0 for w in expected)


def test_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path), "--quiet"],
                   check=True, timeout=120)
    written = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES.glob("*.hex") if not path.name.startswith("floorplan_"))
    assert written and written == committed
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), f"{name} is stale"
