#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# paint_model.py
# Bit-exact reference model of the paint generator
# ---------------------------------------------------------------------------

import argparse
import math
import random
import sys
import zlib

# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def signed(value, bits):
    return wrap(value, bits)


def to_fixed(value, frac_bits, total_bits):
    """Round a real number into a signed fixed-point field, checking its range."""
    raw = int(math.floor(value * (1 << frac_bits) + 0.5))
    if not -(1 << (total_bits - 1)) <= raw < (1 << (total_bits - 1)):
        raise ValueError("%r does not fit s.%d in %d bits" % (value, frac_bits, total_bits))
    return raw


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

SEED = [(2 ** 18 + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64)]

ATAN = [int(math.floor(math.atan(i / 64.0) / (2.0 * math.pi) * 65536.0 + 0.5)) for i in range(65)]

SWEEP_LINEAR = 0
SWEEP_RADIAL = 1
SWEEP_CONICAL = 2

SPREAD_PAD = 0
SPREAD_REPEAT = 1
SPREAD_REFLECT = 2

SWEEP_NAMES = {"linear": SWEEP_LINEAR, "radial": SWEEP_RADIAL, "conical": SWEEP_CONICAL}
SPREAD_NAMES = {"pad": SPREAD_PAD, "repeat": SPREAD_REPEAT, "reflect": SPREAD_REFLECT}


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------


def recip(n):
    """Return (p, y) with 1/n about y * 2^-(p + 16), for an integer n >= 1."""
    if n < 1:
        raise ValueError("recip needs n >= 1, got %d" % n)
    p = n.bit_length() - 1
    n16 = (n << (15 - p)) if p <= 15 else (n >> (p - 15))
    y0 = SEED[(n16 >> 9) & 63]
    t = (n16 * y0) >> 9
    e = (1 << 17) - t
    return p, (y0 * e) >> 10


# ---------------------------------------------------------------------------
# Span command and color beats
# ---------------------------------------------------------------------------


def decode_span(data):
    return {
        "x": data & 0xFFF,
        "y": (data >> 12) & 0xFFF,
        "length": ((data >> 24) & 0xFFF) + 1,
        "paint": (data >> 36) & 0x3F,
    }


def encode_span(x, y, length, paint, reserved=0):
    if not 1 <= length <= 4096:
        raise ValueError("span length %d out of range" % length)
    return ((reserved & 0x3FFFFF) << 42) | ((paint & 0x3F) << 36) | (((length - 1) & 0xFFF) << 24) \
        | ((y & 0xFFF) << 12) | (x & 0xFFF)


def beat_count(length):
    return (length + 3) // 4


def pack_color(red, green, blue, alpha):
    return (alpha << 48) | (blue << 32) | (green << 16) | red


def unpack_color(color):
    return [(color >> (16 * channel)) & 0xFFFF for channel in range(4)]


# ---------------------------------------------------------------------------
# Paint record
# ---------------------------------------------------------------------------


class Record:
    """A paint record as 16 fields of 32 bits (field 2i low, 2i+1 high half of word i)."""

    def __init__(self, fields=None):
        self.fields = [0] * 16 if fields is None else [f & 0xFFFFFFFF for f in fields]
        if len(self.fields) != 16:
            raise ValueError("a record has 16 fields")

    @classmethod
    def from_words(cls, words):
        fields = []
        for word in words:
            fields.append(word & 0xFFFFFFFF)
            fields.append((word >> 32) & 0xFFFFFFFF)
        return cls(fields)

    def words(self):
        return [self.fields[2 * i] | (self.fields[2 * i + 1] << 32) for i in range(8)]

    def copy(self):
        return Record(self.fields)

    # matrix, s7.24
    def m(self, row, col):
        return signed(self.fields[3 * row + col], 32)

    # gradient constants, 24-bit signed
    def k(self, index):
        return signed(self.fields[9 + index] & 0xFFFFFF, 24)

    @property
    def control(self):
        return self.fields[15]

    @property
    def sweep(self):
        kind = self.control & 3
        return SWEEP_LINEAR if kind == 3 else kind

    @property
    def spread(self):
        mode = (self.control >> 2) & 3
        return SPREAD_PAD if mode == 3 else mode

    def ramp(self, banks=16):
        return (self.control >> 4) & (3 if banks == 16 else 1)

    @property
    def projective(self):
        return (self.control >> 6) & 1

    @property
    def focal(self):
        return (self.control >> 7) & 1

    @property
    def beat_cost(self):
        return (self.control >> 8) & 15


