#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py
# Testbench case files from the reference model
# ---------------------------------------------------------------------------

import argparse
import math
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
import paint_model as pm  # noqa: E402

GENERATOR = "tests/generators/make_cases.py"

# lanes past a span's end step on and request the entries of their own pixels
MASKED_LANES = "computed"

# ---------------------------------------------------------------------------
# File formats
# ---------------------------------------------------------------------------

# run.hex words
PARAM_AHB_COUNT = 0
PARAM_SPAN_COUNT = 1
PARAM_BEAT_COUNT = 2
PARAM_BANKS = 3
PARAM_READY_MODE = 4        # 0 always high, 1 random each cycle, 2 random bursts, 3 mixed with long stalls
PARAM_READY_PERCENT = 5
PARAM_SEED = 6
PARAM_FLAGS = 7             # bit 0 workload figures
PARAM_IDLE_CYCLES = 8
PARAM_WATCHDOG_CYCLES = 9
PARAM_STALL_CYCLES = 10
PARAM_WORDS = 11

FLAG_WORKLOAD = 1

# ahb.hex: {op[7:0], resp[7:0], aux[15:0], addr[15:0], tag[7:0], mode[7:0], data[31:0], alt[31:0]}
OP_WRITE = 0x01             # aux[2:0] HSIZE
OP_READ = 0x02              # aux[2:0] HSIZE
OP_IDLE = 0x03              # aux cycles of IDLE transfers with HSEL high
OP_BUSY = 0x04              # aux cycles of BUSY transfers with HSEL high
OP_WAIT = 0x05              # aux fabric cycles, HSEL low
OP_SYNC = 0x06              # barrier aux with the span driver
OP_WAIT_BEATS = 0x07        # until phase addr has aux beats (or is over)
OP_FABRIC_RESET = 0x08      # fabric_rst_n low for aux cycles, released at a fabric_clk edge
OP_PAINT_RESET = 0x09       # paint_rst_n low for aux fabric cycles, or until a release if aux is 0
OP_POLL = 0x0A              # read addr until (rdata & data) == alt, aux = timeout in reads
OP_FILL = 0x0B              # write aux 64-bit words from addr with the xorshift stream seeded {data, alt}
OP_CHECK_FILL = 0x0C        # read them back and compare
OP_PAINT_RELEASE = 0x0D     # release an open paint reset; the next transfer starts in the same cycle
OP_FOREIGN = 0x0E           # transfer to another slave with aux wait states (a read if MODE_SET_TAG)
OP_END = 0x0F
OP_WAIT_SPAN = 0x10         # until aux paint_clk edges after span line addr transferred

RESP_OKAY = 0
RESP_ERROR = 1
RESP_EITHER = 2

MODE_CHECK = 0x01           # compare read data with data
MODE_ALT = 0x02             # read data may also be alt
MODE_BY_TAG = 0x04          # data if the tagged write was OKAY, alt if ERROR, either if cut by reset
MODE_SET_TAG = 0x08         # a write records its outcome in tag
MODE_FABRIC_RESET = 0x10    # assert fabric_rst_n aux[15:8] cycles into this write's data phase
MODE_PAINT_RESET = 0x20     # assert paint_rst_n aux[15:8] ns after the data phase starts
MODE_SEQ = 0x40             # HTRANS SEQ in an INCR burst
MODE_HSEL_LOW = 0x80        # HSEL low: the slave must ignore the transfer

# spans.hex: {op[3:0], gap[11:0], data[63:0]}
SPAN_SEND = 0
SPAN_SYNC = 1
SPAN_END = 3

# beats.hex: {flags[3:0], mask[3:0], data[255:0]}
BEAT_LAST = 1
BEAT_CONSISTENT = 2
BEAT_ALTERNATIVE = 4
BEAT_MARKER = 8

# marker data above the phase number
MARKER_BACK_TO_BACK = 1 << 32   # with color_ready high, the beats of each span leave on consecutive cycles
MARKER_GROUP = 36               # bits 39:36, latency group of the phase

FABRIC_RESET_CYCLES = 4
PAINT_RESET_CYCLES = 8


# ---------------------------------------------------------------------------
# Colors and ramps
# ---------------------------------------------------------------------------

MASK64 = (1 << 64) - 1


def xorshift64(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state



def premultiplied(rng, alpha=None):
    alpha = rng.randint(0x3000, 0xFFFF) if alpha is None else alpha
    return pm.pack_color(rng.randint(0, alpha), rng.randint(0, alpha), rng.randint(0, alpha), alpha)


def smooth_ramp(rng, stops=5):
    keys = [premultiplied(rng) for _ in range(stops)]
    ramp = []
    for e in range(256):
        pos = e * (stops - 1) / 255.0
        i = min(int(pos), stops - 2)
        f = pos - i
        a = pm.unpack_color(keys[i])
        b = pm.unpack_color(keys[i + 1])
        channels = [int(a[c] + (b[c] - a[c]) * f) for c in range(4)]
        alpha = channels[3]
        channels = [min(alpha, max(0, ch + rng.randint(-96, 96))) for ch in channels[:3]] + [alpha]
        ramp.append(pm.pack_color(*channels))
    return ramp


# ---------------------------------------------------------------------------
# Gradients
# ---------------------------------------------------------------------------


def shape_matrix(centre, pixels, projective, rng, tilt=0.45):
    """Pixel to gradient space: unit length = pixels, origin at centre, optional perspective."""
    cx, cy = centre
    s = 1.0 / pixels
    if not projective:
        return [[s, 0.0, -cx * s], [0.0, s, -cy * s], [0.0, 0.0, 1.0]]
    gx = rng.uniform(-tilt, tilt) / 256.0
    gy = rng.uniform(-tilt, tilt) / 256.0
    return [[s, 0.0, -cx * s], [0.0, s, -cy * s], [gx, gy, 1.0 - gx * cx - gy * cy]]


def random_paint(rng, sweep, spread, ramp, centre, pixels, projective):
    matrix = shape_matrix(centre, pixels, projective, rng)
    if sweep == pm.SWEEP_LINEAR:
        angle = rng.uniform(0, 2 * math.pi)
        offset = rng.uniform(-0.6, 0.6)
        d = (math.cos(angle), math.sin(angle))
        p0 = (-d[0] * (0.5 + offset), -d[1] * (0.5 + offset))
        p1 = (p0[0] + d[0], p0[1] + d[1])
        return pm.make_linear(matrix, p0, p1, spread, ramp, projective)
    if sweep == pm.SWEEP_RADIAL:
        if rng.random() < 0.15:
            angle = rng.uniform(0, 2 * math.pi)
            c1 = (math.cos(angle), math.sin(angle))
            c0 = (rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2))
            return pm.make_radial(matrix, c0, 0.0, (c0[0] + c1[0], c0[1] + c1[1]), 1.0,
                                  spread, ramp, projective)
        c0 = (rng.uniform(-0.3, 0.3), rng.uniform(-0.3, 0.3))
        r0 = rng.uniform(0.0, 0.3)
        c1 = (c0[0] + rng.uniform(-0.5, 0.5), c0[1] + rng.uniform(-0.5, 0.5))
        r1 = rng.uniform(0.8, 1.2)
        return pm.make_radial(matrix, c0, r0, c1, r1, spread, ramp, projective)
    return pm.make_conical(matrix, (rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2)),
                           rng.random(), rng.choice([1.0, 1.5, 2.0, 3.0]), spread, ramp, projective)


def conflict_paint(ramp, y, spread=pm.SPREAD_REPEAT, pixels=32):
    """Linear repeat gradient crossing its ramp in 32 pixels: lanes 0 and 2 share a bank."""
    matrix = [[1.0 / pixels, 0.0, 0.0], [0.0, 1.0 / pixels, -y / float(pixels)], [0.0, 0.0, 1.0]]
    return pm.make_linear(matrix, (0.0, 0.0), (1.0, 0.0), spread, ramp)


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------


