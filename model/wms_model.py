import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from av1_tables import DIV_LUT, WARPED_FILTERS

WARPEDMODEL_PREC_BITS = 16
LS_MV_MAX = 256
DIV_LUT_BITS = 8
DIV_LUT_PREC_BITS = 14
NONDIAG_CLAMP = 8192
TRANS_CLAMP = 1 << 23
WARP_PARAM_REDUCE_BITS = 6
WARPEDPIXEL_PREC_SHIFTS = 64
WARPEDDIFF_PREC_BITS = 10
INTER_ROUND0 = 3
INTER_ROUND1 = 11

ONE = 1 << WARPEDMODEL_PREC_BITS
PAIR_LIMIT = 2048
MAX_PAIRS = 8
TILE_SIZE = 128
FILL_BEATS = 1024
NO_DISTORTION = 0xFFFFFFFF

# ID register, low byte the revision: 1 up to release 1.4, 2 from release 1.5
ID_BASE = 0x574D5300

FILTERS = tuple(tuple(row) for row in WARPED_FILTERS)


# arithmetic helpers
def round2(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def round2_signed(x, n):
    if x >= 0:
        return round2(x, n)
    return -round2(-x, n)


def floor_log2(x):
    return x.bit_length() - 1


def clip3(low, high, x):
    if x < low:
        return low
    if x > high:
        return high
    return x


def resolve_divisor(d):
    n = floor_log2(abs(d))
    e = abs(d) - (1 << n)
    if n > DIV_LUT_BITS:
        f = round2(e, n - DIV_LUT_BITS)
    else:
        f = e << (DIV_LUT_BITS - n)
    div_shift = n + DIV_LUT_PREC_BITS
    div_factor = -DIV_LUT[f] if d < 0 else DIV_LUT[f]
    return div_shift, div_factor


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# job framing
def decode_job(beats):
    end = None
    for index, (_, last) in enumerate(beats):
        if last:
            end = index
            break
    if end is None:
        raise ValueError("job has no beat with last set")
    if end != len(beats) - 1:
        raise ValueError("beats follow the last beat of the job")

    header = beats[0][0]
    job = {
        "x": header & 0xFFFF,
        "y": (header >> 16) & 0xFFFF,
        "wcode": (header >> 32) & 0x3,
        "hcode": (header >> 34) & 0x3,
        "npairs": (header >> 36) & 0xF,
        "tag": (header >> 48) & 0xFFFF,
        "mvx": 0,
        "mvy": 0,
        "pairs": [],
    }
    job["w"] = 8 << job["wcode"]
    job["h"] = 8 << job["hcode"]

    if len(beats) > 1:
        motion = beats[1][0]
        job["mvx"] = to_signed(motion, 16)
        job["mvy"] = to_signed(motion >> 16, 16)

    for data, _ in beats[2:]:
        job["pairs"].append(tuple(to_signed(data >> (16 * k), 16) for k in range(4)))

    job["malformed"] = job["npairs"] > MAX_PAIRS or end != 1 + job["npairs"]
    return job


def encode_job(x, y, wcode, hcode, tag, mvx, mvy, pairs, npairs=None):
    if npairs is None:
        npairs = len(pairs)
    header = (x & 0xFFFF) | (y & 0xFFFF) << 16 | (wcode & 3) << 32 | (hcode & 3) << 34
    header |= (npairs & 0xF) << 36 | (tag & 0xFFFF) << 48
    words = [header, (mvx & 0xFFFF) | (mvy & 0xFFFF) << 16]
    for pair in pairs:
        word = 0
        for k, value in enumerate(pair):
            word |= (value & 0xFFFF) << (16 * k)
        words.append(word)
    return [(word, int(index == len(words) - 1)) for index, word in enumerate(words)]


# tile and source framing
def tile_from_fill(beats):
    if len(beats) != 1024:
        raise ValueError("a fill has 1024 beats, got %d" % len(beats))
    tile = [[0] * TILE_SIZE for _ in range(TILE_SIZE)]
    for k, data in enumerate(beats):
        row = tile[k // 8]
        base = 16 * (k % 8)
        for i in range(16):
            row[base + i] = (data >> (8 * i)) & 0xFF
    return tile


def fill_from_tile(tile):
    beats = []
    for k in range(1024):
        row = tile[k // 8]
        base = 16 * (k % 8)
        data = 0
        for i in range(16):
            data |= (row[base + i] & 0xFF) << (8 * i)
        beats.append(data)
    return beats


def _load_positions(w, h):
    # sample i of every beat maps to (row, column) of the block
    positions = []
    if w == 8:
        for k in range(h // 2):
            positions.append([(2 * k + i // 8, i % 8) for i in range(16)])
    else:
        per_row = w // 16
        for k in range(h * per_row):
            row = k // per_row
            base = 16 * (k % per_row)
            positions.append([(row, base + i) for i in range(16)])
    return positions


def src_from_load(beats, w, h):
    positions = _load_positions(w, h)
    if len(beats) != len(positions):
        raise ValueError("a %dx%d source load has %d beats, got %d" % (w, h, len(positions), len(beats)))
    src = [[0] * w for _ in range(h)]
    for data, places in zip(beats, positions):
        for i, (row, col) in enumerate(places):
            src[row][col] = (data >> (8 * i)) & 0xFF
    return src


def source_beats(w, h):
    return w * h // 16


# framing flags
# a stream's arguments are the indices of its beats that carry the last flag
def framing_error(last_beats, beats):
    return set(last_beats) != {beats - 1}


def tile_error(fill_last_beats):
    return framing_error(fill_last_beats, FILL_BEATS)


def source_error(src_last_beats, w, h):
    return framing_error(src_last_beats, source_beats(w, h))


class FramingFlags:
    # flag registers of both buffers, as the controller reads them at take_job
    def __init__(self):
        self.reset()

    def reset(self):
        self.tile = [False, False]
        self.source = False

    def fill_beat(self, half, index, last):
        if bool(last) != (index == FILL_BEATS - 1):
            self.tile[half] = True

    def release(self, half):
        self.tile[half] = False

    def source_beat(self, index, final, last):
        if bool(last) != (index == final):
            self.source = True

    def source_release(self):
        self.source = False

    def take(self, half):
        return self.tile[half], self.source


def load_from_src(src, w, h):
    beats = []
    for places in _load_positions(w, h):
        data = 0
        for i, (row, col) in enumerate(places):
            data |= (src[row][col] & 0xFF) << (8 * i)
        beats.append(data)
    return beats


# least squares fit
def ls_product(a, b):
    return ((a * b) >> 2) + (a + b)


def fit(job):
    w = job["w"]
    h = job["h"]
    offset_x = 8 * (w // 2 - 1)
    offset_y = 8 * (h // 2 - 1)
    a00 = a01 = a11 = 0
    bx0 = bx1 = by0 = by1 = 0

    for sx, sy, dx, dy in job["pairs"]:
        if not (-PAIR_LIMIT <= sx < PAIR_LIMIT and -PAIR_LIMIT <= sy < PAIR_LIMIT):
            continue
        sx_c = sx - offset_x
        sy_c = sy - offset_y
        dx_c = dx - offset_x - job["mvx"]
        dy_c = dy - offset_y - job["mvy"]
        if abs(sx_c - dx_c) >= LS_MV_MAX or abs(sy_c - dy_c) >= LS_MV_MAX:
            continue
        a00 += ls_product(sx_c, sx_c) + 8
        a01 += ls_product(sx_c, sy_c) + 4
        a11 += ls_product(sy_c, sy_c) + 8
        bx0 += ls_product(sx_c, dx_c) + 8
        bx1 += ls_product(sy_c, dx_c) + 4
        by0 += ls_product(sx_c, dy_c) + 4
        by1 += ls_product(sy_c, dy_c) + 8

    sums = {"a00": a00, "a01": a01, "a11": a11, "bx0": bx0, "bx1": bx1, "by0": by0, "by1": by1}
    det = a00 * a11 - a01 * a01
    if det == 0:
        return {"p2": ONE, "p3": 0, "p4": 0, "p5": ONE, "no_fit": True, "det": 0, "sums": sums}

    div_shift, div_factor = resolve_divisor(det)
    div_shift -= WARPEDMODEL_PREC_BITS
    if div_shift < 0:
        div_factor <<= -div_shift
        div_shift = 0

    def nondiag(v):
        return clip3(-NONDIAG_CLAMP + 1, NONDIAG_CLAMP - 1, round2_signed(v * div_factor, div_shift))

    def diag(v):
        return clip3(ONE - NONDIAG_CLAMP + 1, ONE + NONDIAG_CLAMP - 1, round2_signed(v * div_factor, div_shift))

    return {
        "p2": diag(a11 * bx0 - a01 * bx1),
        "p3": nondiag(-a01 * bx0 + a00 * bx1),
        "p4": nondiag(a11 * by0 - a01 * by1),
        "p5": diag(-a01 * by0 + a00 * by1),
        "no_fit": False,
        "det": det,
        "sums": sums,
    }


# candidate setup
def block_middle(job):
    return job["x"] + job["w"] // 2 - 1, job["y"] + job["h"] // 2 - 1


def setup(job, p2, p3, p4, p5):
    mid_x, mid_y = block_middle(job)
    vx = job["mvx"] * (1 << (WARPEDMODEL_PREC_BITS - 3)) - (mid_x * (p2 - ONE) + mid_y * p3)
    vy = job["mvy"] * (1 << (WARPEDMODEL_PREC_BITS - 3)) - (mid_x * p4 + mid_y * (p5 - ONE))
    model = {
        "p0": clip3(-TRANS_CLAMP, TRANS_CLAMP - 1, vx),
        "p1": clip3(-TRANS_CLAMP, TRANS_CLAMP - 1, vy),
        "p2": p2,
        "p3": p3,
        "p4": p4,
        "p5": p5,
        "alpha": 0,
        "beta": 0,
        "gamma": 0,
        "delta": 0,
        "in_range": True,
        "valid": False,
    }

    low = ONE - NONDIAG_CLAMP + 1
    high = ONE + NONDIAG_CLAMP - 1
    if not (low <= p2 <= high and low <= p5 <= high):
        model["in_range"] = False
    if not (-NONDIAG_CLAMP < p3 < NONDIAG_CLAMP and -NONDIAG_CLAMP < p4 < NONDIAG_CLAMP):
        model["in_range"] = False
    if not model["in_range"]:
        return model

    alpha0 = clip3(-32768, 32767, p2 - ONE)
    beta0 = clip3(-32768, 32767, p3)
    div_shift, div_factor = resolve_divisor(p2)
    v = p4 << WARPEDMODEL_PREC_BITS
    gamma0 = clip3(-32768, 32767, round2_signed(v * div_factor, div_shift))
    w = p3 * p4
    delta0 = clip3(-32768, 32767, p5 - round2_signed(w * div_factor, div_shift) - ONE)
    for name, value in (("alpha", alpha0), ("beta", beta0), ("gamma", gamma0), ("delta", delta0)):
        model[name] = round2_signed(value, WARP_PARAM_REDUCE_BITS) << WARP_PARAM_REDUCE_BITS

    model["valid"] = (
        4 * abs(model["alpha"]) + 7 * abs(model["beta"]) < ONE
        and 4 * abs(model["gamma"]) + 4 * abs(model["delta"]) < ONE
    )
    return model


# block warp
def tile_origin(job):
    tile_x = job["x"] + (job["mvx"] >> 3) + job["w"] // 2 - 64
    tile_y = job["y"] + (job["mvy"] >> 3) + job["h"] // 2 - 64
    return tile_x, tile_y


def warp_subblock(tile, tile_x, tile_y, model, src_x, src_y):
    dst_x = model["p2"] * src_x + model["p3"] * src_y + model["p0"]
    dst_y = model["p4"] * src_x + model["p5"] * src_y + model["p1"]
    ix4 = dst_x >> WARPEDMODEL_PREC_BITS
    sx4 = dst_x & (ONE - 1)
    iy4 = dst_y >> WARPEDMODEL_PREC_BITS
    sy4 = dst_y & (ONE - 1)
    alpha = model["alpha"]
    beta = model["beta"]
    gamma = model["gamma"]
    delta = model["delta"]

    col_base = ix4 - 7 - tile_x
    row_base = iy4 - 7 - tile_y
    last = TILE_SIZE - 1
    clamped = col_base < 0 or col_base + 14 > last or row_base < 0 or row_base + 14 > last
    cols = [clip3(0, last, col_base + k) for k in range(15)]

    # horizontal pass
    intermediate = []
    for r in range(15):
        line = tile[clip3(0, last, row_base + r)]
        s = [line[c] for c in cols]
        base = sx4 + beta * (r - 7) + (1 << (WARPEDDIFF_PREC_BITS - 1))
        out = []
        for j in range(8):
            t = FILTERS[((base + alpha * (j - 4)) >> WARPEDDIFF_PREC_BITS) + WARPEDPIXEL_PREC_SHIFTS]
            total = (t[0] * s[j] + t[1] * s[j + 1] + t[2] * s[j + 2] + t[3] * s[j + 3]
                     + t[4] * s[j + 4] + t[5] * s[j + 5] + t[6] * s[j + 6] + t[7] * s[j + 7])
            out.append((total + (1 << (INTER_ROUND0 - 1))) >> INTER_ROUND0)
        intermediate.append(out)

    # vertical pass
    columns = list(zip(*intermediate))
    pred = []
    for i in range(8):
        base = sy4 + delta * (i - 4) + (1 << (WARPEDDIFF_PREC_BITS - 1))
        out = []
        for j in range(8):
            t = FILTERS[((base + gamma * (j - 4)) >> WARPEDDIFF_PREC_BITS) + WARPEDPIXEL_PREC_SHIFTS]
            s = columns[j]
            total = (t[0] * s[i] + t[1] * s[i + 1] + t[2] * s[i + 2] + t[3] * s[i + 3]
                     + t[4] * s[i + 4] + t[5] * s[i + 5] + t[6] * s[i + 6] + t[7] * s[i + 7])
            out.append(clip3(0, 255, (total + (1 << (INTER_ROUND1 - 1))) >> INTER_ROUND1))
        pred.append(out)
    return pred, clamped


def block_distortion(job, tile, src, model):
    tile_x, tile_y = tile_origin(job)
    sse = 0
    clamped = False
    for i8 in range(job["h"] // 8):
        for j8 in range(job["w"] // 8):
            src_x = job["x"] + 8 * j8 + 4
            src_y = job["y"] + 8 * i8 + 4
            pred, sub_clamped = warp_subblock(tile, tile_x, tile_y, model, src_x, src_y)
            clamped = clamped or sub_clamped
            for i in range(8):
                src_row = src[8 * i8 + i]
                pred_row = pred[i]
                for j in range(8):
                    diff = pred_row[j] - src_row[8 * j8 + j]
                    sse += diff * diff
    return sse, clamped


# search
def perturb(centre, c, step):
    params = [centre["p2"], centre["p3"], centre["p4"], centre["p5"]]
    params[c // 2] += step if c % 2 else -step
    return params


def search(job, start, tile, src, steps, init_step):
    trace = {"job": job, "start": None, "candidates": []}
    centre = setup(job, start["p2"], start["p3"], start["p4"], start["p5"])
    centre_sse = None
    centre_clamped = False
    scored = 0
    if centre["valid"]:
        centre_sse, centre_clamped = block_distortion(job, tile, src, centre)
        scored += 1
    trace["start"] = dict(centre, no_fit=start["no_fit"], sse=centre_sse, clamped=centre_clamped)
    trace["candidates"].append({"id": 0, "level": -1, "valid": centre["valid"], "sse": centre_sse,
                                "clamped": centre_clamped, "model": centre})

    for level in range(steps):
        step = init_step >> level
        best = None
        for c in range(8):
            model = setup(job, *perturb(centre, c, step))
            sse = None
            clamped = False
            if model["valid"]:
                sse, clamped = block_distortion(job, tile, src, model)
                scored += 1
                if best is None or sse < best[1]:
                    best = (model, sse, clamped)
            trace["candidates"].append({"id": 1 + 8 * level + c, "level": level, "valid": model["valid"],
                                        "sse": sse, "clamped": clamped, "model": model})
        if best is not None and (centre_sse is None or best[1] < centre_sse):
            centre, centre_sse, centre_clamped = best

    found = centre_sse is not None
    trace["result"] = result_word(
        tag=job["tag"],
        scored=scored,
        valid=found,
        no_fit=start["no_fit"],
        clamped=centre_clamped,
        distortion=centre_sse if found else NO_DISTORTION,
        params=[centre["p0"], centre["p1"], centre["p2"], centre["p3"], centre["p4"], centre["p5"]],
    )
    return trace


def trace_job(beats, tile, src, steps, init_step, tile_error=False, source_error=False):
    job = decode_job(beats)
    if job["malformed"]:
        result = result_word(tag=job["tag"], malformed=True)
        return {"job": job, "start": None, "candidates": [],
                "result": with_flags(result, tile_error, source_error)}
    trace = search(job, fit(job), tile, src, steps, init_step)
    trace["result"] = with_flags(trace["result"], tile_error, source_error)
    return trace


def run_job(beats, tile, src, steps, init_step, tile_error=False, source_error=False):
    return trace_job(beats, tile, src, steps, init_step, tile_error, source_error)["result"]


# result word
# the framing flags default to off, which gives the words of the releases before revision 2
def result_word(tag, scored=0, valid=False, no_fit=False, clamped=False, malformed=False,
                distortion=NO_DISTORTION, params=(0, 0, 0, 0, 0, 0), tile_error=False, source_error=False):
    word = (tag & 0xFFFF) | (scored & 0xFF) << 16
    word |= int(valid) << 24 | int(no_fit) << 25 | int(clamped) << 26 | int(malformed) << 27
    word |= int(tile_error) << 28 | int(source_error) << 29
    word |= (distortion & 0xFFFFFFFF) << 32
    for k, value in enumerate(params):
        word |= (value & 0xFFFFFFFF) << (64 + 32 * k)
    return word


def with_flags(word, tile_error, source_error):
    return (word & ~(3 << 28)) | int(tile_error) << 28 | int(source_error) << 29


def id_value(revision=1):
    return ID_BASE | revision


def decode_result(word, revision=1):
    fields = {
        "tag": word & 0xFFFF,
        "scored": (word >> 16) & 0xFF,
        "valid": bool((word >> 24) & 1),
        "no_fit": bool((word >> 25) & 1),
        "clamped": bool((word >> 26) & 1),
        "malformed": bool((word >> 27) & 1),
        "zero_bits": (word >> 28) & 0xF,
        "distortion": (word >> 32) & 0xFFFFFFFF,
    }
    if revision >= 2:
        fields["tile_error"] = bool((word >> 28) & 1)
        fields["source_error"] = bool((word >> 29) & 1)
        fields["zero_bits"] = (word >> 30) & 0x3
    for k, name in enumerate(("p0", "p1", "p2", "p3", "p4", "p5")):
        fields[name] = to_signed(word >> (64 + 32 * k), 32)
    return fields