def make_control(sweep, spread, ramp, projective=0, focal=0, cost=0):
    return (sweep & 3) | ((spread & 3) << 2) | ((ramp & 3) << 4) | ((projective & 1) << 6) \
        | ((focal & 1) << 7) | ((cost & 15) << 8)


def set_cost(record, cost):
    record.fields[15] = (record.fields[15] & ~(0xF << 8)) | ((cost & 15) << 8)


# ---------------------------------------------------------------------------
# Record construction from geometry
# ---------------------------------------------------------------------------

K0_ONE = 1 << 12
RADIAL_NEGATIVE = 1 << 23
FOCAL_LIMIT = 1.0 / 64
FIELD_LIMIT = 127.0


def compose_translate(matrix, du, dv):
    """Matrix rows (U, V, W) followed by the translation (u, v) -> (u - du, v - dv)."""
    rows = [list(r) for r in matrix]
    rows[0] = [rows[0][i] - du * rows[2][i] for i in range(3)]
    rows[1] = [rows[1][i] - dv * rows[2][i] for i in range(3)]
    return rows


def compose_rotate(matrix, cos_a, sin_a, gain):
    """Matrix rows followed by (u, v) -> gain * (u cos + v sin, -u sin + v cos)."""
    u_row, v_row, w_row = matrix
    return [[gain * (cos_a * u_row[i] + sin_a * v_row[i]) for i in range(3)],
            [gain * (cos_a * v_row[i] - sin_a * u_row[i]) for i in range(3)],
            list(w_row)]


def row_shift(row, w_row):
    """Multiple of W to take off a row whose constant does not fit s7.24 (half of it, or 0)."""
    if abs(row[2]) <= FIELD_LIMIT:
        return 0.0
    if w_row[2] == 0:
        raise ValueError("row constant %r does not fit s7.24 and W is 0 at the origin" % row[2])
    return row[2] / (2.0 * w_row[2])


def matrix_fields(matrix):
    return [to_fixed(matrix[r][c], 24, 32) & 0xFFFFFFFF for r in range(3) for c in range(3)]


def matrix_of_record(record):
    return [[record.m(r, c) / float(1 << 24) for c in range(3)] for r in range(3)]


def k_field(value, frac_bits, bits=24):
    return to_fixed(value, frac_bits, bits) & ((1 << bits) - 1)


def make_linear(matrix, p0, p1, spread, ramp, projective=0, scale=1.0):
    """Linear gradient from p0 (t = 0) to p1 (t = 1) in gradient space.

    The direction is turned onto +u and the length folded into the matrix, so that t = u
    (u = t / scale with k0 = scale). An origin constant beyond s7.24 is split with k2.
    """
    dx, dy = p1[0] - p0[0], p1[1] - p0[1]
    norm = dx * dx + dy * dy
    if norm == 0:
        raise ValueError("linear gradient with p0 == p1")
    k0 = to_fixed(scale, 12, 16)
    gain = K0_ONE / float(k0)
    length = math.sqrt(norm)
    rows = compose_rotate(compose_translate(matrix, p0[0], p0[1]), dx / length, dy / length,
                          gain / length)

    k2 = to_fixed(row_shift(rows[0], rows[2]) / gain, 16, 24)
    rows[0] = [rows[0][i] - k2 / 65536.0 * gain * rows[2][i] for i in range(3)]
    rows[1] = [rows[1][i] - row_shift(rows[1], rows[2]) * rows[2][i] for i in range(3)]
    ks = [k0 & 0xFFFF, 0, k2 & 0xFFFFFF, 0, 0, 0]
    control = make_control(SWEEP_LINEAR, spread, ramp, projective)
    return Record(matrix_fields(rows) + ks + [control])