class Case:
    def __init__(self, name, banks, seed):
        self.name = name
        self.banks = banks
        self.rng = random.Random(seed)
        self.seed = seed
        self.params = [0] * PARAM_WORDS
        self.params[PARAM_BANKS] = banks
        self.params[PARAM_READY_PERCENT] = 100
        self.params[PARAM_SEED] = seed
        self.params[PARAM_WATCHDOG_CYCLES] = 400000
        self.params[PARAM_STALL_CYCLES] = 20000
        self.ahb = []
        self.spans = []
        self.beats = []
        self.records = [pm.Record() for _ in range(64)]
        self.ramps = [[0] * 256 for _ in range(4)]
        self.phase = 0
        self.tags = 0
        self.pattern = {}
        self.read32(pm.ADDR_CONFIG, pm.config_value(banks))
        self.pixels = 0
        self.options = ""

    # ----- AHB operations -----

    def op(self, op, addr=0, data=0, alt=0, resp=RESP_OKAY, aux=0, tag=0, mode=0):
        self.ahb.append((op, resp, aux, addr, tag, mode, data & 0xFFFFFFFF, alt & 0xFFFFFFFF))

    def write32(self, addr, data, resp=RESP_OKAY, size=2, mode=0, tag=0, delay=0):
        self.op(OP_WRITE, addr, data, 0, resp, size | (delay << 8), tag, mode)

    def read32(self, addr, data=0, resp=RESP_OKAY, size=2, alt=None, mode=None, tag=0):
        if mode is None:
            mode = MODE_CHECK | (MODE_ALT if alt is not None else 0)
        self.op(OP_READ, addr, data, 0 if alt is None else alt, resp, size, tag, mode)

    def new_tag(self):
        self.tags += 1
        if self.tags > 255:
            raise ValueError("too many tags")
        return self.tags

    def write_record_word(self, paint, word, value):
        self.write32(pm.record_address(paint, word, 0), value & 0xFFFFFFFF)
        self.write32(pm.record_address(paint, word, 1), value >> 32)
        fields = self.records[paint].fields
        fields[2 * word] = value & 0xFFFFFFFF
        fields[2 * word + 1] = value >> 32

    def write_ramp_entry(self, ramp, entry, color):
        self.write32(pm.ramp_address(ramp, entry, 0), color & 0xFFFFFFFF)
        self.write32(pm.ramp_address(ramp, entry, 1), color >> 32)
        self.ramps[ramp][entry] = color

    def word_at(self, addr):
        if addr < 0x1000:
            return self.records[addr >> 6].words()[(addr >> 3) & 7]
        entry = (addr - 0x2000) >> 3
        return self.ramps[entry >> 8][entry & 255]

    def set_word(self, addr, value):
        if addr < 0x1000:
            fields = self.records[addr >> 6].fields
            word = (addr >> 3) & 7
            fields[2 * word] = value & 0xFFFFFFFF
            fields[2 * word + 1] = value >> 32
        else:
            entry = (addr - 0x2000) >> 3
            self.ramps[entry >> 8][entry & 255] = value

    def fill(self, addr, count):
        """Write count words of the bench's xorshift stream from addr."""
        state = self.rng.getrandbits(64) | 1
        self.op(OP_FILL, addr, state >> 32, state & 0xFFFFFFFF, aux=count)
        for i in range(count):
            before = state
            state = xorshift64(state)
            self.set_word(addr + 8 * i, state)
            self.pattern[addr + 8 * i] = (state, before)

    def readback(self, addresses, either):
        """Read words back, as filled runs where they still hold the fill pattern."""
        run = []

        def flush():
            if run:
                seed = self.pattern[run[0]][1]
                self.op(OP_CHECK_FILL, run[0], seed >> 32, seed & 0xFFFFFFFF, aux=len(run))
                del run[:]

        for addr in addresses:
            value = self.word_at(addr)
            fill = self.pattern.get(addr)
            if fill is not None and fill[0] == value and addr not in either and \
                    (not run or run[-1] == addr - 8):
                run.append(addr)
                continue
            flush()
            if fill is not None and fill[0] == value and addr not in either:
                run.append(addr)
                continue
            old = either.get(addr)
            for half in range(2):
                want = (value >> (32 * half)) & 0xFFFFFFFF
                alt = None if old is None else (old >> (32 * half)) & 0xFFFFFFFF
                self.read32(addr + 4 * half, want, alt=alt)
        flush()

    def load_record(self, paint, record):
        for word, value in enumerate(record.words()):
            self.write_record_word(paint, word, value)

    def load_ramp(self, ramp, colors):
        for entry, color in enumerate(colors):
            self.write_ramp_entry(ramp, entry, color)

    def read_record_word(self, paint, word, old=None):
        value = self.records[paint].words()[word]
        for half in range(2):
            want = (value >> (32 * half)) & 0xFFFFFFFF
            alt = None if old is None else (old >> (32 * half)) & 0xFFFFFFFF
            self.read32(pm.record_address(paint, word, half), want, alt=alt)

    def read_ramp_entry(self, ramp, entry, old=None):
        value = self.ramps[ramp][entry]
        for half in range(2):
            want = (value >> (32 * half)) & 0xFFFFFFFF
            alt = None if old is None else (old >> (32 * half)) & 0xFFFFFFFF
            self.read32(pm.ramp_address(ramp, entry, half), want, alt=alt)

    def ramp_count(self):
        return 4 if self.banks == 16 else 2

    def readback_all(self, either=None):
        """Read every record word and ramp entry; either maps (kind, index) to an old value."""
        addresses = {}
        for key, old in (either or {}).items():
            if key[0] == "record":
                addresses[pm.record_address(key[1], key[2])] = old
            else:
                addresses[pm.ramp_address(key[1], key[2])] = old
        self.readback([8 * i for i in range(512)] +
                      [0x2000 + 8 * i for i in range(256 * self.ramp_count())], addresses)

    def wait(self, cycles):
        self.op(OP_WAIT, aux=cycles)

    def wait_beats(self, count):
        self.op(OP_WAIT_BEATS, addr=self.phase, aux=count)

    def read_masked(self, addr, mask, value):
        """One read whose bits under mask must equal value."""
        self.op(OP_POLL, addr, data=mask, alt=value, aux=1)

    def poll_idle(self):
        self.op(OP_POLL, pm.ADDR_STATUS, data=0x1, alt=0x1, aux=2000)

    # ----- spans and beats -----

    def sync(self, back_to_back=False, group=0):
        """Barrier between the control stream and the span driver, starting a new phase."""
        self.phase += 1
        self.op(OP_SYNC, aux=self.phase)
        self.spans.append((SPAN_SYNC, self.phase, 0))
        marker = self.phase | (MARKER_BACK_TO_BACK if back_to_back else 0) | (group << MARKER_GROUP)
        self.beats.append((BEAT_MARKER, 0, marker))

    def span(self, x, y, length, paint, gap=0, reserved=0, streams=None, consistent=False):
        """Send a span; streams lists the beat streams that its pixels may follow."""
        data = pm.encode_span(x, y, length, paint, reserved)
        self.spans.append((SPAN_SEND, gap, data))
        if streams is None:
            streams = [pm.span_beats(pm.decode_span(data), self.records, self.ramps, self.banks)]
        count = len(streams[0])
        for j in range(count):
            flags = BEAT_LAST if j == count - 1 else 0
            if consistent:
                flags |= BEAT_CONSISTENT
            mask, data0 = streams[0][j]
            self.beats.append((flags, mask, data0))
            if consistent:
                for stream in streams[1:]:
                    self.beats.append((flags | BEAT_ALTERNATIVE, stream[j][0], stream[j][1]))
            else:
                seen = {data0}
                for stream in streams[1:]:
                    if stream[j][1] not in seen:
                        seen.add(stream[j][1])
                        self.beats.append((flags | BEAT_ALTERNATIVE, stream[j][0], stream[j][1]))
        self.pixels += length

    def phase_beats(self):
        count = 0
        for flags, _, _ in reversed(self.beats):
            if flags & BEAT_MARKER:
                break
            if not flags & BEAT_ALTERNATIVE:
                count += 1
        return count

    def finish_phase(self):
        self.wait_beats(self.phase_beats())

    # ----- output -----

    def write(self, out_dir):
        self.op(OP_END)
        self.spans.append((SPAN_END, 0, 0))
        self.params[PARAM_AHB_COUNT] = len(self.ahb)
        self.params[PARAM_SPAN_COUNT] = len(self.spans)
        self.params[PARAM_BEAT_COUNT] = len(self.beats)
        path = os.path.join(out_dir, self.name)
        os.makedirs(path, exist_ok=True)
        banner = "// generated by %s --banks %d%s, run %s" % (GENERATOR, self.banks,
                                                           " " + self.options if self.options else "", self.name)
        with open(os.path.join(path, "run.hex"), "w") as f:
            f.write(banner + "\n")
            f.write("// ahb spans beats banks ready_mode ready_percent seed flags idle watchdog stall\n")
            for value in self.params:
                f.write("%08x\n" % value)
        with open(os.path.join(path, "ahb.hex"), "w") as f:
            f.write(banner + "\n")
            f.write("// op resp aux addr tag mode data alt\n")
            for op, resp, aux, addr, tag, mode, data, alt in self.ahb:
                f.write("%02x%02x%04x%04x%02x%02x%08x%08x\n" % (op, resp, aux, addr, tag, mode, data, alt))
        with open(os.path.join(path, "spans.hex"), "w") as f:
            f.write(banner + "\n")
            f.write("// op gap span\n")
            for op, gap, data in self.spans:
                f.write("%x%03x%016x\n" % (op, gap, data))
        with open(os.path.join(path, "beats.hex"), "w") as f:
            f.write(banner + "\n")
            f.write("// flags mask data\n")
            for flags, mask, data in self.beats:
                f.write("%x%x%064x\n" % (flags, mask, data))
        return len(self.ahb), len(self.spans), len(self.beats), self.pixels


# ---------------------------------------------------------------------------
# Beat cost
# ---------------------------------------------------------------------------


def assign_costs(case, uses, versions=None):
    """Set each used record's beat cost to the worst crossbar cycles of its spans.

    uses maps paint to a list of (x, y, length); versions lists extra record sets to include.
    """
    sets = [case.records] + list(versions or [])
    for paint, spans in uses.items():
        worst = 1
        for records in sets:
            for x, y, length in spans:
                span = {"x": x, "y": y, "length": length, "paint": paint}
                worst = max(worst, pm.span_beat_cycles(span, records, case.ramps, case.banks, MASKED_LANES))
        for records in sets:
            pm.set_cost(records[paint], worst)


def ramp_of(case, ramp):
    return ramp & (case.ramp_count() - 1)


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------


