import math
import random
from collections import deque
from dataclasses import dataclass, field
from operator import mul

# SIZES
TEMPLATE_BEATS = 109
SEARCH_BEATS = 1764
TEMPLATE_KIND = 8
REGION = 21
OUTPUT = 17
POSITIONS = OUTPUT * OUTPUT
TAPS = 25
CHANNELS = 64
OUTPUT_CHANNELS = 30
ANCHORS = 5
KEPT = 8
WEIGHT_WORDS = 128
BIAS_WORD = 120

# REGISTER MAP
ID = 0x000
STATUS = 0x004
CTRL = 0x010
CORE = 0x014
STRIDE = 0x020
PW_SHIFT = 0x024
PEN_K = 0x028
WIN_INF = 0x02C
ANCHOR = 0x040
WEIGHT = 0x800
ID_VALUE = 0x52504E01
RESET_ANCHORS = ((1792, 576), (1408, 704), (1024, 1024), (704, 1408), (576, 1792))


@dataclass(frozen=True)
class Config:
    stride: int = 8
    pw_shift: int = 6
    pen_k: int = 16
    win_inf: int = 107
    anchors: tuple = RESET_ANCHORS


# FIELD HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def lanes(word, count=16, bits=8):
    return [signed(word >> (bits * i), bits) for i in range(count)]


def join_lanes(values, bits=8):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


# TABLES
SIG = [round_half_away(min(255.0, 256 / (1 + math.exp(-n / 4)))) for n in range(32)]
E = [round_half_away(256 * 2 ** (i / 16)) for i in range(16)]
L = [round_half_away(256 * math.log2(1 + i / 16)) for i in range(16)]
HANN = [round_half_away(256 * (0.5 - 0.5 * math.cos(2 * math.pi * i / 16))) for i in range(17)]


def log2(x):
    if x == 0:
        return 0
    b = x.bit_length() - 1
    f = ((x << 4) >> b) & 15
    return 256 * b + L[f]


def exp2(t):
    assert -2048 <= t <= 2047
    b = t >> 8
    f = t & 255
    return E[f >> 4] << b if b >= 0 else E[f >> 4] >> -b


# CORRELATION
TAP_OFFSETS = [ky * REGION + kx for ky in range(5) for kx in range(5)]
POSITION_BASES = [oy * REGION + ox for oy in range(OUTPUT) for ox in range(OUTPUT)]


def channels_by_word(words, count):
    columns = [[0] * count for _ in range(CHANNELS)]
    for k, word in enumerate(words):
        index, group = divmod(k, 4)
        for i, value in enumerate(lanes(word)):
            columns[16 * group + i][index] = value
    return columns


def correlate(search_words, template_words):
    search = channels_by_word(search_words, REGION * REGION)
    template = channels_by_word(template_words, TAPS)
    acc = []
    for c in range(CHANNELS):
        column = search[c]
        taps = list(zip(TAP_OFFSETS, template[c]))
        acc.append([sum(column[base + offset] * tap for offset, tap in taps) for base in POSITION_BASES])
    return acc


# REQUANTIZATION
def requantize(acc, requant):
    plane = [[0] * CHANNELS for _ in range(POSITIONS)]
    for c, (multiplier, shift) in enumerate(requant):
        rounding = 1 << (shift - 1) if shift > 0 else 0
        for p, value in enumerate(acc[c]):
            plane[p][c] = clamp((value * multiplier + rounding) >> shift, -128, 127)
    return plane


# POINTWISE
def pointwise(plane, weights, biases, pw_shift):
    return [[clamp((biases[o] + sum(map(mul, row, weights[o]))) >> pw_shift, -32768, 32767)
             for o in range(OUTPUT_CHANNELS)] for row in plane]


def unpack_weights(words):
    weights = [[] for _ in range(OUTPUT_CHANNELS)]
    for o in range(OUTPUT_CHANNELS):
        for g in range(4):
            weights[o].extend(lanes(words[4 * o + g]))
    biases = []
    for j in range(WEIGHT_WORDS - BIAS_WORD):
        biases.extend(signed(word, 20) for word in lanes(words[BIAS_WORD + j], 4, 32))
    return weights, biases[:OUTPUT_CHANNELS]


# ANCHOR DECODE
def size_and_ratio(w, h):
    pad = (w + h) >> 1
    return log2(w + pad) + log2(h + pad), log2(w) - log2(h)