def make_radial(matrix, c0, r0, c1, r1, spread, ramp, projective=0):
    """Two-point radial gradient, start circle (c0, r0) at t = 0, end circle (c1, r1) at t = 1.

    c0 is moved to the origin and c1 onto +u. The space is then scaled so that |a| = 1, or,
    for a focal record (|a| < 1/64), so that the centre offset is 1. For a < 0 k0 and k2 are
    negated and k4 bit 23 is set, so that b + sqrt(D) is the larger root.
    """
    cdx, cdy = c1[0] - c0[0], c1[1] - c0[1]
    dr = r1 - r0
    offset = math.hypot(cdx, cdy)
    a = offset * offset - dr * dr
    focal = 1 if abs(a) < FOCAL_LIMIT else 0
    if focal:
        if offset == 0 and dr == 0:
            raise ValueError("radial gradient with equal circles")
        gain = 1.0 / max(offset, abs(dr))
    else:
        gain = 1.0 / math.sqrt(abs(a))
    cos_a, sin_a = (cdx / offset, cdy / offset) if offset else (1.0, 0.0)
    rows = compose_rotate(compose_translate(matrix, c0[0], c0[1]), cos_a, sin_a, gain)

    sign = -1.0 if (a < 0 and not focal) else 1.0
    ks = [k_field(sign * gain * offset, 12, 16), 0, k_field(sign * gain * gain * r0 * dr, 16),
          k_field(gain * gain * r0 * r0, 16), RADIAL_NEGATIVE if sign < 0 else 0, 0]
    control = make_control(SWEEP_RADIAL, spread, ramp, projective, focal)
    return Record(matrix_fields(rows) + ks + [control])


def make_conical(matrix, centre, start_turns, turns_scale, spread, ramp, projective=0):
    """Conical sweep around centre, t = (angle - start) * scale with angles in turns."""
    start = int(math.floor((start_turns % 1.0) * 65536 + 0.5)) & 0xFFFF
    ks = [start, k_field(turns_scale, 8, 16), 0, 0, 0, 0]
    control = make_control(SWEEP_CONICAL, spread, ramp, projective)
    return Record(matrix_fields(compose_translate(matrix, centre[0], centre[1])) + ks + [control])


# ---------------------------------------------------------------------------
# Per-pixel computation
# ---------------------------------------------------------------------------


def lane_start(record, x, y, lane):
    """Start (U, V, W) of a lane, s15.24 in 40 bits."""
    x2 = 2 * (x + lane) + 1
    y2 = 2 * y + 1
    out = []
    for row in range(3):
        a, b, c = record.m(row, 0), record.m(row, 1), record.m(row, 2)
        out.append(wrap(((a * x2 + b * y2) >> 1) + c, 40))
    return tuple(out)


def lane_step(record):
    return tuple(wrap(4 * record.m(row, 0), 40) for row in range(3))


def step(start, record, n):
    return tuple(wrap(start[row] + n * 4 * record.m(row, 0), 40) for row in range(3))


def pixel_coordinates(record, column, y):
    """(U, V, W) of pixel (column, y); the same as the lane start plus n steps."""
    return lane_start(record, column, y, 0)


