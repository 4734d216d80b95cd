import math
from dataclasses import dataclass, field

import numpy as np

ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]

# libjpeg's tables at quality 50, in natural order
LUMA_Q50 = [
    16, 11, 10, 16, 24, 40, 51, 61, 12, 12, 14, 19, 26, 58, 60, 55,
    14, 13, 16, 24, 40, 57, 69, 56, 14, 17, 22, 29, 51, 87, 80, 62,
    18, 22, 37, 56, 68, 109, 103, 77, 24, 35, 55, 64, 81, 104, 113, 92,
    49, 64, 78, 87, 103, 121, 120, 101, 72, 92, 95, 98, 112, 100, 103, 99,
]
CHROMA_Q50 = [
    17, 18, 24, 47, 99, 99, 99, 99, 18, 21, 26, 66, 99, 99, 99, 99,
    24, 26, 56, 99, 99, 99, 99, 99, 47, 66, 99, 99, 99, 99, 99, 99,
] + [99] * 32

MAX_CORRECTION_BITS = 1000


def quality_table(base, quality):
    # libjpeg's scaling, zigzag order
    scale = 5000 // quality if quality < 50 else 200 - 2 * quality
    natural = [min(255, max(1, (q * scale + 50) // 100)) for q in base]
    return [natural[ZIGZAG[k]] for k in range(64)]


@dataclass
class Scan:
    comps: tuple
    ss: int = 0
    se: int = 0
    ah: int = 0
    al: int = 0
    before: list = field(default_factory=list)
    fixed: dict = field(default_factory=dict)
    force_long: tuple = ()
    final_eob_class: int = None
    corrupt_block: int = None


@dataclass
class Frame:
    width: int
    height: int
    yuv420: bool
    ids: tuple = (1, 2, 3)
    tq: tuple = (0, 1, 1)
    dc_slots: tuple = (0, 1, 1)
    ac_slots: tuple = (0, 1, 1)

    def __post_init__(self):
        if self.yuv420:
            self.h, self.v = (2, 1, 1), (2, 1, 1)
            self.mcu_cols = -(-self.width // 16)
            self.mcu_rows = -(-self.height // 16)
            widths = (self.width, -(-self.width // 2), -(-self.width // 2))
            heights = (self.height, -(-self.height // 2), -(-self.height // 2))
        else:
            self.h, self.v = (1, 1, 1), (1, 1, 1)
            self.mcu_cols = -(-self.width // 8)
            self.mcu_rows = -(-self.height // 8)
            widths = (self.width,) * 3
            heights = (self.height,) * 3
        self.tile_cols = tuple(self.mcu_cols * h for h in self.h)
        self.tile_rows = tuple(self.mcu_rows * v for v in self.v)
        self.data_cols = tuple(-(-w // 8) for w in widths)
        self.data_rows = tuple(-(-h // 8) for h in heights)


def segment(marker, body):
    return bytes([0xFF, marker]) + (len(body) + 2).to_bytes(2, "big") + bytes(body)


def dqt_segment(tables):
    body = bytearray()
    for slot, table in tables.items():
        if max(table) > 255:
            body.append(0x10 | slot)
            for q in table:
                body += q.to_bytes(2, "big")
        else:
            body.append(slot)
            body += bytes(table)
    return segment(0xDB, body)


def dht_segment(tables):
    body = bytearray()
    for (kind, slot), (counts, values) in tables.items():
        body.append((kind << 4) | slot)
        body += bytes(counts)
        body += bytes(values)
    return segment(0xC4, body)


def jfif_segment():
    return segment(0xE0, b"JFIF\x00\x01\x01\x00\x00\x01\x00\x01\x00\x00")


def optimal_lengths(freq):
    # libjpeg's jpeg_gen_optimal_table, the all-ones code kept free
    counts = [0] * 257
    for symbol, n in freq.items():
        counts[symbol] = n
    counts[256] = 1
    codesize = [0] * 257
    others = [-1] * 257
    while True:
        c1 = c2 = -1
        v = None
        for i in range(257):
            if counts[i] and (v is None or counts[i] <= v):
                v, c1 = counts[i], i
        v = None
        for i in range(257):
            if counts[i] and i != c1 and (v is None or counts[i] <= v):
                v, c2 = counts[i], i
        if c2 < 0:
            break
        counts[c1] += counts[c2]
        counts[c2] = 0
        codesize[c1] += 1
        while others[c1] >= 0:
            c1 = others[c1]
            codesize[c1] += 1
        others[c1] = c2
        codesize[c2] += 1
        while others[c2] >= 0:
            c2 = others[c2]
            codesize[c2] += 1
    bits = [0] * 33
    for i in range(257):
        if codesize[i]:
            bits[codesize[i]] += 1
    for i in range(32, 16, -1):
        while bits[i] > 0:
            j = i - 2
            while bits[j] == 0:
                j -= 1
            bits[i] -= 2
            bits[i - 1] += 1
            bits[j + 1] += 2
            bits[j] -= 1
    i = 16
    while bits[i] == 0:
        i -= 1
    bits[i] -= 1
    order = sorted((codesize[s], s) for s in range(256) if codesize[s])
    lengths = {}
    position = 0
    for length in range(1, 17):
        for _ in range(bits[length]):
            lengths[order[position][1]] = length
            position += 1
    return lengths


def table_from_lengths(lengths):
    counts = [0] * 16
    values = []
    for symbol, length in sorted(lengths.items(), key=lambda item: (item[1], item[0])):
        counts[length - 1] += 1
        values.append(symbol)
    return counts, values


def canonical_codes(counts, values):
    codes = {}
    code = 0
    index = 0
    for length in range(1, 17):
        for _ in range(counts[length - 1]):
            codes[values[index]] = (code, length)
            code += 1
            index += 1
        code <<= 1
    return codes


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.n = 0

    def put(self, value, n):
        for i in range(n - 1, -1, -1):
            self.acc = (self.acc << 1) | ((value >> i) & 1)
            self.n += 1
            if self.n == 8:
                self.out.append(self.acc)
                if self.acc == 0xFF:
                    self.out.append(0)
                self.acc = 0
                self.n = 0

    def flush(self):
        if self.n:
            self.put((1 << (8 - self.n)) - 1, 8 - self.n)
        return bytes(self.out)


def magnitude_bits(value, size):
    return value if value >= 0 else value + (1 << size) - 1


# symbols and bits of one scan, in the order of libjpeg's jcphuff.c
class ScanCoder:
    def __init__(self, frame, coefs, scan):
        self.frame = frame
        self.coefs = coefs
        self.scan = scan
        self.events = []
        self.eobrun = 0
        self.correction = []
        self.last_dc = [0, 0, 0]

    def symbol(self, kind, c, value):
        slot = (self.frame.dc_slots if kind == 0 else self.frame.ac_slots)[c]
        self.events.append(("sym", (kind, slot), value))

    def bits(self, value, n):
        if n:
            self.events.append(("bits", value, n))

    def blocks(self):
        f = self.frame
        if len(self.scan.comps) > 1:
            for my in range(f.mcu_rows):
                for mx in range(f.mcu_cols):
                    for c in self.scan.comps:
                        for dy in range(f.v[c]):
                            for dx in range(f.h[c]):
                                yield c, mx * f.h[c] + dx, my * f.v[c] + dy
        else:
            c = self.scan.comps[0]
            for by in range(f.data_rows[c]):
                for bx in range(f.data_cols[c]):
                    yield c, bx, by

    def run(self):
        scan = self.scan
        if scan.ss == 0:
            coder = self.dc_first if scan.ah == 0 else self.dc_refine
        else:
            coder = self.ac_first if scan.ah == 0 else self.ac_refine
        for index, (c, bx, by) in enumerate(self.blocks()):
            if index == scan.corrupt_block:
                self.emit_eobrun(c)
                self.bits(0xFFFF, 16)
            coder(c, self.coefs[c][by][bx])
        if self.eobrun:
            self.emit_eobrun(scan.comps[0], scan.final_eob_class)
        return self.events

    def dc_first(self, c, block):
        value = int(block[0]) >> self.scan.al
        diff = value - self.last_dc[c]
        self.last_dc[c] = value
        size = abs(diff).bit_length()
        self.symbol(0, c, size)
        self.bits(magnitude_bits(diff, size), size)

    def dc_refine(self, c, block):
        self.bits((int(block[0]) >> self.scan.al) & 1, 1)

    def emit_eobrun(self, c, eob_class=None):
        if not self.eobrun:
            return
        if eob_class is None:
            eob_class = self.eobrun.bit_length() - 1
            run_bits = self.eobrun
        else:
            # the run is coded longer than the blocks left in the scan
            run_bits = (1 << eob_class) - 1
        self.symbol(1, c, eob_class << 4)
        self.bits(run_bits & ((1 << eob_class) - 1), eob_class)
        for bit in self.correction:
            self.bits(bit, 1)
        self.correction = []
        self.eobrun = 0

    def ac_first(self, c, block):
        al = self.scan.al
        run = 0
        for k in range(self.scan.ss, self.scan.se + 1):
            value = int(block[k])
            magnitude = abs(value) >> al
            if magnitude == 0:
                run += 1
                continue
            self.emit_eobrun(c)
            while run > 15:
                self.symbol(1, c, 0xF0)
                run -= 16
            size = magnitude.bit_length()
            self.symbol(1, c, (run << 4) | size)
            self.bits(magnitude if value > 0 else ~magnitude & ((1 << size) - 1), size)
            run = 0
        if run:
            self.eobrun += 1
            if self.eobrun == 0x7FFF:
                self.emit_eobrun(c)

    def ac_refine(self, c, block):
        al = self.scan.al
        ss, se = self.scan.ss, self.scan.se
        absolute = {k: abs(int(block[k])) >> al for k in range(ss, se + 1)}
        last_new = max([k for k, a in absolute.items() if a == 1], default=-1)
        run = 0
        pending = []
        for k in range(ss, se + 1):
            a = absolute[k]
            if a == 0:
                run += 1
                continue
            while run > 15 and k <= last_new:
                self.emit_eobrun(c)
                self.symbol(1, c, 0xF0)
                run -= 16
                for bit in pending:
                    self.bits(bit, 1)
                pending = []
            if a > 1:
                pending.append(a & 1)
                continue
            self.emit_eobrun(c)
            self.symbol(1, c, (run << 4) | 1)
            self.bits(0 if block[k] < 0 else 1, 1)
            for bit in pending:
                self.bits(bit, 1)
            pending = []
            run = 0
        if run or pending:
            self.eobrun += 1
            self.correction += pending
            limit = None if self.scan.final_eob_class else MAX_CORRECTION_BITS - 64 + 1
            if self.eobrun == 0x7FFF or (limit and len(self.correction) > limit):
                self.emit_eobrun(c)


def scan_header(frame, scan):
    body = bytearray([len(scan.comps)])
    for c in scan.comps:
        dc = frame.dc_slots[c] if scan.ss == 0 and scan.ah == 0 else 0
        ac = frame.ac_slots[c] if scan.ss > 0 else 0
        body += bytes([frame.ids[c], (dc << 4) | ac])
    body += bytes([scan.ss, scan.se, (scan.ah << 4) | scan.al])
    return segment(0xDA, body)


def encode_scan(frame, coefs, scan):
    events = ScanCoder(frame, coefs, scan).run()
    freq = {}
    for kind, key, value in events:
        if kind == "sym":
            freq.setdefault(key, {})
            freq[key][value] = freq[key].get(value, 0) + 1
    tables = {}
    for key, counts in sorted(freq.items()):
        if key in scan.fixed:
            tables[key] = scan.fixed[key]
            continue
        lengths = optimal_lengths(counts)
        for symbol in scan.force_long:
            if symbol in lengths and key[0] == 1:
                lengths[symbol] = 16
        tables[key] = table_from_lengths(lengths)
    codes = {key: canonical_codes(*table) for key, table in tables.items()}
    writer = BitWriter()
    for kind, key, value in events:
        if kind == "sym":
            code, length = codes[key][value]
            writer.put(code, length)
        else:
            writer.put(key, value)
    out = bytearray()
    if tables:
        out += dht_segment(tables)
    out += scan_header(frame, scan)
    out += writer.flush()
    return bytes(out), tables


def encode(frame, coefs, qtables, script, header=(), dqt_split=False):
    # coefs[c][by][bx][k] quantized, k in zigzag order
    out = bytearray(b"\xFF\xD8")
    out += jfif_segment()
    for extra in header:
        out += extra
    if dqt_split:
        for slot, table in qtables.items():
            out += dqt_segment({slot: table})
    elif qtables:
        out += dqt_segment(qtables)
    body = bytearray([8]) + frame.height.to_bytes(2, "big") + frame.width.to_bytes(2, "big") + bytes([3])
    for c in range(3):
        body += bytes([frame.ids[c], (frame.h[c] << 4) | frame.v[c], frame.tq[c]])
    out += segment(0xC2, body)
    for scan in script:
        for extra in scan.before:
            out += extra
        data, _ = encode_scan(frame, coefs, scan)
        out += data
    out += b"\xFF\xD9"
    return bytes(out)


def rgb_to_ycbcr(rgb):
    rgb = np.asarray(rgb, dtype=np.float64)
    r, g, b = rgb[..., 0], rgb[..., 1], rgb[..., 2]
    y = 0.299 * r + 0.587 * g + 0.114 * b
    cb = -0.168736 * r - 0.331264 * g + 0.5 * b + 128
    cr = 0.5 * r - 0.418688 * g - 0.081312 * b + 128
    return [np.clip(np.floor(p + 0.5), 0, 255) for p in (y, cb, cr)]


def dct_matrix():
    m = np.zeros((8, 8))
    for u in range(8):
        scale = math.sqrt(0.125) if u == 0 else 0.5
        for x in range(8):
            m[u][x] = scale * math.cos((2 * x + 1) * u * math.pi / 16)
    return m


DCT = dct_matrix()


def plane_coefs(plane, tile_cols, tile_rows, table):
    height, width = plane.shape
    padded = np.pad(plane, ((0, tile_rows * 8 - height), (0, tile_cols * 8 - width)), mode="edge")
    blocks = padded.reshape(tile_rows, 8, tile_cols, 8).transpose(0, 2, 1, 3) - 128.0
    freq = np.einsum("ux,rcxy,vy->rcuv", DCT, blocks, DCT)
    natural = freq.reshape(tile_rows, tile_cols, 64)[..., ZIGZAG]
    q = np.asarray(table, dtype=np.float64)
    out = np.floor(natural / q + 0.5).astype(np.int64)
    out[..., 1:] = np.clip(out[..., 1:], -1023, 1023)
    return out


def image_coefs(frame, rgb, tables):
    planes = rgb_to_ycbcr(rgb)
    out = []
    for c, plane in enumerate(planes):
        if frame.yuv420 and c > 0:
            rows, cols = frame.tile_rows[0] * 8, frame.tile_cols[0] * 8
            full = np.pad(plane, ((0, rows - plane.shape[0]), (0, cols - plane.shape[1])), mode="edge")
            plane = full.reshape(rows // 2, 2, cols // 2, 2).mean(axis=(1, 3))
        out.append(plane_coefs(plane, frame.tile_cols[c], frame.tile_rows[c], tables[c]))
    return out
