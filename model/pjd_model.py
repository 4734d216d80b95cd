import math
import sys
from dataclasses import dataclass, field

import numpy as np

NO_SOI, FRAME, SCANS, RESTART, ARITH, HUFF, TRUNC = 1, 2, 3, 4, 5, 6, 7
RDERR, WRERR, NOINDEX, SCAN, WINDOW, SIZE = 8, 9, 10, 11, 12, 13

ERROR_NAMES = {
    0: "NONE", NO_SOI: "NO_SOI", FRAME: "FRAME", SCANS: "SCANS",
    RESTART: "RESTART", ARITH: "ARITH", HUFF: "HUFF", TRUNC: "TRUNC",
    RDERR: "RDERR", WRERR: "WRERR", NOINDEX: "NOINDEX", SCAN: "SCAN",
    WINDOW: "WINDOW", SIZE: "SIZE",
}

INDEX, DECODE = 1, 2

MAX_SRC_LEN = 4 << 20
MAX_SCANS = 16
MAX_WIDTH = 1024
MAX_HEIGHT = 2048
N_LANES = 4
CKPT_ROWS = 512
DC_TABLE_VALUES = 16
AC_TABLE_VALUES = 176

ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
]


class DecodeError(Exception):
    def __init__(self, code, detail=""):
        super().__init__(f"{ERROR_NAMES[code]}: {detail}")
        self.code = code
        self.detail = detail


def wrap12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def idct_matrix():
    matrix = np.zeros((8, 8), dtype=np.int64)
    for x in range(8):
        for u in range(8):
            scale = math.sqrt(0.5) if u == 0 else 1.0
            matrix[x][u] = math.floor(4096 * scale * math.cos((2 * x + 1) * u * math.pi / 16) + 0.5)
    return matrix


IDCT_K = idct_matrix()


def idct_raw(blocks, k=IDCT_K):
    f = np.asarray(blocks, dtype=np.int64)
    t = (np.einsum("yv,...vu->...yu", k, f) + 1024) >> 11
    return (np.einsum("xu,...yu->...yx", k, t) + 16384) >> 15


def idct_samples(blocks):
    return np.clip(idct_raw(blocks) + 128, 0, 255).astype(np.uint8)


def dequantize(coefs, table):
    product = np.asarray(coefs, dtype=np.int64) * np.asarray(table, dtype=np.int64)
    product = np.clip(product, -2048, 2047)
    natural = np.zeros(product.shape, dtype=np.int64)
    natural[..., ZIGZAG] = product
    return natural.reshape(product.shape[:-1] + (8, 8))


