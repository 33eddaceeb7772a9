import math
from dataclasses import dataclass

USERS = 32
SUBBANDS = 8
ANTENNAS = 32
BEATS = 4
MAX_LAYERS = 16
ENTRY_LIMIT = 32767
NORM_LIMIT = (1 << 32) - 1
ONE = 1 << 30                                   # 1.0 in the selection formats


@dataclass
class Config:
    forget_shift: int = 0
    layer_limit: int = 16
    sinr_scale: int = 0x0100
    sigma2: int = 0x00000100
    sinr_threshold: int = 0
    user_mask: int = 0xFFFFFFFF


# BIT HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, limit=ENTRY_LIMIT):
    return max(-limit, min(limit, value))


def leading_one(value):
    return value.bit_length() - 1


def pack_entry(i, q):
    return (i & 0xFFFF) | (q & 0xFFFF) << 16


def unpack_entry(word):
    return signed(word, 16), signed(word >> 16, 16)


# CHANNEL VECTORS

def vector_from_beats(beats):
    return [unpack_entry(beat >> (32 * i)) for beat in beats for i in range(8)]


def beats_from_vector(vector):
    beats = []
    for b in range(BEATS):
        data = 0
        for i, (re, im) in enumerate(vector[8 * b:8 * b + 8]):
            data |= pack_entry(re, im) << (32 * i)
        beats.append(data)
    return beats


def zero_vector():
    return [(0, 0)] * ANTENNAS


def average(h, x, k):
    if isinstance(h, (list, tuple)):
        values = [average(old, new, k) for old, new in zip(h, x)]
        return tuple(values) if isinstance(h, tuple) else values
    if k == 0:
        return x
    return h + ((x - h + (1 << (k - 1))) >> k)


# NORMS AND GRAM ENTRIES

def raw_norm(vector):
    return sum(re * re + im * im for re, im in vector)


def norm_value(vector):
    return min(raw_norm(vector) >> 4, NORM_LIMIT)


def exponent(n):
    if n == 0:
        return 0
    return (leading_one(n) + 2) >> 1


def raw_gram(hu, hv):
    real = sum(ur * vr + ui * vi for (ur, ui), (vr, vi) in zip(hu, hv))
    imag = sum(ur * vi - ui * vr for (ur, ui), (vr, vi) in zip(hu, hv))
    return real, imag


def mantissa(raw_i, raw_q, eu, ev):
    # A nonzero vector with n = 0 has e = 0, so the left shift reaches 11 bits, not 9.
    shift = eu + ev - 11
    return saturate(round_shift(raw_i, shift)), saturate(round_shift(raw_q, shift))


# GRAM LAYOUT

def gram_place(u, v):
    # Returns (bank, a, slot, swapped); swapped means the word holds G[v][u].
    distance = (v - u) % USERS
    if distance < 16 or (distance == 16 and u < v):
        a, swapped = u, False
    else:
        a, swapped, distance = v, True, USERS - distance
    return (u + v) % 4, a, (distance - 1) >> 2, swapped


def gram_matrix(vectors):
    # Selector view: g[u][v] is the stored mantissa, conjugated for the other orientation.
    exponents = [exponent(norm_value(h)) for h in vectors]
    g = [[None] * USERS for _ in range(USERS)]
    for u in range(USERS):
        for v in range(u + 1, USERS):
            _, a, _, _ = gram_place(u, v)
            b = v if a == u else u
            stored = mantissa(*raw_gram(vectors[a], vectors[b]), exponents[a], exponents[b])
            g[a][b] = stored
            g[b][a] = (stored[0], -stored[1])
    return g


def gram_image(vectors, subband):
    exponents = [exponent(norm_value(h)) for h in vectors]
    words = {}
    for u in range(USERS):
        for v in range(u + 1, USERS):
            bank, a, slot, _ = gram_place(u, v)
            b = v if a == u else u
            entry = pack_entry(*mantissa(*raw_gram(vectors[a], vectors[b]), exponents[a], exponents[b]))
            key = (bank, subband << 5 | a)
            words[key] = words.get(key, 0) | entry << (32 * slot)
    return words