def decode_anchor(v, a, ox, oy, prev_box, config):
    background, foreground, dx, dy, dw, dh = v[6 * a:6 * a + 6]
    pcx, pcy, pw, ph = prev_box
    anchor_w, anchor_h = config.anchors[a]

    # score
    d = foreground - background
    n = min(abs(d) >> 6, 31)
    score = SIG[n] if d >= 0 else 256 - SIG[n]

    # box
    cx = clamp(pcx + (((ox - 8) * config.stride) << 4) + ((dx * anchor_w) >> 8), 0, 65535)
    cy = clamp(pcy + (((oy - 8) * config.stride) << 4) + ((dy * anchor_h) >> 8), 0, 65535)
    w = min((anchor_w * exp2(clamp((dw * 369) >> 8, -2048, 2047))) >> 8, 4095)
    h = min((anchor_h * exp2(clamp((dh * 369) >> 8, -2048, 2047))) >> 8, 4095)

    # scale and aspect penalty
    size, ratio = size_and_ratio(w, h)
    prev_size, prev_ratio = size_and_ratio(pw, ph)
    change = min((abs(size - prev_size) >> 1) + abs(ratio - prev_ratio), 2047)
    q = exp2(change) - 256
    e = min((q * config.pen_k) >> 8, 2048)
    pscore = (score * exp2(-e)) >> 8

    # cosine window
    window = (HANN[ox] * HANN[oy]) >> 8
    final = pscore * (256 - config.win_inf) + window * config.win_inf
    return final, (cx, cy, w, h)


def score_anchors(v, prev_box, config):
    candidates = []
    for p, row in enumerate(v):
        oy, ox = divmod(p, OUTPUT)
        for a in range(ANCHORS):
            candidates.append(decode_anchor(row, a, ox, oy, prev_box, config))
    return candidates


# SORTER
def sort_insert(kept, final, number, box):
    for i, entry in enumerate(kept):
        if final > entry[0]:
            kept.insert(i, (final, number, box))
            del kept[KEPT:]
            return
    if len(kept) < KEPT:
        kept.append((final, number, box))


def best_eight(candidates):
    kept = []
    for number, (final, box) in enumerate(candidates):
        sort_insert(kept, final, number, box)
    return kept


# PROPOSAL BEAT
def pack_proposal(final, box):
    cx, cy, w, h = box
    return cx | cy << 16 | w << 32 | h << 44 | (final >> 8) << 56


def unpack_proposal(beat):
    return beat & 0xFFFF, beat >> 16 & 0xFFFF, beat >> 32 & 0xFFF, beat >> 44 & 0xFFF, beat >> 56


def proposal_stream(target, beats):
    return [(beat, int(i == len(beats) - 1), target) for i, beat in enumerate(beats)]


# WHOLE FRAME
def frame(search_words, template_words, requant, prev_box, config, weights, biases):
    plane = requantize(correlate(search_words, template_words), requant)
    v = pointwise(plane, weights, biases, config.pw_shift)
    kept = best_eight(score_anchors(v, prev_box, config))
    return [pack_proposal(final, box) for final, _, box in kept], kept[0][2]


# PACKET BUILDERS
def template_tuser(target):
    return TEMPLATE_KIND | target


def search_tuser(target):
    return target


def template_packet(taps, requant, box):
    words = [join_lanes(taps[k][16 * g:16 * g + 16]) for k in range(TAPS) for g in range(4)]
    for j in range(8):
        words.append(join_lanes([(m & 0xFF) | (s & 31) << 8 for m, s in requant[8 * j:8 * j + 8]], 16))
    cx, cy, w, h = box
    words.append(cx | cy << 16 | w << 32 | h << 48)
    return words


def search_packet(region):
    rows = [cell for row in region for cell in row] if len(region) == REGION else region
    return [join_lanes(rows[p][16 * g:16 * g + 16]) for p in range(REGION * REGION) for g in range(4)]


def weight_words(weights, biases):
    words = [join_lanes(weights[o][16 * g:16 * g + 16]) for o in range(OUTPUT_CHANNELS) for g in range(4)]
    fields = [bias & 0xFFFFF for bias in biases] + [0] * (32 - len(biases))
    words += [join_lanes(fields[4 * j:4 * j + 4], 32) for j in range(8)]
    return words


def weight_writes(words):
    return [(WEIGHT + 16 * w + 4 * q, word >> (32 * q) & 0xFFFFFFFF) for w, word in enumerate(words) for q in range(4)]


# HEAD STATE
@dataclass
class FrameJob:
    target: int
    search: list
    template: list
    requant: list
    count: int = 0
    epoch: int = 0
    beats: list = field(default_factory=list)
    best_box: tuple = None
    written_back: bool = False


