"""Bit-exact reference model of SHIPROCK-ARE, driven by its port streams."""

import math
import os

# The products are integer and never reach BLAS, whose idle threads only cost time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

HYPS = 8
HIDDEN = 128
EMBED = 64
FRAME_BYTES = 128
MAX_FRAMES = 256
MAX_VOCAB = 4096
MAX_STEPS = 32
LSTM_ROWS = 4 * HIDDEN
LSTM_K = EMBED + 2 * HIDDEN
BEAT_BYTES = 16
EMB_BEATS = EMBED // 2
FRAME_BEATS = FRAME_BYTES // BEAT_BYTES

BLOCK_LSTM = 0
BLOCK_QUERY = 1
BLOCK_OUTPUT = 2

PHASES = ("LSTM", "QUERY", "SCORE", "CONTEXT", "VOCAB")
RESULT_WIDTH = {"LSTM": 16, "QUERY": 8, "SCORE": 16, "CONTEXT": 8, "VOCAB": 16}

NEG_INF = -32768
ONE_Q14 = 16384
COUNT_MAX = 4095

# register map
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_FRAMES = 0x00C
REG_VOCAB = 0x010
REG_LIVE = 0x014
REG_STEP = 0x018
REG_STEP_CYCLES = 0x01C
REG_RQ = {"LSTM": 0x020, "QUERY": 0x024, "SCORE": 0x028, "CONTEXT": 0x02C, "VOCAB": 0x030}

STATUS_BUSY = 1
STATUS_LOADING = 2
STATUS_TOKEN_ERROR = 4
STATUS_START_IGNORED = 8

# case file
CASE_TAG = 0x41524331
CASE_WORDS = 272 + 2 * HYPS * MAX_STEPS
CASE_TOKEN_BASE = 16
CASE_SCORE_BASE = CASE_TOKEN_BASE + HYPS * MAX_STEPS
TOKEN_SEND = 1 << 30


# stimulus hash

MASK32 = 0xFFFFFFFF


def stim_hash(seed, stream, n, index):
    base = (seed * 0x9E3779B1 + stream * 0x85EBCA77 + n * 0xC2B2AE3D) & MASK32
    x = np.asarray(index, dtype=np.uint64)
    x = (x * 0x27D4EB2F + base) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    if x.ndim == 0:
        return int(x)
    return x


def stim_byte(seed, stream, n, index):
    low = np.asarray(stim_hash(seed, stream, n, index), dtype=np.uint64) & 0xFF
    value = low.astype(np.int64) - ((low >= 128).astype(np.int64) << 8)
    if value.ndim == 0:
        return int(value)
    return value


def frame_matrix(seed, frames):
    index = np.arange(frames * FRAME_BYTES, dtype=np.uint64)
    return stim_byte(seed, 0, 0, index).reshape(frames, FRAME_BYTES)


def weight_matrix(seed, block, rows, inner):
    row = np.arange(rows, dtype=np.uint64)[:, None]
    k = np.arange(inner, dtype=np.uint64)[None, :]
    return stim_byte(seed, 1, 0, (block << 20) | (row << 9) | k)


def bias_vector(seed, block, rows):
    row = np.arange(rows, dtype=np.uint64)
    code = stim_hash(seed, 2, 0, (block << 20) | row) & 0x3FFF
    return code.astype(np.int64) - 0x2000


def embedding_matrix(seed, step):
    index = np.arange(HYPS * EMBED, dtype=np.uint64)
    return stim_byte(seed, 3, step, index).reshape(HYPS, EMBED)


# weight stream

def bias_beats(rows):
    return (4 * rows + BEAT_BYTES - 1) // BEAT_BYTES


def stream_blocks(vocab):
    return ((BLOCK_LSTM, LSTM_ROWS, LSTM_K),
            (BLOCK_QUERY, HIDDEN, HIDDEN),
            (BLOCK_OUTPUT, vocab, HIDDEN))


def group_beats(rows, inner):
    return bias_beats(rows) + inner * rows // BEAT_BYTES