def row_read_schedule(c):
    # Cycle 0 reads word c of every bank, then one word a bank a cycle for the entries kept under other users.
    others = {bank: [] for bank in range(4)}
    for v in range(USERS):
        if v == c:
            continue
        bank, a, _, _ = gram_place(c, v)
        if a != c:
            others[bank].append(a)
    cycles = [[(bank, c) for bank in range(4)]]
    for step in range(max(len(words) for words in others.values())):
        cycles.append([(bank, words[step]) for bank, words in others.items() if step < len(words)])
    return cycles


def factor_place(j, c, subband):
    return c % 4, (subband & 1) << 6 | (c >> 2) << 3 | j >> 1, j & 1


# SELECTION ARITHMETIC

def seed(i):
    # floor(2^16 / sqrt((i + 0.5) / 64)) in integers, which is never an exact integer
    return math.isqrt((1 << 39) // (2 * i + 1))


SEEDS = [seed(i) for i in range(64, 256)]


def rsqrt(r):
    p = leading_one(r)
    w = p - (p % 2)
    reduced = r << (28 - w) if w <= 28 else r >> 2
    t = (30 - w) // 2
    y0 = SEEDS[(reduced >> 22) - 64]
    a = (y0 * y0) >> 16
    b = (a * (reduced >> 12)) >> 16
    c = 3 * (1 << 16) - b
    return min((y0 * c) >> 17, 1 << 16), t


def metric(r, e):
    p = leading_one(r)
    return 2 * e + p, ((r << 16) >> p) & 0xFFFF


def sinr(E, M, scale):
    if scale == 0:
        return 0, 0
    product = ((1 << 16) + M) * scale
    q = leading_one(product)
    return E + q - 16, ((product << 16) >> q) & 0xFFFF


def start_values(n, e, sigma2):
    if e == 0:
        return 0, ONE
    if e == 16:
        return n >> 2, min(sigma2 >> 2, ONE)
    shift = 30 - 2 * e
    return n << shift, min(sigma2 << shift, ONE)


def select_subband(norms, gram, cfg, lanes=4):
    # gram is the selector view that gram_matrix returns; lanes only sets the issue groups
    exponents = [exponent(n) for n in norms]
    diagonal, noise = zip(*(start_values(n, e, cfg.sigma2) for n, e in zip(norms, exponents)))
    residual = [d + s for d, s in zip(diagonal, noise)]
    selected = [False] * USERS
    factor = {}
    layers = []

    for k in range(min(cfg.layer_limit, MAX_LAYERS)):

        # argmax over eligible candidates
        eligible = [cfg.user_mask >> c & 1 == 1 and norms[c] != 0 and not selected[c]
                    and residual[c] > 2 * noise[c] for c in range(USERS)]
        best = None
        for c in range(USERS):
            if eligible[c] and (best is None or metric(residual[c], exponents[c]) > best_metric):
                best, best_metric = c, metric(residual[c], exponents[c])
        if best is None:
            break

        # stop rule
        se, sm = sinr(*best_metric, cfg.sinr_scale)
        if (se << 16 | sm) < cfg.sinr_threshold:
            break

        # diagonal entry
        selected[best] = True
        chosen = residual[best]
        y, t = rsqrt(chosen)
        diag = min((chosen * y) >> (32 - t), ENTRY_LIMIT)
        factor[k, best] = (diag, 0)
        column = {best: (diag, 0)}

        # column extension and downdate
        for c in range(USERS):
            if not eligible[c] or c == best:
                continue
            acc_i = acc_q = 0
            for j in range(k):
                ar, ai = factor[j, best]
                br, bi = factor[j, c]
                acc_i += ar * br + ai * bi
                acc_q += ar * bi - ai * br
            g_i, g_q = gram[best][c]
            entry = tuple(saturate((num * y + (1 << (29 - t))) >> (30 - t))
                          for num in ((g_i << 13) - acc_i, (g_q << 13) - acc_q))
            factor[k, c] = entry
            column[c] = entry
            residual[c] = max(residual[c] - ((entry[0] ** 2 + entry[1] ** 2) << 2), 0)

        # A group is issued when it holds an eligible candidate other than s_k.
        groups = [g for g in range(USERS // lanes)
                  if any(eligible[c] and c != best for c in range(g * lanes, (g + 1) * lanes))]
        layers.append({
            "user": best, "exponent": exponents[best], "se": se, "sm": sm,
            "row": [factor[j, best] for j in range(k + 1)],
            "metric": best_metric, "r": chosen, "y": y, "t": t,
            "eligible": sum(1 << c for c in range(USERS) if eligible[c]),
            "column": column, "residuals": list(residual), "groups": groups,
        })
    return layers


# RESULT STREAM

def header_beat(subband, k, layer):
    return (1 << 126 | subband << 123 | k << 119 | layer["user"] << 114 | layer["exponent"] << 109
            | layer["se"] << 102 | layer["sm"] << 86)


def summary_beat(subband, count, number=0):
    return 3 << 126 | subband << 123 | count << 118 | number << 102


def result_beats(subband, layers, number=0):
    beats = []
    for k, layer in enumerate(layers):
        beats.append((header_beat(subband, k, layer), False))
        row = layer["row"]
        for start in range(0, k + 1, 4):
            data = 0
            for j, (re, im) in enumerate(row[start:start + 4]):
                data |= pack_entry(re, im) << (32 * j)
            beats.append((data, False))
    beats.append((summary_beat(subband, len(layers), number), True))
    return beats


# REGISTER RING

# Bits outside a register's width are not held and read as 0.
REGISTER_BYTES = 0x15
WRITE_MASKS = {0x00: 0x07, 0x01: 0x1F, 0x02: 0xFF, 0x03: 0xFF,
               0x04: 0xFF, 0x05: 0xFF, 0x06: 0xFF, 0x07: 0xFF,
               0x08: 0xFF, 0x09: 0xFF, 0x0A: 0x7F,
               0x0C: 0xFF, 0x0D: 0xFF, 0x0E: 0xFF, 0x0F: 0xFF}
RESET_BYTES = [0x00, 0x10, 0x00, 0x01, 0x00, 0x01, 0x00, 0x00,
               0x00, 0x00, 0x00, 0x00, 0xFF, 0xFF, 0xFF, 0xFF]


def build_frame(hop, write, addr, data):
    data = list(data)
    return [hop, (0x80 if write else 0) | len(data), addr] + data


def parse_frame(frame):
    # Bits 6 to 3 of byte 1 are ignored.
    length = frame[1] & 7
    return {"hop": frame[0], "write": bool(frame[1] >> 7), "length": length, "addr": frame[2],
            "data": list(frame[3:]), "complete": len(frame) == 3 + length}


def little(values):
    return sum(byte << (8 * i) for i, byte in enumerate(values))


# BLOCK AT TRANSACTION LEVEL

RELEASES = ("1.1", "1.2", "2.1")
NUMBER_MASK = 0xFFFF


class CsiModel:

    build_frame = staticmethod(build_frame)
    parse_frame = staticmethod(parse_frame)

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release!r}, expected one of {', '.join(RELEASES)}")
        self.release = release
        self.registers = list(RESET_BYTES)
        self.beats = []
        self.selections = []
        self.core_reset()

    # resets

    def core_reset(self):
        # Result beats already sent stay in results(); a reset during a real selection cuts its frame.
        self.store = [[zero_vector() for _ in range(USERS)] for _ in range(SUBBANDS)]
        self.broken_count = 0
        self.select_count = 0
        self.count = 0
        self.staged = []

    def ring_reset(self):
        self.registers = list(RESET_BYTES)

    # configuration as the core holds it

    def config(self):
        # A ring write reaches the core here at once; the block needs one configuration transfer (about 1 us).
        r = self.registers
        return Config(forget_shift=r[0], layer_limit=r[1], sinr_scale=little(r[2:4]), sigma2=little(r[4:8]),
                      sinr_threshold=little(r[8:12]), user_mask=little(r[12:16]))

    # SRS stream

    def srs_beat(self, data, user, subband, last, select):
        if select:
            if self.count:
                self.drop()
            return self.select()

        # A changed user that also breaks as beat 0 of the next vector (srs_last set) is counted twice.
        if self.count and (user, subband) != (self.user, self.subband):
            self.drop()
        if self.count == 0:
            self.user, self.subband = user, subband
            self.shift = self.config().forget_shift
        self.staged.append(data)
        self.count += 1

        if last != (self.count == BEATS):
            self.drop()
        elif self.count == BEATS:
            old = self.store[subband][user]
            self.store[subband][user] = average(old, vector_from_beats(self.staged), self.shift)
            self.count = 0
            self.staged = []
        return []

    def drop(self):
        self.broken_count = min(self.broken_count + 1, 0xFFFF)
        self.count = 0
        self.staged = []

    def select(self):
        # Row updates run in order and the selection waits for all of them, so every Gram entry was last
        # written by the later of its two users' row updates, which read both current vectors and norms.
        # Vectors behind the select beat are committed only after that, so the Gram of the current store
        # is the Gram the selection reads.
        cfg = self.config()

        # Selections finish in the order of their select beats, so the number of this one is the count of those
        # finished before it. Release 1.1 sends zero in its place.
        number = self.select_count if self.release != "1.1" else 0
        produced = []
        subbands = []
        for s in range(SUBBANDS):
            vectors = self.store[s]
            layers = select_subband([norm_value(h) for h in vectors], gram_matrix(vectors), cfg)
            subbands.append(layers)
            produced += result_beats(s, layers, number)
        self.selections.append(subbands)
        self.beats += produced
        self.select_count = (self.select_count + 1) & NUMBER_MASK
        return produced

    # channel read port and result stream

    def vector(self, subband, user):
        return list(self.store[subband][user])

    def read(self, addr):
        return beats_from_vector(self.store[addr >> 5 & 7][addr & 31])

    def results(self):
        return list(self.beats)

    # register ring

    def status_bytes(self):
        # The model never has a selection in flight, so status bit 1 reads 0.
        return [self.broken_count & 0xFF, self.broken_count >> 8,
                self.select_count & 0xFF, self.select_count >> 8, 0x01]

    def read_byte(self, addr):
        addr &= 0xFF
        if addr < 0x10:
            return self.registers[addr]
        if addr < REGISTER_BYTES:
            return self.status_bytes()[addr - 0x10]
        return 0

    def ring_write(self, addr, data_bytes):
        for n, byte in enumerate(data_bytes):
            place = (addr + n) & 0xFF
            if place in WRITE_MASKS:
                self.registers[place] = byte & WRITE_MASKS[place]

    def ring_read(self, addr, n):
        return [self.read_byte(addr + i) for i in range(n)]

    def ring_frame(self, frame):
        out = list(frame)
        if not out:
            return out
        out[0] = max(frame[0] - 1, 0)
        if frame[0] != 1 or len(frame) < 3:
            return out
        header = parse_frame(frame)
        if not 1 <= header["length"] <= 4:
            return out
        if header["write"]:
            if header["complete"]:
                self.ring_write(header["addr"], header["data"])
        else:
            # Bytes are replaced as they pass, so a cut or overlong read still has its data bytes replaced.
            for n in range(header["length"]):
                if 3 + n < len(out):
                    out[3 + n] = self.read_byte(header["addr"] + n)
        return out