def shift_right(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def perspective(big_u, big_v, big_w, projective):
    """Returns (u, v, void) with u, v s7.16."""
    if not projective:
        return sat24(big_u >> 8), sat24(big_v >> 8), 0
    if big_w <= 0:
        return 0, 0, 1
    p, y = recip(big_w)
    shift = p - 12
    return sat24(shift_right((big_u >> 12) * y, shift)), sat24(shift_right((big_v >> 12) * y, shift)), 0


def sweep(kind, focal, ks, u, v):
    """Returns (t, void); t is s15.16 wrapped to 32 bits, ks are the six k fields."""
    if kind == 3:
        kind = SWEEP_LINEAR
    if kind == SWEEP_CONICAL:
        start = ks[0] & 0xFFFF
        scale = signed(ks[1] & 0xFFFF, 16)
        return wrap(((conical_angle(u, v) - start) * scale) >> 8, 32), 0

    b = ((signed(ks[0] & 0xFFFF, 16) * u) >> 12) + signed(ks[2] & 0xFFFFFF, 24)
    if kind == SWEEP_LINEAR:
        return wrap(b, 32), 0

    # radial
    us, vs = u >> 4, v >> 4
    c = ((us * us + vs * vs) >> 8) - signed(ks[3] & 0xFFFFFF, 24)
    if focal:
        disc = b * b
    elif (ks[4] >> 23) & 1:
        disc = b * b + (c << 16)
    else:
        disc = b * b - (c << 16)
    if disc < 0:
        return 0, 1
    s = b + math.isqrt(disc)
    if not focal:
        return wrap(s, 32), 0
    if s <= 0:
        return 0, 1
    p, y = recip(s)
    return wrap((clamp(c, -(1 << 27), (1 << 27) - 1) * y) >> p, 32), 0


def conical_angle(u, v):
    """Angle of (u, v) in turns, u0.16."""
    ax, ay = abs(u), abs(v)
    if ax == 0 and ay == 0:
        return 0
    small, large = min(ax, ay), max(ax, ay)
    p, y = recip(large)
    q = min((small * y) >> p, 65536)
    index, frac = q >> 10, q & 1023
    if index == 64:
        val = ATAN[64]
    else:
        val = ATAN[index] + (((ATAN[index + 1] - ATAN[index]) * frac) >> 10)
    a1 = 16384 - val if ay > ax else val
    a2 = 32768 - a1 if u < 0 else a1
    a3 = 65536 - a2 if v < 0 else a2
    return a3 & 0xFFFF


def spread(t, mode):
    """Returns (e, e1, f) for t s15.16 under a spread mode (3 is pad)."""
    t = wrap(t, 32)
    if mode == SPREAD_REPEAT:
        tc = t & 0xFFFF
    elif mode == SPREAD_REFLECT:
        m = t & 0x1FFFF
        tc = m if m < 65536 else 131071 - m
    else:
        tc = clamp(t, 0, 65535)
    e, f = tc >> 8, tc & 255
    e1 = (e + 1) & 255 if mode == SPREAD_REPEAT else min(e + 1, 255)
    return e, e1, f


def interpolate(color0, color1, f):
    out = 0
    for channel in range(4):
        c0 = (color0 >> (16 * channel)) & 0xFFFF
        c1 = (color1 >> (16 * channel)) & 0xFFFF
        out |= (c0 + (((c1 - c0) * f) >> 8)) << (16 * channel)
    return out


def pixel(record, ramps, column, y, banks=16):
    """Every intermediate of one pixel, as a dict."""
    big_u, big_v, big_w = pixel_coordinates(record, column, y)
    u, v, void = perspective(big_u, big_v, big_w, record.projective)
    t = 0
    if not void:
        t, void = sweep(record.sweep, record.focal, [record.k(i) for i in range(6)], u, v)
    ramp = record.ramp(banks)
    if void:
        e, e1, f, color = 0, 1, 0, 0
    else:
        e, e1, f = spread(t, record.spread)
        color = interpolate(ramps[ramp][e], ramps[ramp][e1], f)
    return {"U": big_u, "V": big_v, "W": big_w, "u": u, "v": v, "t": t, "void": void,
            "ramp": ramp, "e": e, "e1": e1, "f": f,
            "entry0": (ramp << 8) | e, "entry1": (ramp << 8) | e1, "color": color}


def pixel_color(record, ramps, x, y, banks=16):
    return pixel(record, ramps, x, y, banks)["color"]


# ---------------------------------------------------------------------------
# Spans, beats and the ramp crossbar
# ---------------------------------------------------------------------------


def ramp_location(entry, banks=16):
    """(bank, word) of a 10-bit entry {ramp, e}."""
    ramp, e = entry >> 8, entry & 255
    return e % banks, (256 // banks) * ramp + e // banks


def span_pixels(span, records, ramps, banks=16):
    record = records[span["paint"]]
    return [pixel(record, ramps, span["x"] + n, span["y"], banks) for n in range(span["length"])]


def span_beats(span, records, ramps, banks=16):
    """List of (mask, data) beats of a decoded span."""
    record = records[span["paint"]]
    length = span["length"]
    beats = []
    for j in range(beat_count(length)):
        mask, data = 0, 0
        for lane in range(4):
            n = 4 * j + lane
            if n < length:
                mask |= 1 << lane
                data |= pixel_color(record, ramps, span["x"] + n, span["y"], banks) << (64 * lane)
        beats.append((mask, data))
    return beats


def beat_cycles(entries, banks=16):
    """Crossbar cycles of one beat: the most distinct words asked of one bank."""
    words = {}
    for entry in entries:
        bank, word = ramp_location(entry, banks)
        words.setdefault(bank, set()).add(word)
    return max([1] + [len(w) for w in words.values()])


def span_beat_cycles(span, records, ramps, banks=16, masked="bound"):
    """Worst crossbar cycles over the beats of a span.

    With masked = "bound", lanes past the span's end are counted with the entries they would
    compute and with the void entries, so the result bounds any treatment of masked lanes.
    With "computed" they ask for the entries of the pixel they step to, with "void" for the
    void entries, and with "none" for nothing.
    """
    record = records[span["paint"]]
    ramp = record.ramp(banks)
    length = span["length"]
    worst = 1
    for j in range(beat_count(length)):
        entries = set()
        for lane in range(4):
            n = 4 * j + lane
            if n >= length and masked == "none":
                continue
            if n < length or masked in ("bound", "computed"):
                detail = pixel(record, ramps, span["x"] + n, span["y"], banks)
                entries.update((detail["entry0"], detail["entry1"]))
            if n >= length and masked in ("bound", "void"):
                entries.update(((ramp << 8) | 0, (ramp << 8) | 1))
        worst = max(worst, beat_cycles(entries, banks))
    return worst


# ---------------------------------------------------------------------------
# AHB-Lite address map
# ---------------------------------------------------------------------------

ADDR_CONFIG = 0x4000
ADDR_STATUS = 0x4004


def record_address(paint, word, high=0):
    return 64 * paint + 8 * word + 4 * high


def ramp_address(ramp, entry, high=0):
    return 0x2000 + 2048 * ramp + 8 * entry + 4 * high


def config_value(banks=16):
    return banks | ((4 if banks == 16 else 2) << 8) | (63 << 16)


def paint_store_location(paint, word):
    """(store, address) of a record word."""
    return word // 4, 4 * paint + word % 4


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------


def golden_lines(name):
    """Results of one primitive over fixed vectors, one line each, for the regression digests."""
    rng = random.Random(2)
    lines = []
    for index in range(3000):
        if name == "recip":
            n = index + 1 if index < 1000 else rng.getrandbits(40) >> rng.getrandbits(5) | 1
            lines.append("%d %d %d" % ((n,) + recip(n)))
            continue
        if name == "perspective":
            uvw = [wrap(rng.getrandbits(40), 40) >> rng.getrandbits(5) for _ in range(3)]
            lines.append("%d %d %d" % perspective(*uvw, 1))
            continue
        ks = [rng.getrandbits(24) for _ in range(6)]
        ks[3] >>= rng.getrandbits(2) * 4
        u, v = [wrap(rng.getrandbits(24), 24) >> rng.getrandbits(4) for _ in range(2)]
        kind = SWEEP_NAMES[name.split()[0]]
        lines.append("%d %d" % sweep(kind, name.endswith("focal"), ks, u, v))
    return lines


GOLDEN = {
    "recip":        0x4ecfc007,
    "perspective":  0xdce1ffe4,
    "linear":       0x8eed5a73,
    "radial":       0x3bf0bab5,
    "radial focal": 0x274db725,
    "conical":      0xf1c90087,
}


def selftest():
    checks = 0
    assert SEED[0] == 1016 and SEED[63] == 514 and len(SEED) == 64
    assert ATAN[0] == 0 and ATAN[64] == 8192 and len(ATAN) == 65

    # reciprocal
    large = [(1 << k) + d for k in range(16, 40) for d in (-1, 0, 1, 12345)]
    for n in list(range(1, 70000, 3)) + large:
        p, y = recip(n)
        exact = 2.0 ** (p + 16) / n
        assert abs(y - exact) / exact < 2.0 ** -13, (n, p, y, exact)
        checks += 1

    # perspective against U / W
    rng = random.Random(7)
    for _ in range(4000):
        big_w = max(1, rng.randint(1, (1 << 39) - 1) >> rng.randint(0, 38))
        big_u = rng.randint(-(1 << 39), (1 << 39) - 1) >> rng.randint(0, 38)
        u, v, void = perspective(big_u, 0, big_w, 1)
        exact = big_u * 65536.0 / big_w
        bound = abs(exact) * 2.0 ** -13 + 16.0 * 2 ** 24 / big_w + 2
        saturated = abs(exact) >= 2 ** 23 and u == sat24(int(exact))
        assert not void and (abs(u - exact) <= bound or saturated), (big_u, big_w, u, exact)
        checks += 1
    assert perspective(5 << 24, 3 << 24, 0, 1) == (0, 0, 1)

    # sweeps against their canonical formulas
    for _ in range(4000):
        u, v = rng.randint(-(1 << 21), 1 << 21), rng.randint(-(1 << 21), 1 << 21)
        k0, k2 = rng.randint(-32768, 32767), rng.randint(-(1 << 22), 1 << 22)
        k3 = rng.randint(0, 1 << 22)
        uf, vf, b = u / 65536.0, v / 65536.0, k0 / 4096.0 * u / 65536.0 + k2 / 65536.0
        t, void = sweep(SWEEP_LINEAR, 0, [k0, 0, k2, 0, 0, 0], u, v)
        assert abs(t / 65536.0 - b) <= 2.0 ** -16 and not void
        c = uf * uf + vf * vf - k3 / 65536.0
        for negative in (0, 1):
            disc = b * b + c if negative else b * b - c
            t, void = sweep(SWEEP_RADIAL, 0, [k0, 0, k2, k3, negative << 23, 0], u, v)
            if abs(disc) > 2.0 ** -6:
                assert void == (disc < 0)
                if not void:
                    exact = b + math.sqrt(disc)
                    bound = 2.0 ** -10 * (1 + abs(uf) + abs(vf))
                    assert abs(t / 65536.0 - exact) < bound, (u, v, t, exact)
            checks += 1
        t, void = sweep(SWEEP_RADIAL, 1, [k0, 0, k2, k3, 0, 0], u, v)
        if b > 2.0 ** -4:
            exact = c / (2 * b)
            bound = abs(exact) * 2.0 ** -12 + 2.0 ** -10 * (1 + abs(uf) + abs(vf)) / b
            assert not void and abs(t / 65536.0 - exact) < bound, (u, v, t, exact)
        elif b <= 0:
            assert void
        checks += 1
    for t in range(-70000, 200000, 997):
        for mode in range(4):
            e, e1, f = spread(t, mode)
            assert 0 <= e <= 255 and 0 <= e1 <= 255 and 0 <= f <= 255
            checks += 1
    for angle in range(0, 3600, 7):
        rad = angle / 3600.0 * 2 * math.pi
        u, v = int(40000 * math.cos(rad)), int(40000 * math.sin(rad))
        got = conical_angle(u, v) / 65536.0
        want = (math.atan2(v, u) / (2 * math.pi)) % 1.0
        diff = abs(got - want)
        assert min(diff, 1 - diff) < 2.0 ** -12, (u, v, got, want)
        t, void = sweep(SWEEP_CONICAL, 0, [0x2000, 384, 0, 0, 0, 0], u, v)
        assert t == ((conical_angle(u, v) - 0x2000) * 384) >> 8 and not void
        checks += 1

    # regression digests of this revision
    for name, digest in GOLDEN.items():
        got = zlib.crc32("\n".join(golden_lines(name)).encode())
        assert got == digest, "%s digest 0x%08x, expected 0x%08x" % (name, got, digest)
        checks += 1
    print("selftest: %d checks passed" % checks)


def main(argv):
    parser = argparse.ArgumentParser(description="Paint generator reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    p_recip = sub.add_parser("recip", help="print p and y of recip(N)")
    p_recip.add_argument("n", nargs="+", type=lambda s: int(s, 0))
    sub.add_parser("seed", help="print the SEED table")
    sub.add_parser("atan", help="print the ATAN table")
    p_sweep = sub.add_parser("sweep", help="print t and void of one sweep")
    p_sweep.add_argument("--kind", choices=sorted(SWEEP_NAMES), required=True)
    p_sweep.add_argument("--focal", type=int, default=0)
    p_sweep.add_argument("--k", nargs=6, type=lambda s: int(s, 0), required=True,
                         help="fields f9 to f14")
    p_sweep.add_argument("--uv", nargs=2, type=lambda s: wrap(int(s, 0), 24), required=True,
                         help="u and v, 24-bit two's complement or signed")
    p_spread = sub.add_parser("spread", help="print e, e1 and f of one t")
    p_spread.add_argument("--mode", choices=sorted(SPREAD_NAMES), required=True)
    p_spread.add_argument("t", type=lambda s: int(s, 0))
    p_persp = sub.add_parser("perspective", help="print u, v and void of (U, V, W)")
    p_persp.add_argument("--projective", type=int, default=1)
    p_persp.add_argument("uvw", nargs=3, type=lambda s: wrap(int(s, 0), 40),
                         help="U, V and W, 40-bit two's complement or signed")
    sub.add_parser("selftest", help="check the tables and primitives")
    args = parser.parse_args(argv)

    if args.command == "recip":
        for n in args.n:
            p, y = recip(n)
            print("%d %d %d" % (n, p, y))
    elif args.command == "seed":
        for i, value in enumerate(SEED):
            print("%3d %5d 0x%04x" % (i, value, value))
    elif args.command == "atan":
        for i, value in enumerate(ATAN):
            print("%2d %4d" % (i, value))
    elif args.command == "sweep":
        t, void = sweep(SWEEP_NAMES[args.kind], args.focal, args.k, args.uv[0], args.uv[1])
        print("t %d 0x%08x void %d" % (t, t & 0xFFFFFFFF, void))
    elif args.command == "spread":
        print("e %d e1 %d f %d" % spread(args.t, SPREAD_NAMES[args.mode]))
    elif args.command == "perspective":
        print("u %d v %d void %d" % perspective(*args.uvw, args.projective))
    else:
        selftest()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