def stream_length(vocab, rows):
    beats = EMB_BEATS
    for _, count, inner in stream_blocks(vocab):
        beats += -(-count // rows) * group_beats(rows, inner)
    return beats


def block_beats(weights, bias, rows):
    count, inner = weights.shape
    groups = -(-count // rows)
    padded_weights = np.zeros((groups * rows, inner), dtype=np.int8)
    padded_weights[:count] = weights
    padded_bias = np.zeros(groups * rows, dtype="<i4")
    padded_bias[:count] = bias
    bias_bytes = np.zeros((groups, bias_beats(rows) * BEAT_BYTES), dtype=np.uint8)
    bias_bytes[:, :4 * rows] = padded_bias.view(np.uint8).reshape(groups, 4 * rows)
    weight_bytes = padded_weights.view(np.uint8).reshape(groups, rows, inner)
    weight_bytes = weight_bytes.transpose(0, 2, 1).reshape(groups, inner * rows // BEAT_BYTES, BEAT_BYTES)
    beats = np.concatenate([bias_bytes.reshape(groups, -1, BEAT_BYTES), weight_bytes], axis=1)
    return beats.reshape(-1, BEAT_BYTES)


def embedding_beats(embedding):
    pairs = embedding.astype(np.int8).view(np.uint8).reshape(HYPS, EMB_BEATS, 2)
    return np.ascontiguousarray(pairs.transpose(1, 2, 0)).reshape(EMB_BEATS, BEAT_BYTES)


def weight_stream(seed, step, vocab, rows):
    parts = [embedding_beats(embedding_matrix(seed, step))]
    for block, count, inner in stream_blocks(vocab):
        parts.append(block_beats(weight_matrix(seed, block, count, inner), bias_vector(seed, block, count), rows))
    return np.concatenate(parts)


def parse_weight_stream(beats, vocab, rows):
    beats = np.asarray(beats, dtype=np.uint8)
    expected = stream_length(vocab, rows)
    if beats.shape != (expected, BEAT_BYTES):
        raise ValueError(f"weight stream has {beats.shape[0]} beats, expected {expected}")

    pairs = beats[:EMB_BEATS].reshape(EMB_BEATS, 2, HYPS).transpose(2, 0, 1)
    params = {"embedding": np.ascontiguousarray(pairs).reshape(HYPS, EMBED).view(np.int8).astype(np.int64)}

    position = EMB_BEATS
    for block, count, inner in stream_blocks(vocab):
        groups = -(-count // rows)
        per_group = group_beats(rows, inner)
        chunk = beats[position:position + groups * per_group].reshape(groups, per_group, BEAT_BYTES)
        position += groups * per_group
        head = bias_beats(rows)
        bias_bytes = np.ascontiguousarray(chunk[:, :head].reshape(groups, head * BEAT_BYTES)[:, :4 * rows])
        bias = bias_bytes.view("<i4").reshape(groups * rows)[:count]
        weight_bytes = chunk[:, head:].reshape(groups, inner, rows).transpose(0, 2, 1)
        weights = np.ascontiguousarray(weight_bytes).reshape(groups * rows, inner)[:count]
        params[block] = (weights.view(np.int8).astype(np.int64), bias.astype(np.int64))
    return params


# frame stream

def frame_stream(seed, frames):
    return frame_matrix(seed, frames).astype(np.int8).view(np.uint8).reshape(frames * FRAME_BEATS, BEAT_BYTES)


def parse_frame_stream(beats, frames):
    beats = np.asarray(beats, dtype=np.uint8)
    if beats.shape != (frames * FRAME_BEATS, BEAT_BYTES):
        raise ValueError(f"frame stream has {beats.shape[0]} beats, expected {frames * FRAME_BEATS}")
    return np.ascontiguousarray(beats).reshape(frames, FRAME_BYTES).view(np.int8).astype(np.int64)


# integer arithmetic

def rhaz(x, shift):
    x = np.asarray(x, dtype=np.int64)
    if shift == 0:
        return x
    return (x + (1 << (shift - 1)) - (x < 0).astype(np.int64)) >> shift


def sat(x, bits):
    return np.clip(np.asarray(x, dtype=np.int64), -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap32(x):
    return ((np.asarray(x, dtype=np.int64) + (1 << 31)) & MASK32) - (1 << 31)


def rq_fields(register):
    return register & 0xFFFF, (register >> 16) & 0x3F


def requant(acc, register, width):
    multiplier, shift = rq_fields(register)
    return sat(rhaz(wrap32(acc) * multiplier, shift), width)


def _sig_magnitude(a):
    return np.where(a >= 20480, 16384,
                    np.where(a >= 9728, (a >> 3) + 13824,
                             np.where(a >= 4096, (a >> 1) + 10240, a + 8192)))


def sig(x):
    x = np.asarray(x, dtype=np.int64)
    value = _sig_magnitude(np.minimum(np.abs(x), 32767))
    return np.where(x < 0, ONE_Q14 - value, value)


def tanh(x):
    x = np.asarray(x, dtype=np.int64)
    value = _sig_magnitude(np.minimum(2 * np.abs(x), 20480))
    return 2 * np.where(x < 0, ONE_Q14 - value, value) - ONE_Q14


def cell_update(zi, zf, zg, zo, cell):
    i = sig(zi)
    f = sig(zf)
    g = tanh(zg)
    o = sig(zo)
    new_cell = sat(rhaz(4 * f * np.asarray(cell, dtype=np.int64) + i * g, 16), 16)
    new_hidden = sat(rhaz(o * tanh(new_cell), 21), 8)
    return new_cell, new_hidden


EXP_TABLE = np.array([min(65535, math.floor(65536 * math.exp(-i / 32) + 0.5)) for i in range(256)],
                     dtype=np.int64)
LN_TABLE = [math.floor(4096 * math.log(1 + i / 256) + 0.5) for i in range(256)]
LN2_Q12 = 2839


def expt(d):
    d = np.asarray(d, dtype=np.int64)
    index = (d + 4) >> 3
    return np.where(index <= 255, EXP_TABLE[np.minimum(index, 255)], 0)


def reciprocal(total):
    total = np.asarray(total, dtype=np.int64)
    safe = np.maximum(total, 1)
    return np.where(total == 0, 0, ((1 << 31) + safe // 2) // safe)


def attention_weight(e, r):
    product = np.asarray(e, dtype=np.int64) * np.asarray(r, dtype=np.int64)
    return np.minimum(127, (product + (1 << 23)) >> 24)


def logt(s):
    if s == 0:
        return 0
    p = s.bit_length() - 1
    f = ((s << 8) >> p) - 256
    return LN2_Q12 * (p - 16) + LN_TABLE[f]


def log_sum_exp(logits, target):
    exp_list = EXP_TABLE.tolist()
    m = NEG_INF
    s = 0
    z_target = NEG_INF
    for v, z in enumerate(logits):
        if z > m:
            index = (z - m + 4) >> 3
            s = ((s * exp_list[index]) >> 16 if index <= 255 else 0) + 65535
            m = z
        else:
            index = (m - z + 4) >> 3
            s += exp_list[index] if index <= 255 else 0
        if v == target:
            z_target = z
    return m, s, z_target


def log_prob(m, s, z_target):
    return (z_target - m) * 4096 - logt(s) * 256


def add_score(score, lp):
    total = score + lp
    clamped = min(max(total, -(1 << 31)), (1 << 31) - 1)
    return clamped, clamped != total


def next_count(count):
    return min(count + 1, COUNT_MAX)


# port words

def token_word(hyp, token, last):
    return (int(last) << 31) | ((hyp & 7) << 16) | (token & 0xFFF)


def split_token_word(word):
    return (word >> 16) & 7, word & 0xFFF, bool((word >> 31) & 1)


def score_word(hyp, score, count, saturated, token_range):
    return ((int(token_range) << 49) | (int(saturated) << 48) | ((hyp & 7) << 44)
            | ((count & 0xFFF) << 32) | (score & MASK32))


def split_score_word(word):
    score = word & MASK32
    if score >= 1 << 31:
        score -= 1 << 32
    return {"score": score, "count": (word >> 32) & 0xFFF, "hyp": (word >> 44) & 7,
            "saturated": bool((word >> 48) & 1), "token_range": bool((word >> 49) & 1),
            "zero": word >> 50}


def clamp_frames(register):
    return min(max(register & 0x1FF, 1), MAX_FRAMES)


def clamp_vocab(register):
    return min(max(register & 0x1FFF, 1), MAX_VOCAB)


# engine

class Engine:
    """Register file, utterance control and the decoder step of one engine."""

    def __init__(self, rows=4):
        if rows not in (3, 4, 5):
            raise ValueError("rows must be 3, 4 or 5")
        self.rows = rows
        self.registers = {REG_FRAMES: 256, REG_VOCAB: 4096, REG_LIVE: 0xFF}
        for phase in PHASES:
            self.registers[REG_RQ[phase]] = 1
        self.status = 0
        self.step_count = 0
        self.calibrate = None
        self.trace = []

    # registers

    def write(self, address, value):
        value &= MASK32
        if address == REG_CONTROL and value & 1:
            self.start()
        elif address == REG_STATUS:
            self.status &= ~(value & (STATUS_TOKEN_ERROR | STATUS_START_IGNORED))
        elif address == REG_FRAMES:
            self.registers[address] = value & 0x1FF
        elif address == REG_VOCAB:
            self.registers[address] = value & 0x1FFF
        elif address == REG_LIVE:
            self.registers[address] = value & 0xFF
        elif address in REG_RQ.values():
            self.registers[address] = value & 0x3FFFFF

    def read(self, address):
        if address == REG_ID:
            return 0x52410100 | self.rows
        if address == REG_STATUS:
            return self.status
        if address == REG_STEP:
            return self.step_count & 0xFFFF
        return self.registers.get(address, 0)

    # utterance

    def start(self):
        if self.status & STATUS_BUSY or self.registers[REG_LIVE] == 0:
            self.status |= STATUS_START_IGNORED
            return
        self.frames = clamp_frames(self.registers[REG_FRAMES])
        self.vocab = clamp_vocab(self.registers[REG_VOCAB])
        self.live = np.array([(self.registers[REG_LIVE] >> h) & 1 for h in range(HYPS)], dtype=bool)
        self.rq = {phase: self.registers[REG_RQ[phase]] for phase in PHASES}
        self.status |= STATUS_BUSY | STATUS_LOADING
        self.step_count = 0
        self.hidden = np.zeros((HYPS, HIDDEN), dtype=np.int64)
        self.cell = np.zeros((HYPS, HIDDEN), dtype=np.int64)
        self.context = np.zeros((HYPS, HIDDEN), dtype=np.int64)
        self.score = [0] * HYPS
        self.count = [0] * HYPS
        self.saturated = [False] * HYPS
        self.token_range = [False] * HYPS
        self.trace = []

    def load_frames(self, beats):
        if not self.status & STATUS_LOADING:
            raise RuntimeError("frames offered outside LOADING")
        self.frame_data = parse_frame_stream(beats, self.frames)
        self.status &= ~STATUS_LOADING

    def take_tokens(self, words):
        tokens = {}
        for word in words:
            if len(tokens) == int(self.live.sum()):
                raise RuntimeError("token word offered after every live hypothesis has its token")
            hyp, token, last = split_token_word(word)
            if not self.live[hyp] or hyp in tokens:
                self.status |= STATUS_TOKEN_ERROR
                continue
            tokens[hyp] = (token, last)
        missing = [h for h in range(HYPS) if self.live[h] and h not in tokens]
        if missing:
            raise RuntimeError(f"no token for live hypotheses {missing}")
        return tokens

    def _requant(self, phase, acc, valid_rows):
        if self.rq[phase] is None:
            self.rq[phase] = self.calibrate(phase, acc[:valid_rows][:, self.live])
        return requant(acc, self.rq[phase], RESULT_WIDTH[phase])

    def step(self, beats, token_words):
        if self.status & STATUS_LOADING or not self.status & STATUS_BUSY:
            raise RuntimeError("step outside an utterance")
        params = parse_weight_stream(beats, self.vocab, self.rows)
        tokens = self.take_tokens(token_words)
        lanes = self.live.astype(np.int64)[:, None]
        trace = {"live": self.live.copy()}

        # lstm
        lstm_weights, lstm_bias = params[BLOCK_LSTM]
        operand = np.concatenate([params["embedding"], self.context, self.hidden], axis=1) * lanes
        acc = wrap32(lstm_weights @ operand.T + lstm_bias[:, None])
        gates = self._requant("LSTM", acc, LSTM_ROWS).T.reshape(HYPS, HIDDEN, 4)
        cell, hidden = cell_update(gates[..., 0], gates[..., 1], gates[..., 2], gates[..., 3], self.cell)
        trace["gates"] = gates
        trace["cell"] = cell
        trace["hidden"] = hidden

        # query
        query_weights, query_bias = params[BLOCK_QUERY]
        acc = wrap32(query_weights @ (hidden * lanes).T + query_bias[:, None])
        query = self._requant("QUERY", acc, HIDDEN)
        trace["query"] = query.T

        # score
        frames = self.frame_data
        acc = wrap32(frames @ query * lanes.T)
        scores = self._requant("SCORE", acc, self.frames)
        maximum = np.maximum(scores.max(axis=0), NEG_INF)
        exponent = expt(maximum[None, :] - scores) * lanes.T
        total = exponent.sum(axis=0)
        recip = reciprocal(total)
        weights = attention_weight(exponent, recip[None, :])
        trace.update(scores=scores.T, maximum=maximum, exponent=exponent.T, total=total,
                     reciprocal=recip, attention=weights.T)

        # context
        acc = wrap32(frames.T @ weights)
        context = self._requant("CONTEXT", acc, HIDDEN)
        trace["context"] = context.T

        # vocab
        output_weights, output_bias = params[BLOCK_OUTPUT]
        acc = wrap32(output_weights @ (hidden * lanes).T + output_bias[:, None])
        logits = self._requant("VOCAB", acc, self.vocab)
        trace["logits"] = logits.T

        # scorer
        trace["lp"] = [None] * HYPS
        words = []
        for h in range(HYPS):
            if not self.live[h]:
                continue
            token, last = tokens[h]
            m, s, z_target = log_sum_exp(logits[:, h].tolist(), token)
            lp = log_prob(m, s, z_target)
            trace["lp"][h] = lp
            self.score[h], clamped = add_score(self.score[h], lp)
            self.saturated[h] |= clamped
            self.token_range[h] |= token >= self.vocab
            self.count[h] = next_count(self.count[h])
            if last:
                words.append(score_word(h, self.score[h], self.count[h], self.saturated[h], self.token_range[h]))

        # emit
        for h in range(HYPS):
            if self.live[h] and tokens[h][1]:
                self.live[h] = False
        self.hidden = hidden
        self.cell = cell
        self.context = context.T.copy()
        self.step_count += 1
        if not self.live.any():
            self.status &= ~STATUS_BUSY
        self.trace.append(trace)
        return words


# cases

def case_tokens(words, step):
    base = CASE_TOKEN_BASE + HYPS * step
    return [w & ~TOKEN_SEND for w in words[base:base + HYPS] if w & TOKEN_SEND]


def run_case(case, rows=4, calibrate=None):
    engine = Engine(rows)
    engine.write(REG_FRAMES, case["frames"])
    engine.write(REG_VOCAB, case["vocab"])
    engine.write(REG_LIVE, case["live"])
    for phase, register in zip(PHASES, case["rq"]):
        engine.write(REG_RQ[phase], 0 if register is None else register)
    engine.write(REG_CONTROL, 1)
    for phase, register in zip(PHASES, case["rq"]):
        if register is None:
            engine.rq[phase] = None
    engine.calibrate = calibrate
    engine.load_frames(frame_stream(case["seed"], engine.frames))
    words = []
    for step in range(case["steps"]):
        stream = weight_stream(case["seed"], step, engine.vocab, rows)
        words += engine.step(stream, case["tokens"][step])
    if engine.status & STATUS_BUSY:
        raise RuntimeError("hypotheses still live after the last step")
    return words, engine


def encode_case(case, rows, expected):
    words = [0] * CASE_WORDS
    words[0:6] = [CASE_TAG, case["frames"], case["vocab"], case["live"], case["seed"], case["steps"]]
    words[6:11] = case["rq"]
    words[11] = rows
    words[12] = len(expected)
    for step, tokens in enumerate(case["tokens"]):
        for word in tokens:
            words[CASE_TOKEN_BASE + HYPS * step + ((word >> 16) & 7)] = word | TOKEN_SEND
    for e, word in enumerate(expected):
        words[CASE_SCORE_BASE + 2 * e] = word & MASK32
        words[CASE_SCORE_BASE + 2 * e + 1] = word >> 32
    return words


def decode_case(words):
    if len(words) != CASE_WORDS or words[0] != CASE_TAG:
        raise ValueError("not a case file")
    case = {"frames": words[1], "vocab": words[2], "live": words[3], "seed": words[4], "steps": words[5],
            "rq": list(words[6:11])}
    case["tokens"] = [case_tokens(words, step) for step in range(case["steps"])]
    expected = [words[CASE_SCORE_BASE + 2 * e] | (words[CASE_SCORE_BASE + 2 * e + 1] << 32)
                for e in range(words[12])]
    return case, words[11], expected


def read_case_file(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    return [int(line, 16) for line in lines]