class RpnHead:
    def __init__(self, weight_memory=None):
        self.memory = list(weight_memory) if weight_memory else [0] * WEIGHT_WORDS
        self.templates = [[0] * (TEMPLATE_BEATS - 1) for _ in range(8)]
        self.staging = [0] * 4
        self.lanes_written = set()
        self.in_reset = False
        self.epoch = 0
        self.pslverr = 0
        self.core_reset()

    # resets
    def core_reset(self):
        self.core_reset_assert()
        self.core_reset_release()

    def core_reset_assert(self):
        self.in_reset = True
        self.epoch += 1
        self.template_valid = [False] * 8
        self.acquisitions = [0] * 8
        self.boxes = [(0, 0, 0, 0)] * 8
        self.staged = Config()
        self.active = Config()
        self.commit_pending = False
        self.hold = False
        self.drop_count = 0
        self.staging = [0] * 4
        self.lanes_written = set()
        self.frames = deque()
        self.open_packet = None
        self.biases = [0] * OUTPUT_CHANNELS
        self.bias_reload = True

    def core_reset_release(self):
        self.in_reset = False

    def apb_reset(self):
        pass

    # apb
    def _core_address(self, addr):
        return addr in (CTRL, CORE, STRIDE, PW_SHIFT, PEN_K, WIN_INF) or ANCHOR <= addr < ANCHOR + 4 * ANCHORS

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        self.pslverr = int(self.in_reset and (self._core_address(addr) or addr >= WEIGHT))
        if self.pslverr:
            return 1

        # weight window
        if addr >= WEIGHT:
            word, lane = (addr - WEIGHT) >> 4, (addr >> 2) & 3
            self.staging[lane] = data
            if lane < 3:
                self.lanes_written.add(lane)
                return 0
            complete = len(self.lanes_written) == 3
            self.lanes_written = set()
            if not complete:
                self.pslverr = 1
                return 1
            self.memory[word] = join_lanes(self.staging, 32)
            self.bias_reload = True
            return 0

        # configuration
        staged = self.staged
        if addr == CTRL:
            self.commit_pending |= bool(data & 1)
            self.hold = bool(data & 2)
        elif addr == STRIDE:
            self.staged = Config(data & 0xFF, staged.pw_shift, staged.pen_k, staged.win_inf, staged.anchors)
        elif addr == PW_SHIFT:
            self.staged = Config(staged.stride, data & 0xF, staged.pen_k, staged.win_inf, staged.anchors)
        elif addr == PEN_K:
            self.staged = Config(staged.stride, staged.pw_shift, data & 0xFFFF, staged.win_inf, staged.anchors)
        elif addr == WIN_INF:
            self.staged = Config(staged.stride, staged.pw_shift, staged.pen_k, data & 0xFF, staged.anchors)
        elif ANCHOR <= addr < ANCHOR + 4 * ANCHORS:
            anchors = list(staged.anchors)
            anchors[(addr - ANCHOR) >> 2] = (data & 0xFFF, data >> 16 & 0xFFF)
            self.staged = Config(staged.stride, staged.pw_shift, staged.pen_k, staged.win_inf, tuple(anchors))
        return 0

    def apb_read(self, addr):
        addr &= 0xFFC
        self.pslverr = int(self.in_reset and self._core_address(addr))
        if self.pslverr:
            return 0
        staged = self.staged
        if addr == ID:
            return ID_VALUE
        if addr == STATUS:
            return int(self.in_reset)
        if addr == CTRL:
            return int(self.hold) << 1
        if addr == CORE:
            valid = sum(1 << t for t in range(8) if self.template_valid[t])
            return int(self.commit_pending) | int(self.hold) << 1 | valid << 8 | self.drop_count << 24
        if addr == STRIDE:
            return staged.stride
        if addr == PW_SHIFT:
            return staged.pw_shift
        if addr == PEN_K:
            return staged.pen_k
        if addr == WIN_INF:
            return staged.win_inf
        if ANCHOR <= addr < ANCHOR + 4 * ANCHORS:
            anchor_w, anchor_h = staged.anchors[(addr - ANCHOR) >> 2]
            return anchor_w | anchor_h << 16
        return 0

    # ingress
    def beat(self, data, last, user):
        if self.in_reset:
            raise RuntimeError("s_axis_tready is low while the core is in reset")
        if self.open_packet is None:
            self.open_packet = (user & 15, [])
            if user & TEMPLATE_KIND:
                self.template_valid[user & 7] = False
        user, words = self.open_packet
        words.append(data)
        if last:
            self.open_packet = None
            self._complete(user, words)

    def packet(self, tuser, beats, tlast=None):
        if tlast is None:
            tlast = [0] * (len(beats) - 1) + [1]
        if len(tlast) != len(beats):
            raise ValueError("tlast needs one entry a beat")
        for data, last in zip(beats, tlast):
            self.beat(data, last, tuser)

    def _drop(self):
        self.drop_count = min(self.drop_count + 1, 255)

    def _complete(self, user, words):
        target = user & 7
        if user & TEMPLATE_KIND:
            if len(words) != TEMPLATE_BEATS:
                self._drop()
                return
            self.templates[target] = words[:TEMPLATE_BEATS - 1]
            box = words[-1]
            self.boxes[target] = (box & 0xFFFF, box >> 16 & 0xFFFF, box >> 32 & 0xFFF, box >> 48 & 0xFFF)
            self.acquisitions[target] += 1
            self.template_valid[target] = True
            return
        if len(words) != SEARCH_BEATS or not self.template_valid[target]:
            self._drop()
            return
        stored = self.templates[target]
        requant = [(word >> (16 * n) & 0xFF, word >> (16 * n + 8) & 31) for word in stored[100:108] for n in range(8)]
        self.frames.append(FrameJob(target, list(words), stored[:100], requant))

    def pending_frames(self):
        return len(self.frames)

    # frame phases
    def frame_start(self):
        if not self.frames:
            raise RuntimeError("no frame is queued")
        if self.hold:
            raise RuntimeError("HOLD holds the pointwise phase")
        if self.commit_pending:
            self.active = self.staged
            self.commit_pending = False
        if self.bias_reload:
            self.biases = unpack_weights(self.memory)[1]
            self.bias_reload = False
        job = self.frames.popleft()
        job.count = self.acquisitions[job.target]
        job.epoch = self.epoch
        weights = unpack_weights(self.memory)[0]
        job.beats, job.best_box = frame(job.search, job.template, job.requant, self.boxes[job.target],
                                        self.active, weights, self.biases)
        return job

    def frame_finish(self, job):
        if job.epoch != self.epoch:
            raise RuntimeError("the frame was cleared by a core reset")
        job.written_back = self.acquisitions[job.target] == job.count
        if job.written_back:
            self.boxes[job.target] = job.best_box
        return job.target, job.beats

    def run_next_frame(self):
        return self.frame_finish(self.frame_start())