@dataclass
class Geometry:
    width: int
    height: int
    yuv420: bool
    ids: tuple
    tq: tuple

    def __post_init__(self):
        if self.yuv420:
            self.mcu_cols = -(-self.width // 16)
            self.mcu_rows = -(-self.height // 16)
            self.h = (2, 1, 1)
            self.v = (2, 1, 1)
        else:
            self.mcu_cols = -(-self.width // 8)
            self.mcu_rows = -(-self.height // 8)
            self.h = (1, 1, 1)
            self.v = (1, 1, 1)
        self.tile_cols = tuple(self.mcu_cols * h for h in self.h)
        self.tile_rows = tuple(self.mcu_rows * v for v in self.v)
        cw = [-(-self.width * h // 2) if self.yuv420 else self.width for h in self.h]
        ch = [-(-self.height * v // 2) if self.yuv420 else self.height for v in self.v]
        self.comp_width = tuple(cw)
        self.comp_height = tuple(ch)
        self.data_cols = tuple(-(-w // 8) for w in cw)
        self.data_rows = tuple(-(-h // 8) for h in ch)

    def blocks(self, c=None):
        if c is None:
            return sum(self.blocks(i) for i in range(3))
        return self.tile_cols[c] * self.tile_rows[c]


class HuffTable:
    def __init__(self, counts, values):
        self.counts = list(counts)
        self.values = list(values)
        self.maxcode = [-1] * 17
        self.mincode = [0] * 17
        self.valptr = [0] * 17
        self.fault = ""
        code = 0
        index = 0
        for length in range(1, 17):
            n = self.counts[length - 1]
            if n:
                self.valptr[length] = index
                self.mincode[length] = code
                code += n
                index += n
                self.maxcode[length] = code - 1
            if code > (1 << length) and not self.fault:
                self.fault = "code lengths over-subscribed"
            code <<= 1

    def lengths(self):
        out = {}
        index = 0
        for length in range(1, 17):
            for _ in range(self.counts[length - 1]):
                out[self.values[index]] = length
                index += 1
        return out


# past a marker or SRC_LEN the reader gives zero bits
class BitReader:
    def __init__(self, data, pos, end):
        self.data = data
        self.pos = pos
        self.end = end
        self.byte = 0
        self.byte_pos = pos
        self.left = 0
        self.stuffed = False
        self.end_stuffed = False
        self.at_marker = False
        self.past_end = False
        self.count = 0

    def _fill(self):
        stuffed = self.stuffed
        self.left = 8
        self.byte = 0
        self.stuffed = False
        if self.at_marker or self.past_end:
            return
        if self.pos >= self.end:
            self.past_end = True
            return
        value = self.data[self.pos]
        if value == 0xFF:
            if self.pos + 1 >= self.end:
                self.past_end = True
                return
            if self.data[self.pos + 1] != 0x00:
                self.at_marker = True
                self.end_stuffed = stuffed
                return
            self.byte_pos = self.pos
            self.byte = 0xFF
            self.stuffed = True
            self.pos += 2
            return
        self.byte_pos = self.pos
        self.byte = value
        self.pos += 1

    def bit(self):
        if self.left == 0:
            self._fill()
        self.left -= 1
        self.count += 1
        return (self.byte >> self.left) & 1

    def bits(self, n):
        value = 0
        for _ in range(n):
            value = (value << 1) | self.bit()
        return value

    def decode(self, table):
        code = 0
        for length in range(1, 17):
            code = (code << 1) | self.bit()
            if code <= table.maxcode[length]:
                return table.values[table.valptr[length] + code - table.mincode[length]]
        raise DecodeError(HUFF, f"no code matches at byte {self.byte_pos}")

    def position(self):
        # right after a stuffed 0xFF the position is its 0x00 byte, with skip_zero set; the zero
        # bits past a marker leave the position where the data ended
        if self.at_marker:
            return (self.pos - 1, 0, 1) if self.end_stuffed else (self.pos, 0, 0)
        if self.left:
            return self.byte_pos, 8 - self.left, 0
        if self.stuffed:
            return self.pos - 1, 0, 1
        return self.pos, 0, 0


def extend(value, size):
    if size == 0:
        return 0
    if value < (1 << (size - 1)):
        return value - (1 << size) + 1
    return value


@dataclass
class ScanInfo:
    comps: tuple
    ss: int
    se: int
    ah: int
    al: int
    data_ofs: int = 0
    tables: dict = field(default_factory=dict)
    # per block (c, bx, by): symbols decoded and bits read
    symbols: dict = field(default_factory=dict)
    bits: dict = field(default_factory=dict)
    max_step_bits: int = 0
    max_step_block: tuple = None
    # per block row r >= 1: (byte_ofs, bit_ofs, skip_zero, state)
    checkpoints: dict = field(default_factory=dict)
    code_lengths: dict = field(default_factory=dict)

    @property
    def interleaved(self):
        return len(self.comps) > 1

    @property
    def kind(self):
        if self.ss == 0:
            return "dc_first" if self.ah == 0 else "dc_refine"
        return "ac_first" if self.ah == 0 else "ac_refine"


@dataclass
class Image:
    geometry: Geometry
    scans: list
    coefs: list
    qtables: list

    def planes(self):
        out = []
        for c in range(3):
            coefs = np.array(self.coefs[c], dtype=np.int64)
            out.append(idct_samples(dequantize(coefs, self.qtables[c])))
        return out


class Parser:
    def __init__(self, data, src_len):
        self.data = data
        self.end = src_len
        self.geometry = None
        self.qslots = [None] * 4
        self.dc_tables = [None] * 4
        self.ac_tables = [None] * 4
        self.latched = [None] * 3
        self.scans = []
        self.coefs = None

    def byte(self, pos):
        if pos >= self.end:
            raise DecodeError(TRUNC, f"SRC_LEN reached at {pos}")
        return self.data[pos]

    def next_marker(self, pos):
        # fill bytes and stray data are skipped
        while True:
            if self.byte(pos) != 0xFF:
                pos += 1
                continue
            code = self.byte(pos + 1)
            if code == 0xFF:
                pos += 1
                continue
            if code == 0x00:
                pos += 2
                continue
            return pos, code

    def run(self):
        if self.end < 2 or self.data[0] != 0xFF or self.data[1] != 0xD8:
            raise DecodeError(NO_SOI, "no FFD8 at offset 0")
        pos = 2
        while True:
            pos, code = self.next_marker(pos)
            pos += 2
            if code == 0xD9:
                break
            if 0xD0 <= code <= 0xD7:
                raise DecodeError(RESTART, f"RST{code - 0xD0} outside a scan")
            if code in (0x01, 0xD8):
                raise DecodeError(FRAME, f"marker FF{code:02X}")
            length = (self.byte(pos) << 8) | self.byte(pos + 1)
            if length < 2:
                raise DecodeError(FRAME, f"segment FF{code:02X} at {pos - 2} of length {length}")
            if pos + length > self.end:
                raise DecodeError(TRUNC, f"segment FF{code:02X} at {pos - 2} runs past SRC_LEN")
            body = self.data[pos + 2:pos + length]
            segment_end = pos + length
            if code in (0xC9, 0xCA, 0xCB, 0xCC):
                raise DecodeError(ARITH, f"marker FF{code:02X}")
            if code in (0xC0, 0xC1, 0xC3, 0xC5, 0xC6, 0xC7, 0xCD, 0xCE, 0xCF):
                raise DecodeError(FRAME, f"SOF marker FF{code:02X}")
            if code == 0xC2:
                self.frame(body)
            elif code == 0xC4:
                self.dht(body)
            elif code == 0xDB:
                self.dqt(body)
            elif code == 0xDD:
                if len(body) != 2:
                    raise DecodeError(FRAME, "DRI length")
                if (body[0] << 8) | body[1]:
                    raise DecodeError(RESTART, "nonzero restart interval")
            elif code == 0xDA:
                segment_end = self.sos(body, segment_end)
            elif not (0xE0 <= code <= 0xEF or code == 0xFE):
                raise DecodeError(FRAME, f"marker FF{code:02X}")
            pos = segment_end
        if self.geometry is None:
            raise DecodeError(FRAME, "EOI without a frame")
        if not self.scans:
            raise DecodeError(SCANS, "no scan")
        passes = -(-len(self.scans) // N_LANES)
        rows = 1 + (CKPT_ROWS >> (passes - 1).bit_length())
        if self.geometry.tile_rows[0] > rows:
            raise DecodeError(SIZE, f"{self.geometry.tile_rows[0]} Y tile rows in {passes} passes")

    def frame(self, body):
        if self.geometry is not None:
            raise DecodeError(FRAME, "second SOF")
        if len(body) < 6:
            raise DecodeError(FRAME, "short SOF")
        precision = body[0]
        height = (body[1] << 8) | body[2]
        width = (body[3] << 8) | body[4]
        ncomp = body[5]
        if precision != 8:
            raise DecodeError(FRAME, "precision not 8")
        if ncomp != 3 or len(body) != 6 + 3 * ncomp:
            raise DecodeError(FRAME, "not three components")
        if not (1 <= width <= MAX_WIDTH and 1 <= height <= MAX_HEIGHT):
            raise DecodeError(FRAME, f"size {width}x{height}")
        ids = tuple(body[6 + 3 * i] for i in range(3))
        sampling = tuple(body[7 + 3 * i] for i in range(3))
        tq = tuple(body[8 + 3 * i] for i in range(3))
        if len(set(ids)) != 3:
            raise DecodeError(FRAME, "repeated component id")
        if max(tq) > 3:
            raise DecodeError(FRAME, "Tq above 3")
        if sampling == (0x22, 0x11, 0x11):
            yuv420 = True
        elif sampling == (0x11, 0x11, 0x11):
            yuv420 = False
        else:
            raise DecodeError(FRAME, "sampling " + " ".join(f"{s:02x}" for s in sampling))
        self.geometry = Geometry(width, height, yuv420, ids, tq)
        g = self.geometry
        self.coefs = [[[[0] * 64 for _ in range(g.tile_cols[c])] for _ in range(g.tile_rows[c])]
                      for c in range(3)]

    def dqt(self, body):
        pos = 0
        while pos < len(body):
            precision, slot = body[pos] >> 4, body[pos] & 15
            size = 128 if precision else 64
            if precision > 1 or slot > 3:
                raise DecodeError(FRAME, f"DQT Pq {precision} Tq {slot}")
            if pos + 1 + size > len(body):
                raise DecodeError(FRAME, "DQT table runs past its segment")
            raw = body[pos + 1:pos + 1 + size]
            if precision:
                table = [(raw[2 * i] << 8) | raw[2 * i + 1] for i in range(64)]
            else:
                table = list(raw)
            self.qslots[slot] = table
            pos += 1 + size

    def dht(self, body):
        pos = 0
        while pos < len(body):
            kind, slot = body[pos] >> 4, body[pos] & 15
            if kind > 1 or slot > 3:
                raise DecodeError(HUFF, f"DHT Tc {kind} Th {slot}")
            if pos + 17 > len(body):
                raise DecodeError(HUFF, "DHT counts run past their segment")
            counts = list(body[pos + 1:pos + 17])
            total = sum(counts)
            if total > (AC_TABLE_VALUES if kind else DC_TABLE_VALUES):
                raise DecodeError(HUFF, f"table of {total} values")
            if pos + 17 + total > len(body):
                raise DecodeError(HUFF, "DHT values run past their segment")
            values = list(body[pos + 17:pos + 17 + total])
            table = HuffTable(counts, values)
            if kind == 0 and values and max(values) > 15 and not table.fault:
                table.fault = "DC value above 15"
            (self.ac_tables if kind else self.dc_tables)[slot] = table
            pos += 17 + total

    def sos(self, body, data_pos):
        if len(self.scans) == MAX_SCANS:
            raise DecodeError(SCANS, "17th SOS")
        g = self.geometry
        if g is None:
            raise DecodeError(FRAME, "SOS before SOF")
        if len(body) < 1:
            raise DecodeError(SCAN, "empty SOS")
        ncomp = body[0]
        if not 1 <= ncomp <= 3 or len(body) != 4 + 2 * ncomp:
            raise DecodeError(SCAN, f"SOS with {ncomp} components")
        ss, se = body[1 + 2 * ncomp], body[2 + 2 * ncomp]
        ah, al = body[3 + 2 * ncomp] >> 4, body[3 + 2 * ncomp] & 15
        comps = []
        selectors = []
        for i in range(ncomp):
            cid, sel = body[1 + 2 * i], body[2 + 2 * i]
            if cid not in g.ids:
                raise DecodeError(SCAN, f"component {cid} not in frame")
            comps.append(g.ids.index(cid))
            selectors.append(sel)
        if comps != sorted(set(comps)):
            raise DecodeError(SCAN, "components repeated or out of frame order")
        if ss > se or se > 63 or (ss == 0 and se != 0) or (ss > 0 and ncomp != 1):
            raise DecodeError(SCAN, f"Ss {ss} Se {se} with {ncomp} components")
        if ah > 13 or al > 13:
            raise DecodeError(SCAN, f"Ah {ah} Al {al}")
        for c in comps:
            if self.latched[c] is None:
                table = self.qslots[g.tq[c]]
                if table is None:
                    raise DecodeError(SCAN, f"no DQT {g.tq[c]} for component {c}")
                self.latched[c] = list(table)

        scan = ScanInfo(tuple(comps), ss, se, ah, al, data_ofs=data_pos)
        for c, sel in zip(comps, selectors):
            if ss == 0 and ah == 0:
                slot, tables = sel >> 4, self.dc_tables
            elif ss > 0:
                slot, tables = sel & 15, self.ac_tables
            else:
                continue
            table = tables[slot] if slot < 4 else None
            if table is None:
                raise DecodeError(HUFF, f"scan {len(self.scans)} selects an undefined table")
            if table.fault:
                raise DecodeError(HUFF, f"scan {len(self.scans)} uses a table with {table.fault}")
            scan.tables[c] = table
        self.scans.append(scan)
        reader = BitReader(self.data, data_pos, self.end)
        ScanDecoder(self, scan, reader).run()
        pos = reader.pos
        if reader.past_end:
            raise DecodeError(TRUNC, "SRC_LEN reached inside entropy-coded data")
        return pos


class ScanDecoder:
    def __init__(self, parser, scan, reader):
        self.g = parser.geometry
        self.coefs = parser.coefs
        self.scan = scan
        self.reader = reader
        self.eobrun = 0
        self.pred = [0, 0, 0]
        self.step_start = 0
        self.current = None

    def order(self):
        # stream order, with the block row that a block opens
        g = self.g
        scan = self.scan
        if scan.interleaved:
            for my in range(g.mcu_rows):
                for mx in range(g.mcu_cols):
                    first = mx == 0
                    for c in scan.comps:
                        for dy in range(g.v[c]):
                            for dx in range(g.h[c]):
                                yield c, mx * g.h[c] + dx, my * g.v[c] + dy, my if first else None
                                first = False
        else:
            c = scan.comps[0]
            for by in range(g.data_rows[c]):
                for bx in range(g.data_cols[c]):
                    yield c, bx, by, by if bx == 0 else None

    def state(self):
        if self.scan.ss == 0:
            return sum((p & 0xFFF) << (12 * c) for c, p in enumerate(self.pred))
        return self.eobrun

    def end_step(self):
        bits = self.reader.count - self.step_start
        if bits > self.scan.max_step_bits:
            self.scan.max_step_bits = bits
            self.scan.max_step_block = self.current

    def huff(self, table):
        self.step_start = self.reader.count
        symbol = self.reader.decode(table)
        length = self.reader.count - self.step_start
        key = (symbol, length)
        self.scan.code_lengths[key] = self.scan.code_lengths.get(key, 0) + 1
        return symbol

    def run(self):
        handler = getattr(self, self.scan.kind)
        for c, bx, by, row in self.order():
            if row:
                byte_ofs, bit_ofs, skip = self.reader.position()
                self.scan.checkpoints[row] = (byte_ofs, bit_ofs, skip, self.state())
            start = self.reader.count
            key = (c, bx, by)
            self.current = key
            symbols = handler(c, self.coefs[c][by][bx])
            self.scan.symbols[key] = symbols
            self.scan.bits[key] = self.reader.count - start

    def dc_first(self, c, block):
        s = self.huff(self.scan.tables[c])
        diff = extend(self.reader.bits(s), s) if s else 0
        self.end_step()
        self.pred[c] = wrap12(self.pred[c] + diff)
        block[0] = wrap12(self.pred[c] << self.scan.al)
        return 1

    def dc_refine(self, c, block):
        if self.reader.bit():
            block[0] = wrap12(block[0] | (1 << self.scan.al))
        return 0

    def ac_first(self, c, block):
        if self.eobrun:
            self.eobrun -= 1
            return 0
        table = self.scan.tables[c]
        al = self.scan.al
        symbols = 0
        k = self.scan.ss
        while k <= self.scan.se:
            rs = self.huff(table)
            symbols += 1
            r, s = rs >> 4, rs & 15
            if s:
                k += r
                value = extend(self.reader.bits(s), s)
                block[min(k, 63)] = wrap12(value << al)
            elif r == 15:
                k += 15
            else:
                self.eobrun = 1 << r
                if r:
                    self.eobrun += self.reader.bits(r)
                self.eobrun -= 1
                self.end_step()
                break
            self.end_step()
            k += 1
        return symbols

    def ac_refine(self, c, block):
        p1 = 1 << self.scan.al
        m1 = -1 << self.scan.al
        se = self.scan.se
        k = self.scan.ss
        symbols = 0
        reader = self.reader
        opened = False

        def correct(index):
            if reader.bit() and not (block[index] & p1):
                block[index] = wrap12(block[index] + (p1 if block[index] >= 0 else m1))

        if self.eobrun == 0:
            table = self.scan.tables[c]
            while k <= se:
                rs = self.huff(table)
                symbols += 1
                r, s = rs >> 4, rs & 15
                if s:
                    s = p1 if reader.bit() else m1
                elif r != 15:
                    self.eobrun = 1 << r
                    if r:
                        self.eobrun += reader.bits(r)
                    opened = True
                    break
                while k <= se:
                    index = min(k, 63)
                    if block[index]:
                        correct(index)
                    else:
                        if r == 0:
                            break
                        r -= 1
                    k += 1
                if s:
                    block[min(k, 63)] = wrap12(s)
                self.end_step()
                k += 1
        if self.eobrun > 0:
            if not opened:
                self.step_start = reader.count
            while k <= se:
                if block[k]:
                    correct(k)
                k += 1
            self.eobrun -= 1
            self.end_step()
        return symbols


# INDEX decodes every coefficient, so a DECODE only picks the blocks of its window
class Session:
    def __init__(self):
        self.indexed = None

    def run(self, data, src_len, command, first=0, count=0):
        result = Result(command=command, first=first, count=count)
        try:
            self._run(data, src_len, command, first, count, result)
        except DecodeError as error:
            result.error = error.code
            result.detail = error.detail
            result.written = {}
            self.indexed = None
        return result

    def _run(self, data, src_len, command, first, count, result):
        if command & 3 == 0:
            return
        if src_len == 0 or src_len > MAX_SRC_LEN:
            raise DecodeError(SIZE, f"SRC_LEN {src_len}")
        if command & INDEX:
            self.indexed = None
            if src_len > len(data):
                data = bytes(data) + bytes(src_len - len(data))
            parser = Parser(data, src_len)
            try:
                parser.run()
            finally:
                result.geometry = parser.geometry
                result.scans = parser.scans
            image = Image(parser.geometry, parser.scans, parser.coefs, parser.latched)
            for c in range(3):
                if image.qtables[c] is None:
                    image.qtables[c] = [0] * 64
            self.indexed = image
        image = self.indexed
        if image is None:
            raise DecodeError(NOINDEX, "DECODE without a completed INDEX")
        result.geometry = image.geometry
        result.scans = image.scans
        result.image = image
        if not command & DECODE:
            return
        g = image.geometry
        if command & INDEX:
            first, count = 0, g.mcu_rows
        elif count == 0 or first + count > g.mcu_rows:
            raise DecodeError(WINDOW, f"rows {first}+{count} of {g.mcu_rows}")
        planes = image.planes()
        for c in range(3):
            for by in range(first * g.v[c], (first + count) * g.v[c]):
                for bx in range(g.tile_cols[c]):
                    result.written[(c, bx, by)] = planes[c][by, bx]


@dataclass
class Result:
    command: int
    first: int
    count: int
    error: int = 0
    detail: str = ""
    geometry: Geometry = None
    scans: list = field(default_factory=list)
    image: Image = None
    written: dict = field(default_factory=dict)


def decode(data, command=INDEX | DECODE, first=0, count=0, src_len=None):
    src_len = len(data) if src_len is None else src_len
    return Session().run(bytes(data), src_len, command, first, count)


def main(argv):
    import argparse

    parser = argparse.ArgumentParser(description="Decode a JPEG file with the reference model.")
    parser.add_argument("file")
    parser.add_argument("--checkpoints", action="store_true", help="list the checkpoint of every block row")
    parser.add_argument("--pgm", metavar="PREFIX", help="write each plane as PREFIX_y.pgm, _cb, _cr")
    args = parser.parse_args(argv)

    data = open(args.file, "rb").read()
    result = decode(data)
    print(f"error {result.error} {ERROR_NAMES[result.error]} {result.detail}".rstrip())
    g = result.geometry
    if g is None:
        return 1 if result.error else 0
    print(f"{g.width}x{g.height} {'4:2:0' if g.yuv420 else '4:4:4'} mcu {g.mcu_cols}x{g.mcu_rows} "
          f"tiles {g.tile_cols} x {g.tile_rows} scans {len(result.scans)}")
    for i, scan in enumerate(result.scans):
        symbols = list(scan.symbols.values()) or [0]
        print(f"scan {i:2d} comps {scan.comps} Ss {scan.ss:2d} Se {scan.se:2d} Ah {scan.ah} Al {scan.al} "
              f"symbols/block max {max(symbols):2d} mean {sum(symbols) / len(symbols):5.2f} "
              f"longest step {scan.max_step_bits} bits")
        if args.checkpoints:
            for row, (byte_ofs, bit_ofs, skip, state) in sorted(scan.checkpoints.items()):
                print(f"  row {row:3d} byte {byte_ofs:7d} bit {bit_ofs} skip_zero {skip} state {state:09x}")
    if args.pgm and result.image is not None:
        for name, plane in zip(("y", "cb", "cr"), result.image.planes()):
            rows, cols = plane.shape[:2]
            pixels = plane.transpose(0, 2, 1, 3).reshape(rows * 8, cols * 8)
            with open(f"{args.pgm}_{name}.pgm", "wb") as out:
                out.write(f"P5 {cols * 8} {rows * 8} 255\n".encode())
                out.write(pixels.tobytes())
    return 1 if result.error else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