def run_workload(banks):
    """Sustained mixed-gradient workload: seeded shapes of 8 to 64 spans, 8 to 256 pixels.

    Each shape's paint is loaded once for every beat cost that its spans need, and each span
    names the record with its own worst cost, as software keeps steep regions apart.
    """
    case = Case("workload", banks, 4242)
    rng = case.rng
    ramp_total = case.ramp_count()
    for ramp in range(ramp_total):
        case.ramps[ramp] = smooth_ramp(rng)

    # the mix holds in every prefix of the shape list: weighted round robin over the sweeps
    weights = {pm.SWEEP_LINEAR: 40, pm.SWEEP_RADIAL: 35, pm.SWEEP_CONICAL: 25}
    credit = {sweep: 0 for sweep in weights}
    spreads = [pm.SPREAD_PAD, pm.SPREAD_REPEAT, pm.SPREAD_REFLECT]
    rng.shuffle(spreads)

    shapes = []
    pixels = 0
    while pixels < 40000:
        for kind in weights:
            credit[kind] += weights[kind]
        sweep = max(weights, key=lambda kind: credit[kind])
        credit[sweep] -= 100
        projective = 1 if len(shapes) % 10 == 4 else 0
        spread = spreads[len(shapes) % 3]
        ramp = rng.randrange(ramp_total)
        crossing = rng.uniform(32, 1024)
        lines = rng.randint(8, 64)
        y0 = rng.randint(0, 4095 - lines)
        cx = rng.randint(300, 3800)
        spans = []
        for line in range(lines):
            length = rng.randint(8, 256)
            x = min(max(0, cx - length // 2 + rng.randint(-24, 24)), 4096 - length)
            spans.append((x, y0 + line, length))
            pixels += length
        centre = (cx + rng.uniform(-40, 40), y0 + lines / 2.0 + rng.uniform(-8, 8))
        shapes.append((random_paint(rng, sweep, spread, ramp, centre, crossing, projective), spans))

    plan = []
    used = 0
    for record, spans in shapes:
        paints = {}
        for x, y, length in spans:
            span = {"x": x, "y": y, "length": length, "paint": 0}
            cost = pm.span_beat_cycles(span, [record], case.ramps, case.banks, MASKED_LANES)
            if cost not in paints:
                paints[cost] = used
                case.records[used] = record.copy()
                pm.set_cost(case.records[used], cost)
                used += 1
            plan.append((x, y, length, paints[cost]))

    for ramp in range(ramp_total):
        case.load_ramp(ramp, case.ramps[ramp])
    for paint in range(used):
        case.load_record(paint, case.records[paint])
    case.sync()
    for x, y, length, paint in plan:
        case.span(x, y, length, paint)
    case.finish_phase()
    case.params[PARAM_FLAGS] = FLAG_WORKLOAD
    case.params[PARAM_IDLE_CYCLES] = 3000
    case.params[PARAM_WATCHDOG_CYCLES] = 200000
    return case


def projective_radial(rng, ramp, centre, spread):
    matrix = shape_matrix(centre, rng.uniform(48, 200), 1, rng, tilt=0.3)
    c0 = (rng.uniform(-0.2, 0.2), rng.uniform(-0.2, 0.2))
    c1 = (c0[0] + rng.uniform(-0.4, 0.4), c0[1] + rng.uniform(-0.4, 0.4))
    return pm.make_radial(matrix, c0, rng.uniform(0, 0.2), c1, 1.0, spread, ramp, 1)


def run_latency(banks):
    """Back-to-back projective radial spans with paint changes, then the conflicting gradient."""
    case = Case("latency", banks, 5151)
    rng = case.rng
    load_small(case)
    radial = [1, 2, 3, 4]
    for index, paint in enumerate(radial):
        case.records[paint] = projective_radial(rng, ramp_of(case, index), (600 + 200 * index, 300),
                                                index % 3)
    case.records[8] = conflict_paint(ramp_of(case, 1), 700)
    case.records[9] = conflict_paint(ramp_of(case, 2), 710, pm.SPREAD_REPEAT, 32)

    plan = []
    for i in range(24):
        length = rng.choice([4, 8, 16, 33, 64, 100])
        plan.append((600 + 200 * (i % 4) - length // 2, 290 + i, length, radial[i % 4]))
    for i in range(6):
        plan.append((100, 700 + i, 256, 8))
        plan.append((500, 301 + i, rng.randint(5, 40), radial[i % 4]))
    for i in range(8):
        plan.append((40 * i, 710 + i, 256, 9 if i % 2 else 8))
    for i in range(12):
        length = rng.choice([1, 3, 8, 20])
        plan.append((560 + 200 * (i % 4), 320 + i, length, radial[(i * 3) % 4]))

    # From idle: a conflicting span, then radial spans right behind it. Spans of 44 and 36
    # pixels owe few enough cycles to pass the owed-cycle bound at once, so only the bound on
    # the late excess holds the radial spans back.
    bursts = []
    for i, length in enumerate((80, 120, 256, 48, 44, 36)):
        bursts.append([(60, 720 + i, length, 8 + i % 2),
                       (600 + 200 * (i % 4) - 16, 330 + i, 32, radial[i % 4]),
                       (600 + 200 * ((i + 1) % 4) - 8, 340 + i, 16, radial[(i + 1) % 4])])
    uses = {}
    for x, y, length, paint in plan + [span for burst in bursts for span in burst]:
        uses.setdefault(paint, []).append((x, y, length))
    assign_costs(case, uses)

    for paint in uses:
        case.load_record(paint, case.records[paint])
    case.sync()
    for x, y, length, paint in plan:
        case.span(x, y, length, paint)
    case.finish_phase()
    case.poll_idle()
    for burst in bursts:
        case.sync()
        for x, y, length, paint in burst:
            case.span(x, y, length, paint)
        case.finish_phase()
        case.poll_idle()
    return case


def load_small(case, ramps=None):
    """Fill ramps with random colors (all resident ones unless listed)."""
    ramps = list(range(case.ramp_count())) if ramps is None else ramps
    if ramps == list(range(ramps[0], ramps[-1] + 1)):
        case.fill(pm.ramp_address(ramps[0], 0), 256 * len(ramps))
    else:
        for ramp in ramps:
            case.fill(pm.ramp_address(ramp, 0), 256)


def run_conflict(banks):
    """Conflicting gradient with random color_ready and AHB ramp traffic during spans."""
    case = Case("conflict", banks, 6161)
    rng = case.rng
    load_small(case)

    # the last ramp stays idle: it shares every bank with the busy ones
    idle = case.ramp_count() - 1
    busy = [ramp for ramp in range(case.ramp_count()) if ramp != idle]
    case.records[5] = conflict_paint(busy[-1], 40)
    case.records[6] = conflict_paint(busy[0], 41, pm.SPREAD_REFLECT)
    case.records[7] = random_paint(rng, pm.SWEEP_RADIAL, pm.SPREAD_PAD, busy[1 % len(busy)], (300, 60), 90, 0)

    # 16 and 21 pixels per ramp: every lane in one bank, so beats take three and four cycles
    case.records[8] = conflict_paint(busy[0], 42, pm.SPREAD_REPEAT, 16)
    case.records[9] = conflict_paint(busy[-1], 43, pm.SPREAD_REFLECT, 21)
    plan = []
    for i in range(34):
        paint = (5, 6, 7, 8, 5, 9)[i % 6]
        plan.append((rng.randint(0, 400), 40 + i, rng.choice([32, 77, 128, 200, 256]), paint))
    uses = {}
    for x, y, length, paint in plan:
        uses.setdefault(paint, []).append((x, y, length))
    assign_costs(case, uses)
    for paint in uses:
        case.load_record(paint, case.records[paint])
    case.sync()
    for x, y, length, paint in plan:
        case.span(x, y, length, paint, gap=rng.choice([0, 0, 0, 3]))

    # rewrite the ramps in use with their own values, write new values to the idle ramp in the
    # same banks, and read back, while spans run
    case.wait_beats(10)
    idle_entries = []
    for i in range(120):
        ramp = busy[i % len(busy)]
        entry = rng.randrange(256)
        case.write_ramp_entry(ramp, entry, case.ramps[ramp][entry])
        if i % 4 == 0:
            case.read_ramp_entry(ramp, rng.randrange(256))
        if i % 10 == 0:
            case.read_record_word(5, rng.randrange(8))
        if i % 3 == 1:
            entry = (entry + banks * rng.randrange(1, 256 // banks)) % 256
            case.write_ramp_entry(idle, entry, rng.getrandbits(64))
            idle_entries.append(entry)
    case.finish_phase()
    case.poll_idle()
    for entry in idle_entries:
        case.read_ramp_entry(idle, entry)
    case.params[PARAM_READY_MODE] = 2
    case.params[PARAM_READY_PERCENT] = 70
    return case


def run_ahb(banks):
    """Loads, readback, error responses, staging rules and ramp writes that stall their bank."""
    case = Case("ahb", banks, 7171)
    rng = case.rng
    ramps = case.ramp_count()

    # registers
    case.read32(pm.ADDR_CONFIG, pm.config_value(banks))
    case.read32(pm.ADDR_STATUS, 0x1)
    case.op(OP_IDLE, aux=3)
    case.op(OP_BUSY, aux=2)

    # loads and readback
    load_small(case)
    for paint in range(0, 64, 9):
        record = pm.Record([rng.getrandbits(32) for _ in range(16)])
        case.records[paint] = record
        case.load_record(paint, record)
    for paint in range(0, 64, 9):
        for word in range(8):
            case.read_record_word(paint, word)
    for ramp in range(ramps):
        for entry in rng.sample(range(256), 24) + [0, 255]:
            case.read_ramp_entry(ramp, entry)

    # transfers behind another slave's wait states, bursts and unselected transfers
    for waits in (0, 1, 3):
        value = rng.getrandbits(64)
        entry = 40 + waits
        case.op(OP_FOREIGN, 0x2000 + 8 * entry, data=0xFFFFFFFF, aux=waits)
        case.write32(pm.ramp_address(0, entry, 0), value & 0xFFFFFFFF)
        case.op(OP_FOREIGN, 0x2004 + 8 * entry, data=0xFFFFFFFF, aux=waits, mode=MODE_SET_TAG)
        case.write32(pm.ramp_address(0, entry, 1), value >> 32)
        case.ramps[0][entry] = value
        case.op(OP_FOREIGN, pm.ADDR_STATUS, aux=waits + 1, mode=MODE_SET_TAG)
        case.read32(pm.ADDR_CONFIG, pm.config_value(banks))
        case.op(OP_FOREIGN, 0x0000, aux=waits)
        case.read_ramp_entry(0, entry)
    burst = [rng.getrandbits(64) for _ in range(4)]
    for i, value in enumerate(burst):
        for half in range(2):
            mode = 0 if i == 0 and half == 0 else MODE_SEQ
            case.write32(pm.ramp_address(1, 60 + i, half), (value >> (32 * half)) & 0xFFFFFFFF, mode=mode)
            if i == 2 and half == 0:
                case.op(OP_BUSY, aux=2)
        case.ramps[1][60 + i] = value
    for i in range(4):
        for half in range(2):
            mode = MODE_CHECK | (0 if i == 0 and half == 0 else MODE_SEQ)
            case.read32(pm.ramp_address(1, 60 + i, half), (burst[i] >> (32 * half)) & 0xFFFFFFFF, mode=mode)
    case.write32(pm.record_address(9, 1, 0), 0x13572468, mode=MODE_HSEL_LOW)
    case.write32(pm.record_address(9, 1, 1), 0x24681357, mode=MODE_HSEL_LOW)
    case.write32(pm.ADDR_CONFIG, 0x0, mode=MODE_HSEL_LOW)
    case.read32(pm.record_address(9, 1, 0), mode=MODE_HSEL_LOW)
    case.read_record_word(9, 1)
    case.read32(pm.ADDR_STATUS, 0x1)

    # unmapped, misaligned and wrong size
    unmapped = [0x1000, 0x1FFC, 0x4008, 0x400C, 0x5000, 0x8000, 0xFFFC]
    if banks == 8:
        unmapped += [0x3000, 0x3FFC]
    for addr in unmapped:
        case.write32(addr, rng.getrandbits(32), RESP_ERROR)
        case.read32(addr, resp=RESP_ERROR, mode=0)
    for addr in (0x0002, 0x0041, 0x2003, 0x4001):
        case.write32(addr, 0x12345678, RESP_ERROR)
        case.read32(addr, resp=RESP_ERROR, mode=0)
    for size in (0, 1, 3):
        case.write32(pm.record_address(9, 0, 0), 0xDEAD0000 | size, RESP_ERROR, size=size)
        case.write32(pm.ramp_address(0, 5, 1), 0xBEEF0000 | size, RESP_ERROR, size=size)
        case.read32(pm.record_address(9, 0, 0), resp=RESP_ERROR, size=size, mode=0)
        case.read32(pm.ADDR_CONFIG, resp=RESP_ERROR, size=size, mode=0)
    case.write32(pm.ADDR_CONFIG, 0xFFFFFFFF, RESP_ERROR)
    case.write32(pm.ADDR_STATUS, 0xFFFFFFFF, RESP_ERROR)
    case.read32(pm.ADDR_CONFIG, pm.config_value(banks))
    case.read32(pm.ADDR_STATUS, 0x1)
    case.read_record_word(9, 0)
    case.read_ramp_entry(0, 5)

    # a high half without its low half is refused and changes nothing
    case.write32(pm.record_address(18, 3, 1), 0xAAAA5555, RESP_ERROR)
    case.write32(pm.ramp_address(1, 77, 1), 0x5555AAAA, RESP_ERROR)
    case.read_record_word(18, 3)
    case.read_ramp_entry(1, 77)

    # staging: status bit, mismatched high half, wrong size and a replaced low half
    paint, word = 27, 5
    value = rng.getrandbits(64)
    case.write32(pm.record_address(paint, word, 0), value & 0xFFFFFFFF)
    case.read32(pm.ADDR_STATUS, 0x5)
    case.write32(pm.record_address(paint, word + 1, 1), 0x0BADF00D, RESP_ERROR)
    case.write32(pm.ramp_address(0, 9, 1), 0x0BADF00D, RESP_ERROR)
    case.write32(pm.record_address(paint, word, 0), 0x0BADF00D, RESP_ERROR, size=1)
    case.read32(pm.ADDR_STATUS, 0x5)
    case.write32(pm.record_address(paint, word, 1), value >> 32)
    fields = case.records[paint].fields
    fields[2 * word], fields[2 * word + 1] = value & 0xFFFFFFFF, value >> 32
    case.read32(pm.ADDR_STATUS, 0x1)
    case.read_record_word(paint, word)
    case.read_record_word(paint, word + 1)
    case.read_ramp_entry(0, 9)
    case.write32(pm.record_address(paint, word, 1), 0x0BADF00D, RESP_ERROR)
    case.read_record_word(paint, word)

    first, second = rng.getrandbits(64), rng.getrandbits(64)
    case.write32(pm.ramp_address(1, 30, 0), first & 0xFFFFFFFF)
    case.write32(pm.ramp_address(1, 31, 0), second & 0xFFFFFFFF)
    case.write32(pm.ramp_address(1, 30, 1), first >> 32, RESP_ERROR)
    case.write32(pm.ramp_address(1, 31, 1), second >> 32)
    case.ramps[1][31] = second
    case.read_ramp_entry(1, 30)
    case.read_ramp_entry(1, 31)

    # a low half staged by a record write cannot complete a ramp entry at the same offset
    case.write32(pm.record_address(0, 0, 0), 0x11112222)
    case.write32(pm.ramp_address(0, 0, 1), 0x33334444, RESP_ERROR)
    case.write32(pm.record_address(0, 0, 1), case.records[0].fields[1])
    case.records[0].fields[0] = 0x11112222
    case.read_record_word(0, 0)
    case.read_ramp_entry(0, 0)

    # ramp writes that stall their bank while spans use it
    case.records[40] = conflict_paint(ramp_of(case, 1), 900)
    case.records[41] = random_paint(rng, pm.SWEEP_CONICAL, pm.SPREAD_REFLECT, ramp_of(case, 1), (200, 905), 64, 0)
    plan = [(rng.randint(0, 300), 900 + i, rng.randint(64, 256), 40 + i % 2) for i in range(16)]
    uses = {}
    for x, y, length, paint in plan:
        uses.setdefault(paint, []).append((x, y, length))
    assign_costs(case, uses)
    for paint in uses:
        case.load_record(paint, case.records[paint])
    case.sync()
    for x, y, length, paint in plan:
        case.span(x, y, length, paint)
    case.wait_beats(4)
    case.read_masked(pm.ADDR_STATUS, 0x1, 0x0)
    ramp = ramp_of(case, 1)
    for i in range(150):
        entry = (i * 17 + (i // 16)) % 256
        case.write_ramp_entry(ramp, entry, case.ramps[ramp][entry])
    for entry in range(0, 256, 16):
        case.read_ramp_entry(ramp, entry)
    case.finish_phase()
    case.poll_idle()
    case.read32(pm.ADDR_STATUS, 0x1)
    return case


def fill_everything(case):
    """Load every record word and every resident ramp entry."""
    case.fill(0x2000, 256 * case.ramp_count())
    case.fill(0x0000, 512)


def traffic_paints(case, first, ramps):
    rng = case.rng
    sweeps = [pm.SWEEP_LINEAR, pm.SWEEP_RADIAL, pm.SWEEP_CONICAL]
    for i in range(3):
        case.records[first + i] = random_paint(rng, sweeps[i], i, ramps[i % len(ramps)],
                                               (400 + 100 * i, 1200 + 10 * i), 80 + 40 * i, i == 1)
    return [first, first + 1, first + 2]


def traffic(case, paints, count, y):
    rng = case.rng
    plan = []
    for i in range(count):
        length = rng.randint(16, 120)
        plan.append((rng.randint(250, 450), y + i, length, paints[i % len(paints)]))
    return plan


def load_paints(case, plan):
    uses = {}
    for x, y, length, paint in plan:
        uses.setdefault(paint, []).append((x, y, length))
    assign_costs(case, uses)
    for paint in uses:
        case.load_record(paint, case.records[paint])


def run_reset_fabric(banks):
    """fabric_rst_n alone: in the cycle of a ramp and a record write, mid-traffic, first cycle after."""
    case = Case("reset_fabric", banks, 8181)
    rng = case.rng
    fill_everything(case)
    busy = [0, 1] if banks == 16 else [0]
    target_ramp = ramp_of(case, 3) if banks == 16 else 1
    paints = traffic_paints(case, 1, busy)
    plan = traffic(case, paints, 60, 1200)
    load_paints(case, plan)
    either = {}

    case.sync()
    for x, y, length, paint in plan[:30]:
        case.span(x, y, length, paint)
    case.wait_beats(20)

    # ramp and record writes cut by the reset at swept points of their data phase
    for delay in range(10):
        if delay % 3 == 2:
            paint, word = 48 + delay, delay % 8
            address = pm.record_address(paint, word)
            key = ("record", paint, word)
        else:
            entry = 200 + 5 * delay
            address = pm.ramp_address(target_ramp, entry)
            key = ("ramp", target_ramp, entry)
        old = case.word_at(address)
        new = rng.getrandbits(64)
        tag = case.new_tag()
        case.write32(address, new & 0xFFFFFFFF)
        case.write32(address + 4, new >> 32, RESP_EITHER, mode=MODE_FABRIC_RESET | MODE_SET_TAG,
                     tag=tag, delay=delay)
        case.set_word(address, new)
        case.read32(address, new & 0xFFFFFFFF, alt=old & 0xFFFFFFFF, mode=MODE_CHECK | MODE_BY_TAG, tag=tag)
        case.read32(address + 4, new >> 32, alt=old >> 32, mode=MODE_CHECK | MODE_BY_TAG, tag=tag)
        either[key] = old

    # first cycle after the release: a write, then a read
    case.op(OP_FABRIC_RESET, aux=FABRIC_RESET_CYCLES)
    value = rng.getrandbits(64)
    case.write32(pm.ramp_address(target_ramp, 17, 0), value & 0xFFFFFFFF)
    case.write32(pm.ramp_address(target_ramp, 17, 1), value >> 32)
    case.ramps[target_ramp][17] = value
    case.read_ramp_entry(target_ramp, 17)
    case.op(OP_FABRIC_RESET, aux=FABRIC_RESET_CYCLES)
    case.read_record_word(40, 2)

    # the reset clears the staging register
    case.write32(pm.record_address(41, 4, 0), 0x0BADF00D)
    case.read_masked(pm.ADDR_STATUS, 0x6, 0x4)
    case.op(OP_FABRIC_RESET, aux=FABRIC_RESET_CYCLES)
    case.read_masked(pm.ADDR_STATUS, 0x6, 0x0)
    case.write32(pm.record_address(41, 4, 1), 0x0BADF00D, RESP_ERROR)
    case.read_record_word(41, 4)
    case.finish_phase()

    # record write cut by the reset, with spans running
    case.sync()
    for x, y, length, paint in plan[30:]:
        case.span(x, y, length, paint)
    case.wait_beats(30)
    paint, word = 40, 6
    old = case.records[paint].words()[word]
    new = rng.getrandbits(64)
    case.write32(pm.record_address(paint, word, 0), new & 0xFFFFFFFF)
    case.write32(pm.record_address(paint, word, 1), new >> 32, RESP_EITHER, mode=MODE_FABRIC_RESET,
                 delay=1)
    case.records[paint].fields[2 * word] = new & 0xFFFFFFFF
    case.records[paint].fields[2 * word + 1] = new >> 32
    either[("record", paint, word)] = old
    case.read_record_word(paint, word, old)

    # reset right after a burst of ramp writes
    for i in range(6):
        entry = 100 + i
        case.write_ramp_entry(target_ramp, entry, rng.getrandbits(64))
    case.op(OP_FABRIC_RESET, aux=FABRIC_RESET_CYCLES)
    case.read32(pm.ADDR_CONFIG, pm.config_value(banks))
    case.finish_phase()
    case.poll_idle()
    case.readback_all(either)
    return case


def run_reset_paint(banks):
    """paint_rst_n alone: in the cycle of ramp and record writes, mid-traffic, first cycle after."""
    case = Case("reset_paint", banks, 9191)
    rng = case.rng
    fill_everything(case)
    busy = [0, 1] if banks == 16 else [0]
    target_ramp = ramp_of(case, 3) if banks == 16 else 1
    paints = traffic_paints(case, 1, busy)
    plan = traffic(case, paints, 160, 1300)
    flips = [[(300 + 7 * i, 1500 + i, rng.choice([1, 3, 4, 6]), paints[i % len(paints)]) for i in range(30)]
             for _ in range(4)]
    load_paints(case, plan + [span for flip in flips for span in flip])
    either = {}
    cursor = 0

    # ramp and record writes with the reset asserted at swept delays in their data phase
    delays = [0, 9, 18, 27, 36, 45, 54, 63, 72, 81]
    for index, delay in enumerate(delays):
        case.sync()
        for x, y, length, paint in plan[cursor:cursor + 12]:
            case.span(x, y, length, paint)
        cursor += 12
        case.wait_beats(8 + 3 * index)
        if index % 3 == 2:
            paint, word = 45 + index, index % 8
            old = case.records[paint].words()[word]
            address = pm.record_address(paint, word, 0)
            table = ("record", paint, word)
        else:
            entry = (37 * index + 5) % 256
            old = case.ramps[target_ramp][entry]
            address = pm.ramp_address(target_ramp, entry, 0)
            table = ("ramp", target_ramp, entry)
        new = rng.getrandbits(64)
        tag = case.new_tag()
        case.write32(address, new & 0xFFFFFFFF)
        case.write32(address + 4, new >> 32, RESP_EITHER, mode=MODE_PAINT_RESET | MODE_SET_TAG,
                     tag=tag, delay=delay)

        # first cycle after the release: low half, high half, then reads of both words
        other = (address + 0x40) & 0x0FFF if table[0] == "record" else address ^ 0x100
        value = rng.getrandbits(64)
        tag2 = case.new_tag()
        case.write32(other, value & 0xFFFFFFFF)
        case.write32(other + 4, value >> 32, RESP_EITHER, mode=MODE_SET_TAG, tag=tag2)
        case.read32(address, new & 0xFFFFFFFF, RESP_EITHER, alt=old & 0xFFFFFFFF,
                    mode=MODE_CHECK | MODE_BY_TAG, tag=tag)
        case.op(OP_POLL, pm.ADDR_STATUS, data=0x2, alt=0x0, aux=200)
        case.read32(address, new & 0xFFFFFFFF, alt=old & 0xFFFFFFFF, mode=MODE_CHECK | MODE_BY_TAG,
                    tag=tag)
        case.read32(address + 4, new >> 32, alt=old >> 32, mode=MODE_CHECK | MODE_BY_TAG, tag=tag)
        if table[0] == "record":
            other_key = ("record", (other >> 6) & 63, (other >> 3) & 7)
            other_old = case.records[other_key[1]].words()[other_key[2]]
            case.records[table[1]].fields[2 * table[2]] = new & 0xFFFFFFFF
            case.records[table[1]].fields[2 * table[2] + 1] = new >> 32
            case.records[other_key[1]].fields[2 * other_key[2]] = value & 0xFFFFFFFF
            case.records[other_key[1]].fields[2 * other_key[2] + 1] = value >> 32
        else:
            other_key = ("ramp", target_ramp, ((other - 0x2000) >> 3) & 255)
            other_old = case.ramps[target_ramp][other_key[2]]
            case.ramps[target_ramp][table[2]] = new
            case.ramps[target_ramp][other_key[2]] = value
        case.read32(other, value & 0xFFFFFFFF, alt=other_old & 0xFFFFFFFF,
                    mode=MODE_CHECK | MODE_BY_TAG, tag=tag2)
        case.read32(other + 4, value >> 32, alt=other_old >> 32, mode=MODE_CHECK | MODE_BY_TAG, tag=tag2)
        either[table] = old
        either[other_key] = other_old

    # a reset with no AHB traffic, mid-span
    case.sync()
    for x, y, length, paint in plan[cursor:cursor + 12]:
        case.span(x, y, length, paint)
    cursor += 12
    case.wait_beats(25)
    case.op(OP_PAINT_RESET, aux=PAINT_RESET_CYCLES)
    case.read32(pm.ADDR_CONFIG, pm.config_value(banks))

    # resets while paints change every few pixels, so that setup words are in flight
    for wait, flip in zip((2, 5, 9, 14), flips):
        case.sync()
        for x, y, length, paint in flip:
            case.span(x, y, length, paint)
        case.wait_beats(wait)
        case.op(OP_PAINT_RESET, aux=PAINT_RESET_CYCLES)

    # accesses while the paint domain is held in reset, with spans in flight
    case.sync()
    for x, y, length, paint in plan[cursor:cursor + 12]:
        case.span(x, y, length, paint)
    cursor += 12
    case.wait_beats(20)
    case.op(OP_PAINT_RESET, aux=0)
    case.op(OP_POLL, pm.ADDR_STATUS, data=0x2, alt=0x2, aux=20)
    case.read_masked(pm.ADDR_STATUS, 0x1, 0x1)
    case.read32(pm.record_address(60, 1, 0), resp=RESP_ERROR, mode=0)
    case.read32(pm.ramp_address(target_ramp, 9, 1), resp=RESP_ERROR, mode=0)
    value = rng.getrandbits(64)
    address = pm.ramp_address(target_ramp, 11, 0)
    old = case.ramps[target_ramp][11]
    case.write32(address, value & 0xFFFFFFFF)
    case.read_masked(pm.ADDR_STATUS, 0x6, 0x6)
    case.write32(address + 4, value >> 32, RESP_ERROR)
    case.read32(pm.ADDR_CONFIG, pm.config_value(banks))
    case.wait(20)
    case.op(OP_PAINT_RELEASE)
    case.read32(pm.record_address(60, 1, 1), case.records[60].fields[3], RESP_EITHER)
    case.op(OP_POLL, pm.ADDR_STATUS, data=0x2, alt=0x0, aux=200)
    case.read32(address, old & 0xFFFFFFFF)
    case.write32(address + 4, value >> 32)
    case.ramps[target_ramp][11] = value
    case.read_ramp_entry(target_ramp, 11)

    # the paint domain comes back and draws whole spans
    case.sync()
    for x, y, length, paint in plan[cursor:cursor + 20]:
        case.span(x, y, length, paint)
    case.finish_phase()
    case.poll_idle()
    case.readback_all(either)
    return case


def run_shapes(banks):
    """Short shapes of different paints back to back, tiny spans, odd fields and span corners."""
    case = Case("shapes", banks, 1313)
    rng = case.rng
    load_small(case)
    sweeps = [pm.SWEEP_LINEAR, pm.SWEEP_RADIAL, pm.SWEEP_CONICAL]
    for paint in range(12):
        record = random_paint(rng, sweeps[paint % 3], paint % 3, ramp_of(case, paint % 4),
                              (500 + 30 * paint, 2000 + 4 * paint), rng.uniform(40, 300), paint % 5 == 4)
        case.records[paint] = record
    # unused fields and bits, sweep 3 and spread 3, unknown cost
    odd = random_paint(rng, pm.SWEEP_LINEAR, pm.SPREAD_PAD, ramp_of(case, 2), (700, 2100), 60, 0)
    odd.fields[9] |= rng.getrandbits(16) << 16
    odd.fields[11] |= rng.getrandbits(8) << 24
    for index in (10, 12, 13, 14):
        odd.fields[index] = rng.getrandbits(32)
    odd.fields[15] |= 3 | (3 << 2) | (0xFFFFF << 12)
    case.records[20] = odd

    plan = []
    for repeat in range(6):
        trio = rng.sample(range(12), 3)
        for paint in trio:
            for line in range(rng.randint(1, 3)):
                plan.append((480 + 30 * paint + rng.randint(0, 8), 2000 + 4 * paint + line,
                             rng.randint(1, 12), paint))
    for paint in range(12):
        plan.append((500 + 30 * paint, 2001 + 4 * paint, 1, paint))
    for length in (1, 2, 3, 4, 5, 6, 7, 8, 9):
        plan.append((690, 2100 + length, length, 20))
    plan.append((0, 2100, 4096, 0))
    plan.append((4000, 2101, 200, 1))
    plan.append((4095, 2102, 1, 2))
    plan.append((4093, 2103, 7, 3))
    for i in range(10):
        plan.append((500 + 30 * (i % 12), 2010 + i, 2, i % 12))
    load_paints(case, plan)
    case.records[20].fields[15] &= ~(0xF << 8)
    case.load_record(20, case.records[20])

    case.sync()
    for index, (x, y, length, paint) in enumerate(plan):
        case.span(x, y, length, paint, reserved=rng.getrandbits(22) if index % 2 else 0)
    case.finish_phase()
    case.poll_idle()
    return case


def run_rewrite(banks):
    """Ramp entries and a record word rewritten while spans use them."""
    case = Case("rewrite", banks, 2323)
    rng = case.rng
    load_small(case)
    ramp = ramp_of(case, 2)
    case.records[3] = random_paint(rng, pm.SWEEP_LINEAR, pm.SPREAD_REFLECT, ramp, (300, 500), 100, 0)
    case.records[4] = random_paint(rng, pm.SWEEP_RADIAL, pm.SPREAD_PAD, ramp_of(case, 0), (300, 600), 70, 0)
    plan_ramp = [(rng.randint(100, 300), 500 + i, 256, 3) for i in range(12)]
    plan_record = [(rng.randint(100, 300), 600 + i, rng.randint(40, 160), 4) for i in range(20)]

    # second version of record 4: word 7 holds k5 and the control field
    new_record = case.records[4].copy()
    new_record.fields[15] = (new_record.fields[15] & ~(3 << 2)) | (pm.SPREAD_REPEAT << 2)
    new_record.fields[15] = (new_record.fields[15] & ~(3 << 4)) | (ramp_of(case, 1) << 4)
    versions_records = [r.copy() for r in case.records]
    versions_records[4] = new_record
    uses = {3: [(x, y, n) for x, y, n, _ in plan_ramp], 4: [(x, y, n) for x, y, n, _ in plan_record]}
    assign_costs(case, uses, [versions_records])
    case.load_record(3, case.records[3])
    case.load_record(4, case.records[4])

    # ramp entries rewritten once each while the spans run
    case.sync()
    old_ramps = [list(r) for r in case.ramps]
    new_ramps = [list(r) for r in case.ramps]
    changed = rng.sample(range(256), 24)
    for entry in changed:
        new_ramps[ramp][entry] = premultiplied(rng)
    for x, y, length, paint in plan_ramp:
        span = pm.decode_span(pm.encode_span(x, y, length, paint))
        streams = [mixed_beats(case, span, use0, use1)
                   for use0 in (old_ramps, new_ramps) for use1 in (old_ramps, new_ramps)]
        case.span(x, y, length, paint, streams=streams)
    case.wait_beats(30)
    for entry in changed:
        case.write_ramp_entry(ramp, entry, new_ramps[ramp][entry])
    case.finish_phase()

    # after the writes have completed, every span sees the new entries
    case.sync()
    for x, y, length, paint in plan_ramp[:6]:
        case.span(x, y + 100, length, paint)
    case.finish_phase()

    # record word rewritten while spans of that record run; each span sees one version
    case.sync()
    old_records = [r.copy() for r in case.records]
    for x, y, length, paint in plan_record:
        span = pm.decode_span(pm.encode_span(x, y, length, paint))
        streams = [pm.span_beats(span, records, case.ramps, banks) for records in (old_records, versions_records)]
        case.span(x, y, length, paint, streams=streams, consistent=True)
    case.wait_beats(40)
    case.write_record_word(4, 7, new_record.words()[7])
    case.finish_phase()

    # the cached paint was invalidated by the write: the next spans use the new record
    case.sync()
    for x, y, length, paint in plan_record[:8]:
        case.span(x, y + 50, length, paint)
    case.finish_phase()
    case.poll_idle()
    return case


def mixed_beats(case, span, use0, use1):
    """Beats of a span whose entry0 reads see ramps use0 and entry1 reads see ramps use1."""
    record = case.records[span["paint"]]
    beats = []
    for j in range(pm.beat_count(span["length"])):
        mask, data = 0, 0
        for lane in range(4):
            n = 4 * j + lane
            if n >= span["length"]:
                continue
            mask |= 1 << lane
            detail = pm.pixel(record, use0, span["x"] + n, span["y"], case.banks)
            if not detail["void"]:
                ramp = detail["ramp"]
                color = pm.interpolate(use0[ramp][detail["e"]], use1[ramp][detail["e1"]], detail["f"])
                data |= color << (64 * lane)
        beats.append((mask, data))
    return beats


def run_ramp_ends(banks):
    """Pad, repeat and reflect at both ends of the top ramp with its neighbour unloaded."""
    case = Case("ramp_ends", banks, 3434)
    rng = case.rng
    if banks == 16:
        loaded = [0, 1, 3]
        targets = [3, 1]
    else:
        loaded = [0, 1]
        targets = [1, 0]
    load_small(case, loaded)
    paint = 0
    plan = []
    for ramp in targets:
        for spread in (pm.SPREAD_PAD, pm.SPREAD_REPEAT, pm.SPREAD_REFLECT):
            for pixels, offset in ((200.0, -0.3), (40.0, -1.2), (2000.0, 0.99), (2000.0, -0.01)):
                matrix = [[1.0 / pixels, 0.0, offset - 100.0 / pixels], [0.0, 1.0 / pixels, 0.0],
                          [0.0, 0.0, 1.0]]
                case.records[paint] = pm.make_linear(matrix, (0.0, 0.0), (1.0, 0.0), spread, ramp)
                plan.append((90, 10 + paint, 256, paint))
                paint += 1
            matrix = [[-1.0 / 300, 0.0, 1.05 + 100.0 / 300], [0.0, 1.0 / 300, 0.0], [0.0, 0.0, 1.0]]
            case.records[paint] = pm.make_linear(matrix, (0.0, 0.0), (1.0, 0.0), spread, ramp)
            plan.append((90, 10 + paint, 256, paint))
            paint += 1
    load_paints(case, plan)
    case.sync()
    for x, y, length, p in plan:
        case.span(x, y, length, p)
    case.finish_phase()
    case.poll_idle()
    return case


READY_RAMP_READS = 60


def run_ready(banks):
    """Random color_ready, long stalls among them, every beat delivered once."""
    case = Case("ready", banks, 4545)
    rng = case.rng
    load_small(case)
    sweeps = [pm.SWEEP_LINEAR, pm.SWEEP_RADIAL, pm.SWEEP_CONICAL]
    for paint in range(6):
        case.records[paint] = random_paint(rng, sweeps[paint % 3], paint % 3, ramp_of(case, paint % 4),
                                           (400, 3000 + 20 * paint), rng.uniform(40, 400), paint == 4)
    plan = []
    for i in range(70):
        paint = rng.randrange(6)
        plan.append((rng.randint(250, 400), 3000 + 20 * paint + (i % 16), rng.choice([1, 5, 8, 31, 64, 150]),
                     paint))
    load_paints(case, plan)
    case.sync()
    for x, y, length, paint in plan:
        case.span(x, y, length, paint, gap=rng.choice([0, 0, 1, 7]))
    # Ramp reads while the color port stalls, so that some are taken while a
    # beat's command waits for return credit and needs the same bank.
    for _ in range(READY_RAMP_READS):
        case.wait(rng.randint(0, 40))
        ramp, entry = rng.randrange(case.ramp_count()), rng.randrange(256)
        case.read32(pm.ramp_address(ramp, entry), case.ramps[ramp][entry] & 0xFFFFFFFF)
    case.finish_phase()
    case.poll_idle()
    case.params[PARAM_READY_MODE] = 3
    case.params[PARAM_READY_PERCENT] = 50
    return case


VOID_EDGE = 200

# V slope, turns scale and start angle (2^-16 turns) for void columns left and right of the
# edge; found for 8 banks only
VOID_EDGE_SHAPE = {8: (0.004, 64.0, {"left": 30, "right": 12})}

# the same for a quarter of the turns scale, where every beat takes one crossbar cycle
VOID_STREAM_SHAPE = {8: (0.004, 16.0, {"left": 96, "right": 48})}


def void_edge_paint(ramp, banks, side, shape=None):
    """Projective conical paint whose pixels are void left of column VOID_EDGE, or from it on.

    The angle of (U, V) does not depend on W, so t keeps a nearly even step of about seven
    entries per pixel up to the edge, and every beat takes two crossbar cycles. In the beat on
    the edge two lit lanes read two words of bank 2, and the two void lanes ask for entries 0
    and 1. A train of two-beat spans on the edge keeps the crossbar busy, so a void pixel that
    asked for another word of bank 2 would add a cycle to every span and break the latency
    bound. The left train has void pixels in lanes 0 and 1, the right one in lanes 2 and 3.
    Under VOID_STREAM_SHAPE the step is about a quarter as long and every beat takes one cycle.
    """
    slope, scale, starts = (shape or VOID_EDGE_SHAPE)[banks]
    if side == "left":
        w_row = [0.125, 0.0, -(VOID_EDGE - 0.5) / 8.0]
    else:
        w_row = [-0.125, 0.0, (VOID_EDGE + 0.5) / 8.0]
    matrix = [[0.0, 0.0, 1.0], [slope, 0.0, 0.0], w_row]
    return pm.make_conical(matrix, (0.0, 0.0), starts[side] / 65536.0, scale, pm.SPREAD_REPEAT, ramp, 1)


def check_void_edge(case, train):
    """Every beat of a train span takes exactly two cycles, and in its one beat with void
    pixels the lit lanes read two words of bank 2."""
    for x, y, length, paint in train:
        record = case.records[paint]
        beats = [[pm.pixel(record, case.ramps, x + n, y, case.banks) for n in range(j, j + 4)]
                 for j in range(0, length, 4)]
        cycles = [pm.beat_cycles({d[key] for d in beat for key in ("entry0", "entry1")}, case.banks)
                  for beat in beats]
        edge = [beat for beat in beats if any(d["void"] for d in beat)]
        words = set()
        if len(edge) == 1:
            words = {pm.ramp_location(d[key], case.banks)[1] for d in edge[0] if not d["void"]
                     for key in ("entry0", "entry1")
                     if pm.ramp_location(d[key], case.banks)[0] == 2}
        if cycles != [2] * len(beats) or len(edge) != 1 or len(words) != 2:
            raise SystemExit("void edge span at (%d, %d): beat cycles %s, %d beats with void pixels, "
                             "%d words of bank 2 on the edge" % (x, y, cycles, len(edge), len(words)))


def check_void_stream(case, spans):
    """Every beat of a stream span takes one cycle, and in its one beat with void pixels beside
    lit ones the lit lanes read banks 2 to 5 at words of another row than entries 0 and 1, so a
    void lane that asked for any of entries 2 to 5 would add a cycle inside the span."""
    for x, y, length, paint in spans:
        record = case.records[paint]
        row = pm.ramp_location(record.ramp(case.banks) << 8, case.banks)[1]
        beats = [[pm.pixel(record, case.ramps, x + n, y, case.banks) for n in range(j, j + 4)]
                 for j in range(0, length, 4)]
        cycles = [pm.beat_cycles({d[key] for d in beat for key in ("entry0", "entry1")}, case.banks)
                  for beat in beats]
        edge = [j for j, beat in enumerate(beats)
                if any(d["void"] for d in beat) and not all(d["void"] for d in beat)]
        far = set()
        if len(edge) == 1:
            far = {bank for d in beats[edge[0]] if not d["void"] for key in ("entry0", "entry1")
                   for bank, word in [pm.ramp_location(d[key], case.banks)] if word != row}
        if cycles != [1] * len(beats) or len(edge) != 1 or edge[0] == 0 or not {2, 3, 4, 5} <= far:
            raise SystemExit("void stream span at (%d, %d): beat cycles %s, mixed beats %s, banks %s "
                             "read at another row on the edge" % (x, y, cycles, edge, sorted(far)))


def run_gradients(banks):
    """Every sweep against geometry: a = 0 focal, both radial signs, conical, void pixels, then
    trains of spans on a void edge and spans whose beats take one cycle across it."""
    case = Case("gradients", banks, 5656)
    rng = case.rng
    load_small(case)
    paints = []

    # start circle (0,0) r 0 and end circle (100,0) r 100 in pixels, around pixel (160, 400)
    focal_matrix = [[0.01, 0.0, -1.6], [0.0, 0.01, -4.0], [0.0, 0.0, 1.0]]
    for spread in range(3):
        case.records[len(paints)] = pm.make_radial(focal_matrix, (0.0, 0.0), 0.0, (1.0, 0.0), 1.0,
                                                   spread, ramp_of(case, spread))
        paints.append(len(paints))
    focal_projective = [[0.01, 0.0, -1.6], [0.0, 0.01, -4.0], [0.0004, 0.0002, 0.9]]
    case.records[len(paints)] = pm.make_radial(focal_projective, (0.0, 0.0), 0.0, (1.0, 0.0), 1.0,
                                               pm.SPREAD_REFLECT, ramp_of(case, 3), 1)
    paints.append(len(paints))
    near_focal = pm.make_radial(focal_matrix, (0.0, 0.0), 0.0, (1.0, 0.0), 1.005, pm.SPREAD_PAD, 1)
    case.records[len(paints)] = near_focal
    paints.append(len(paints))

    affine = [[1.0 / 128, 0.0, -1.25], [0.0, 1.0 / 128, -3.125], [0.0, 0.0, 1.0]]
    case.records[len(paints)] = pm.make_radial(affine, (0.1, 0.0), 0.1, (0.7, 0.3), 0.35,
                                               pm.SPREAD_REPEAT, ramp_of(case, 2))
    paints.append(len(paints))
    case.records[len(paints)] = pm.make_radial(affine, (0.0, 0.0), 0.05, (0.1, -0.05), 0.9,
                                               pm.SPREAD_REFLECT, ramp_of(case, 0))
    paints.append(len(paints))
    case.records[len(paints)] = pm.make_conical(affine, (0.0, 0.0), 0.125, 1.0, pm.SPREAD_PAD,
                                                ramp_of(case, 1))
    paints.append(len(paints))
    case.records[len(paints)] = pm.make_conical(affine, (0.0, 0.0), 0.9, 3.0, pm.SPREAD_REPEAT,
                                                ramp_of(case, 3))
    paints.append(len(paints))
    case.records[len(paints)] = pm.make_linear(affine, (-0.5, 0.2), (0.8, 0.6), pm.SPREAD_REFLECT,
                                               ramp_of(case, 0))
    paints.append(len(paints))

    # W crosses zero inside the spans: void pixels on one side
    crossing = [[1.0 / 128, 0.0, -1.25], [0.0, 1.0 / 128, -3.125], [-1.0 / 100, 0.0, 2.0]]
    case.records[len(paints)] = pm.make_linear(crossing, (0.0, 0.0), (1.0, 0.0), pm.SPREAD_REPEAT,
                                               ramp_of(case, 1), 1)
    paints.append(len(paints))
    case.records[len(paints)] = pm.make_radial(crossing, (0.0, 0.0), 0.1, (0.2, 0.0), 1.0,
                                               pm.SPREAD_PAD, ramp_of(case, 2), 1)
    paints.append(len(paints))

    plan = []
    for paint in paints:
        for row in range(3):
            plan.append((rng.randint(0, 60), 340 + 20 * row + rng.randint(0, 10), 256, paint))

    # W of one LSB at pixel 200: u and v saturate both ways, then the pixels turn void
    tiny = [[1.0 / 128, 0.0, -1.25], [0.0, 1.0 / 128, -3.125], [-1.0 / 64, 0.0, 200.5 / 64 + 2.0 ** -22]]
    case.records[len(paints)] = pm.make_linear(tiny, (0.0, 0.0), (1.0, 0.5), pm.SPREAD_REFLECT,
                                               ramp_of(case, 2), 1)
    for row in (300, 400, 500):
        plan.append((150, row, 100, len(paints)))
    paints.append(len(paints))
    case.records[len(paints)] = pm.make_radial(tiny, (0.0, 0.0), 0.1, (0.3, 0.0), 1.0, pm.SPREAD_PAD,
                                               ramp_of(case, 1), 1)
    for row in (300, 500):
        plan.append((180, row, 40, len(paints)))
    paints.append(len(paints))

    # affine coordinates beyond the s7.16 range
    wide = [[0.5, 0.0, -20.0], [0.0, -0.5, 100.0], [0.0, 0.0, 1.0]]
    case.records[len(paints)] = pm.make_conical(wide, (0.0, 0.0), 0.3, 1.0, pm.SPREAD_REPEAT,
                                                ramp_of(case, 3))
    plan.append((0, 100, 640, len(paints)))
    plan.append((0, 700, 640, len(paints)))
    paints.append(len(paints))

    # pixels on and just below the u axis, and on the v axis
    axes = [([[1.0 / 64, 0.0, -3.0], [0.0, 0.0, 0.0], [0.0, 0.0, 1.0]], 0.0),
            ([[1.0 / 64, 0.0, -3.0], [0.0, 0.0, -2.0 ** -24], [0.0, 0.0, 1.0]], 0.75),
            ([[0.0, 0.0, 0.0], [1.0 / 64, 0.0, -3.0], [0.0, 0.0, 1.0]], 0.5)]
    for matrix, start in axes:
        case.records[len(paints)] = pm.make_conical(matrix, (0.0, 0.0), start, 1.0, pm.SPREAD_REPEAT,
                                                    ramp_of(case, 2))
        plan.append((100, 7, 256, len(paints)))
        paints.append(len(paints))

    # u equal to v: the angle table's last entry (mn/mx rounds up to one)
    first = next(u for u in range(1 << 22, 1 << 23) if pm.conical_angle(u, u) == pm.ATAN[64])
    for sign in (1.0, -1.0):
        start = sign * (first - 64) / 65536.0
        diagonal = [[sign * 2.0 ** -16, 0.0, start], [sign * 2.0 ** -16, 0.0, start], [0.0, 0.0, 1.0]]
        record = pm.make_conical(diagonal, (0.0, 0.0), 0.05, 1.0, pm.SPREAD_PAD, ramp_of(case, 0))
        case.records[len(paints)] = record
        plan.append((0, 10, 512, len(paints)))
        paints.append(len(paints))

    # void edge trains, each sent from idle after the rest
    trains = []
    if banks in VOID_EDGE_SHAPE:
        for side, first in (("left", VOID_EDGE - 2), ("right", VOID_EDGE - 6)):
            case.records[len(paints)] = void_edge_paint(ramp_of(case, 1), banks, side)
            trains.append([(first, 600 + i, 8, len(paints)) for i in range(160)])
            paints.append(len(paints))
    else:
        print("gradients: no void edge trains at %d banks" % banks)

    # void and lit lanes in beats of one cycle, from idle after the trains
    stream = []
    if banks in VOID_STREAM_SHAPE:
        sides = []
        for side in ("left", "right"):
            case.records[len(paints)] = void_edge_paint(ramp_of(case, 1), banks, side, VOID_STREAM_SHAPE)
            sides.append(len(paints))
            paints.append(len(paints))
        for i in range(24):
            x = VOID_EDGE - 2 - 4 * rng.randint(1, 6)
            stream.append((x, 800 + i, VOID_EDGE - 2 - x + 4 * rng.randint(1, 8), sides[i % 2]))
    load_paints(case, plan + [span for train in trains for span in train] + stream)
    case.sync()
    for x, y, length, paint in plan:
        case.span(x, y, length, paint)
    case.finish_phase()
    case.poll_idle()
    for train in trains:
        check_void_edge(case, train)
        case.sync()
        for x, y, length, paint in train:
            case.span(x, y, length, paint)

        # paced ramp reads take crossbar cycles of their own while the train runs
        case.wait_beats(20)
        for i in range(20):
            case.read_ramp_entry(ramp_of(case, 0), (37 * i) % 256)
        case.finish_phase()
        case.poll_idle()
    if stream:
        check_void_stream(case, stream)
        case.sync(back_to_back=True)
        for x, y, length, paint in stream:
            case.span(x, y, length, paint)
        case.finish_phase()
        case.poll_idle()
    return case


# ---------------------------------------------------------------------------
# Latency sweep
# ---------------------------------------------------------------------------

# Ranges as (first, last, step). The testbench run reads at every fifth offset and for one P length
# of each beat count from 31 to 48, and runs every length without the read.
# scripts/run_latency_sweep.sh runs every length and offset.
SWEEP = {
    "lengths": (121, 189, 4),   # P lengths with the read, pixels
    "offsets": (0, 110, 5),     # read after P's transfer, paint_clk edges
    "quiet":   (120, 189, 1),   # P lengths without the read
}

SWEEP_GROUP_READ = 1
SWEEP_GROUP_QUIET = 2
SWEEP_READ = (0, 255)           # ramp 0, entry 255 (0x27F8)
SWEEP_CACHED, SWEEP_P, SWEEP_Q = 2, 0, 1
SWEEP_Q_LENGTH = 6

# Record 2's only beat leaves at most 44 cycles after its transfer, so P finds the generator idle.
SWEEP_P_GAP = 48


def sweep_paint(m00, m02, cost):
    """Linear repeat paint on ramp 0 with U = m00 X + m02 and W = 1."""
    record = pm.Record()
    record.fields[0] = m00
    record.fields[2] = m02
    record.fields[8] = 0x01000000
    record.fields[9] = pm.K0_ONE
    record.fields[15] = pm.make_control(pm.SWEEP_LINEAR, pm.SPREAD_REPEAT, 0, cost=cost)
    return record


def sweep_positions(case, length):
    """(x, y, beats) of the spans of record 2, P and Q, each with its declared beat cost true.

    With 16 banks the same records declare more than the true cost, which the bound allows.
    """
    rng = random.Random(case.seed * 4096 + length)
    placed = []
    for paint, pixels in ((SWEEP_CACHED, 4), (SWEEP_P, length), (SWEEP_Q, SWEEP_Q_LENGTH)):
        declared = case.records[paint].beat_cost
        for _ in range(100):
            span = {"x": rng.randint(0, 4096 - pixels), "y": rng.randint(0, 4095), "length": pixels,
                    "paint": paint}
            cost = pm.span_beat_cycles(span, case.records, case.ramps, case.banks, MASKED_LANES)
            if cost == declared or (case.banks == 16 and cost < declared):
                break
        else:
            raise SystemExit("latency_sweep: no place where paint %d costs %d" % (paint, declared))
        placed.append((span["x"], span["y"], pm.span_beats(span, case.records, case.ramps, case.banks)))
    return placed


def sweep_values(name):
    first, last, step = SWEEP[name]
    return list(range(first, last + 1, step))


def run_latency_sweep(banks):
    """P of 120 to 189 pixels, Q right behind it, and one ramp read swept over P's transfer."""
    case = Case("latency_sweep", banks, 7272)
    case.options = " ".join("--%s %d:%d:%d" % ((name,) + SWEEP[name]) for name in sorted(SWEEP))
    load_small(case)
    m02 = case.rng.getrandbits(24)
    case.records[SWEEP_CACHED] = sweep_paint(0x00000800, m02, 1)
    case.records[SWEEP_P] = sweep_paint(0x00040000, m02, 2)
    case.records[SWEEP_Q] = sweep_paint(0x00080000, m02, 4)
    for paint in (SWEEP_CACHED, SWEEP_P, SWEEP_Q):
        case.load_record(paint, case.records[paint])
    ramp, entry = SWEEP_READ
    read_address = pm.ramp_address(ramp, entry)
    read_value = case.ramps[ramp][entry] & 0xFFFFFFFF

    # Every trial starts with a paint reset and one span of record 2, so that record 2 is the
    # cached paint and the contexts, queues and pacing are the same at P's transfer.
    read_lengths = sweep_values("lengths")
    trials = 0
    for length in sorted(set(read_lengths) | set(sweep_values("quiet"))):
        cached, p, q = sweep_positions(case, length)
        offsets = sweep_values("offsets") if length in read_lengths else []
        if length in sweep_values("quiet"):
            offsets.append(None)
        for offset in offsets:
            case.op(OP_PAINT_RESET, aux=PAINT_RESET_CYCLES)
            case.sync(group=SWEEP_GROUP_QUIET if offset is None else SWEEP_GROUP_READ)
            case.span(cached[0], cached[1], 4, SWEEP_CACHED, streams=[cached[2]])
            p_line = len(case.spans)
            case.span(p[0], p[1], length, SWEEP_P, gap=SWEEP_P_GAP, streams=[p[2]])
            case.span(q[0], q[1], SWEEP_Q_LENGTH, SWEEP_Q, streams=[q[2]])
            if offset is not None:
                case.op(OP_WAIT_SPAN, addr=p_line, aux=offset)
                case.read32(read_address, read_value)
            case.finish_phase()
            trials += 1
    case.poll_idle()
    case.params[PARAM_WATCHDOG_CYCLES] = 100000 + 400 * trials
    return case


# ---------------------------------------------------------------------------
# Latency stress (outside the bench)
# ---------------------------------------------------------------------------
# Linear repeat paints whose declared cost is the true cost of every beat at
# any position: entries a pixel, m00 and cost with 8 banks.
STRESS_KINDS = ((1 / 32.0, 0x00000800, 1), (2, 0x00020000, 1), (4, 0x00040000, 2),
                (8, 0x00080000, 4), (12, 0x000C0000, 2), (16, 0x00100000, 4))
STRESS_PHASES = 250


def run_latency_stress(banks, seed):
    """Random mixes of steep and cost-1 spans, hits and misses, with paced ramp reads."""
    if banks != 8:
        raise SystemExit("latency_stress: the paints' costs hold for 8 banks only")
    case = Case("latency_stress_%d" % seed, banks, seed)
    rng = case.rng
    load_small(case)
    paints = list(range(24))
    for paint in paints:
        _, m00, cost = STRESS_KINDS[paint % len(STRESS_KINDS)]
        case.records[paint] = sweep_paint(m00, rng.getrandbits(24), cost)
        case.records[paint].fields[15] = pm.make_control(pm.SWEEP_LINEAR, pm.SPREAD_REPEAT,
                                                         rng.randint(0, 1), cost=cost)
        case.load_record(paint, case.records[paint])

    for phase in range(STRESS_PHASES):
        case.sync()
        short = rng.random() < 0.5
        for _ in range(rng.randint(2, 7)):
            if short:
                length = rng.choice([rng.randint(1, 12), rng.randint(20, 80), rng.randint(100, 256)])
            else:
                length = rng.randint(1, 256)
            case.span(rng.randint(0, 600), 10 + phase % 500, length, rng.choice(paints))
        for _ in range(rng.randint(0, 3)):
            case.wait(rng.randint(0, 90))
            entry = rng.randint(0, 255)
            case.read32(pm.ramp_address(0, entry), case.ramps[0][entry] & 0xFFFFFFFF)
        case.finish_phase()
        if rng.random() < 0.3:
            case.poll_idle()
    case.poll_idle()
    return case


RUNS = {
    "workload": run_workload,
    "latency": run_latency,
    "conflict": run_conflict,
    "ahb": run_ahb,
    "reset_fabric": run_reset_fabric,
    "reset_paint": run_reset_paint,
    "shapes": run_shapes,
    "rewrite": run_rewrite,
    "ramp_ends": run_ramp_ends,
    "ready": run_ready,
    "gradients": run_gradients,
    "latency_sweep": run_latency_sweep,
}


def design_banks():
    """RAMP_BANKS as the top's parameter default states it."""
    path = os.path.join(ROOT, "rtl", "top", "paint_gen.sv")
    with open(path) as f:
        found = re.search(r"parameter\s+int\s+RAMP_BANKS\s*=\s*(\d+)", f.read())
    if not found:
        raise SystemExit("RAMP_BANKS default not found in %s" % path)
    return int(found.group(1))


def sweep_bounds(text):
    parts = [int(part) for part in text.split(":")]
    if len(parts) == 2:
        parts.append(1)
    if len(parts) != 3 or parts[2] < 1 or parts[1] < parts[0]:
        raise argparse.ArgumentTypeError("expected FIRST:LAST[:STEP]")
    return tuple(parts)


def main(argv):
    global MASKED_LANES
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("--banks", type=int, choices=[8, 16],
                        help="ramp banks (default: the top's RAMP_BANKS)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--masked-lanes", choices=["bound", "computed", "void", "none"], default="computed",
                        help="what lanes past a span's end ask of the crossbar, for beat costs")
    for name, text in (("lengths", "P lengths with the read, pixels"),
                       ("offsets", "read offsets after P's transfer, paint_clk edges"),
                       ("quiet", "P lengths without the read, pixels")):
        parser.add_argument("--" + name, type=sweep_bounds, metavar="FIRST:LAST[:STEP]",
                            help="latency_sweep: %s (default %d:%d:%d)" % ((text,) + SWEEP[name]))
    parser.add_argument("--stress-seed", type=int, action="append", default=[], metavar="SEED",
                        help="write the latency_stress case of this seed instead of the runs")
    parser.add_argument("runs", nargs="*", choices=sorted(RUNS) + [[]], default=[])
    args = parser.parse_args(argv)
    MASKED_LANES = args.masked_lanes
    for name in SWEEP:
        if getattr(args, name):
            SWEEP[name] = getattr(args, name)
    if args.banks is None:
        args.banks = design_banks()
    if args.stress_seed:
        for seed in args.stress_seed:
            case = run_latency_stress(args.banks, seed)
            ahb, spans, beats, pixels = case.write(args.out)
            print("%-20s ahb %5d spans %4d beats %6d pixels %6d" % (case.name, ahb, spans, beats, pixels))
        return 0
    for name in args.runs or sorted(RUNS):
        case = RUNS[name](args.banks)
        ahb, spans, beats, pixels = case.write(args.out)
        print("%-14s ahb %5d spans %4d beats %6d pixels %6d" % (name, ahb, spans, beats, pixels))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