# STIMULUS
FEATURE_SIGMA = 30
MULTIPLIER_RANGE = (128, 224)
REQUANT_SHIFT = 15
CLASS_WEIGHT = 4
REGRESSION_WEIGHT = 4
DISTRACTORS = 3


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def feature(self, sigma=FEATURE_SIGMA):
        return clamp(round(self.random.gauss(0, sigma)), -128, 127)

    def features(self, count, sigma=FEATURE_SIGMA):
        return [self.feature(sigma) for _ in range(count)]

    def template(self):
        taps = [self.features(CHANNELS) for _ in range(TAPS)]
        requant = [(self.random.randint(*MULTIPLIER_RANGE), REQUANT_SHIFT) for _ in range(CHANNELS)]
        anchor_w, anchor_h = self.random.choice(RESET_ANCHORS)
        scale = self.random.uniform(0.7, 1.4)
        box = (self.random.randint(4096, 61440), self.random.randint(4096, 61440),
               min(round(anchor_w * scale), 4095), min(round(anchor_h * scale), 4095))
        return taps, requant, box

    # The target is planted near the window centre, and weaker copies elsewhere act as distractors.
    def search(self, taps, at=None):
        region = [[self.features(CHANNELS) for _ in range(REGION)] for _ in range(REGION)]
        places = [(self.random.randint(0, 16), self.random.randint(0, 16), self.random.uniform(0.3, 0.7))
                  for _ in range(DISTRACTORS)]
        ox, oy = at if at else (self.random.randint(5, 11), self.random.randint(5, 11))
        for x, y, gain in places + [(ox, oy, 1.0)]:
            for k, tap in enumerate(taps):
                ky, kx = divmod(k, 5)
                cell = region[y + ky][x + kx]
                blend = 1 - gain if gain < 1 else 0.25
                region[y + ky][x + kx] = [clamp(round(gain * value + blend * noise), -128, 127)
                                          for value, noise in zip(tap, cell)]
        return region

    def weights(self):
        weights, biases = [], []
        for a in range(ANCHORS):
            for j in range(6):
                mean = (-CLASS_WEIGHT, CLASS_WEIGHT)[j] if j < 2 else 0
                spread = CLASS_WEIGHT // 2 if j < 2 else REGRESSION_WEIGHT
                weights.append([clamp(mean + self.random.randint(-spread, spread), -128, 127) for _ in range(CHANNELS)])
                biases.append(self.random.randint(-4096, 4096))
        return weights, biases
