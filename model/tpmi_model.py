# TPMI pair selector reference model

import math

NUM_TPMI = 28
NUM_PAIRS = NUM_TPMI * NUM_TPMI
NUM_SUBBANDS = 32
NUM_CHANNELS = 4
NUM_PORTS = 4
BEATS_PER_UE = 1 + NUM_SUBBANDS * NUM_CHANNELS * 2
ALL_TPMI = (1 << NUM_TPMI) - 1

GRAM_MIN = -(1 << 17)
GRAM_MAX = (1 << 17) - 1
SINR_MAX = (1 << 16) - 1
PRODUCT_MAX = (1 << 24) - 1
MANTISSA_MAX = (1 << 16) - 1


# Codebook: 3GPP TS 38.211, section 6.3.1.5, Table 6.3.1.5-3 "Precoding
# matrix W for single-layer transmission using four antenna ports with
# transform precoding disabled". Each row is w' = 2 W.
CODEBOOK_TEXT = (
    "1 0 0 0",      # 0
    "0 1 0 0",      # 1
    "0 0 1 0",      # 2
    "0 0 0 1",      # 3
    "1 0 1 0",      # 4
    "1 0 -1 0",     # 5
    "1 0 j 0",      # 6
    "1 0 -j 0",     # 7
    "0 1 0 1",      # 8
    "0 1 0 -1",     # 9
    "0 1 0 j",      # 10
    "0 1 0 -j",     # 11
    "1 1 1 1",      # 12
    "1 1 j j",      # 13
    "1 1 -1 -1",    # 14
    "1 1 -j -j",    # 15
    "1 j 1 j",      # 16
    "1 j j -1",     # 17
    "1 j -1 -j",    # 18
    "1 j -j 1",     # 19
    "1 -1 1 -1",    # 20
    "1 -1 j -j",    # 21
    "1 -1 -1 1",    # 22
    "1 -1 -j j",    # 23
    "1 -j 1 -j",    # 24
    "1 -j j 1",     # 25
    "1 -j -1 j",    # 26
    "1 -j -j -1",   # 27
)

_ENTRY = {"0": (0, 0), "1": (1, 0), "-1": (-1, 0), "j": (0, 1), "-j": (0, -1)}
CODEBOOK = tuple(tuple(_ENTRY[item] for item in row.split()) for row in CODEBOOK_TEXT)


# Constant tables

COS = tuple(math.floor(2047 * math.cos(2 * math.pi * a / 256) + 0.5) for a in range(256))
SIN = tuple(math.floor(2047 * math.sin(2 * math.pi * a / 256) + 0.5) for a in range(256))


def _log2_entry(value):
    return math.floor(4096 * math.log2(1 + value / 256) + 0.5)


BASE = tuple(_log2_entry(2 ** (i // 4) * (4 + i % 4) / 4) for i in range(64))
DELTA = tuple(_log2_entry(2 ** (i // 4) * (5 + i % 4) / 4) - BASE[i] for i in range(64))


# Bit helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Rotator

def ramp_angle(subband, dphi):
    return ((subband * dphi) & 0xFFFF) >> 8


def rotate(i, q, angle):
    c = COS[angle]
    s = SIN[angle]
    return (i * c - q * s + 1024) >> 11, (i * s + q * c + 1024) >> 11


def rotate_matrix(h, angle):
    return [[rotate(i, q, angle) for (i, q) in row] for row in h]


# Gram unit

def gram(a, b):
    """Exact sum over r of conj(a[r][x]) b[r][y], as [x][y] of (re, im)."""
    out = []
    for x in range(NUM_PORTS):
        row = []
        for y in range(NUM_PORTS):
            re = im = 0
            for r in range(NUM_PORTS):
                ai, aq = a[r][x]
                bi, bq = b[r][y]
                re += ai * bi + aq * bq
                im += ai * bq - aq * bi
            row.append((re, im))
        out.append(row)
    return out


def round18(z):
    return min(max((z + 128) >> 8, GRAM_MIN), GRAM_MAX)


def round_matrix(m):
    return [[(round18(re), round18(im)) for (re, im) in row] for row in m]


# Quadratic forms and reciprocals

def quadratic_form(g, w):
    """w'^H G w' from the diagonal and the upper triangle of an 18-bit G."""
    q = 0
    for a in range(NUM_PORTS):
        wr, wi = w[a]
        q += (wr * wr + wi * wi) * g[a][a][0]
    for a in range(NUM_PORTS):
        ar, ai = w[a]
        for b in range(a + 1, NUM_PORTS):
            br, bi = w[b]
            # conj(w_a) w_b
            cr = ar * br + ai * bi
            ci = ar * bi - ai * br
            gr, gi = g[a][b]
            q += 2 * (cr * gr - ci * gi)
    return q


def reciprocal(d):
    d = max(d, 1)
    e = d.bit_length() - 1
    m = min((1 << (e + 16)) // d, MANTISSA_MAX)
    return m, e


def effective_noise(noise):
    return max(noise, 1)


# Column terms and bilinear forms

def column_v(c1, w1):
    """v = C_1 w1'."""
    v = []
    for a in range(NUM_PORTS):
        re = im = 0
        for b in range(NUM_PORTS):
            cr, ci = c1[a][b]
            wr, wi = w1[b]
            re += cr * wr - ci * wi
            im += cr * wi + ci * wr
        v.append((re, im))
    return v


def column_u(c2, w1):
    """u = C_2^H w1'."""
    u = []
    for a in range(NUM_PORTS):
        re = im = 0
        for b in range(NUM_PORTS):
            cr, ci = c2[b][a]
            ci = -ci
            wr, wi = w1[b]
            re += cr * wr - ci * wi
            im += cr * wi + ci * wr
        u.append((re, im))
    return u


def bilinear(w2, column):
    """sum over a of conj(w2'_a) column_a."""
    re = im = 0
    for a in range(NUM_PORTS):
        wr, wi = w2[a]
        cr, ci = column[a]
        re += wr * cr + wi * ci
        im += wr * ci - wi * cr
    return re, im


# Hypothesis lane

def lane_sinr(q_d, recip, noise_recip, x):
    m, e = recip
    m_n, e_n = noise_recip
    s = x[0] * x[0] + x[1] * x[1]
    p = min(s >> e, PRODUCT_MAX)
    y = (p * m) >> 16
    num = max(q_d - y, 0)
    z = (num * m_n) >> (e_n + 8)
    return min(z, SINR_MAX)


def log2_lookup(sinr):
    if sinr == 0:
        return 0
    p = sinr.bit_length() - 1
    n = sinr << (15 - p)
    i = 4 * p + ((n >> 13) & 3)
    f = n & 0x1FFF
    return BASE[i] + ((DELTA[i] * f + 4096) >> 13)


LOG2_OF_SINR = tuple(log2_lookup(sinr) for sinr in range(SINR_MAX + 1))


def lane_score(q_d1, r_1, noise_recip_1, x_1, q_d2, r_2, noise_recip_2, x_2):
    sinr_1 = lane_sinr(q_d1, r_1, noise_recip_1, x_1)
    sinr_2 = lane_sinr(q_d2, r_2, noise_recip_2, x_2)
    return LOG2_OF_SINR[sinr_1] + LOG2_OF_SINR[sinr_2]


# Stream formats

class Header:
    def __init__(self, tag=0, noise_1=0, noise_2=0, dphi_1=0, dphi_2=0, reserved=0):
        self.tag = tag
        self.noise_1 = noise_1
        self.noise_2 = noise_2
        self.dphi_1 = dphi_1
        self.dphi_2 = dphi_2
        self.reserved = reserved

    FIELD_MASK = ((0xFFFF << 0) | (0x3FFFFF << 32) | (0x3FFFFF << 64)
                  | (0xFFFF << 96) | (0xFFFF << 112))

    def pack(self):
        beat = (self.tag & 0xFFFF) | ((self.noise_1 & 0x3FFFFF) << 32) \
            | ((self.noise_2 & 0x3FFFFF) << 64) | ((self.dphi_1 & 0xFFFF) << 96) \
            | ((self.dphi_2 & 0xFFFF) << 112)
        return beat | (self.reserved & ~self.FIELD_MASK & ((1 << 192) - 1))

    @classmethod
    def unpack(cls, beat):
        return cls(tag=beat & 0xFFFF,
                   noise_1=(beat >> 32) & 0x3FFFFF,
                   noise_2=(beat >> 64) & 0x3FFFFF,
                   dphi_1=(beat >> 96) & 0xFFFF,
                   dphi_2=(beat >> 112) & 0xFFFF,
                   reserved=beat & ~cls.FIELD_MASK & ((1 << 192) - 1))


def pack_channel_beats(h):
    """Two 192-bit beats from a 4x4 matrix of 12-bit (I, Q)."""
    beats = [0, 0]
    for r in range(NUM_PORTS):
        for u in range(NUM_PORTS):
            e = 4 * r + u
            i, q = h[r][u]
            word = to_unsigned(i, 12) | (to_unsigned(q, 12) << 12)
            beats[e // 8] |= word << (24 * (e % 8))
    return beats


def unpack_channel_beats(beats):
    h = [[None] * NUM_PORTS for _ in range(NUM_PORTS)]
    for r in range(NUM_PORTS):
        for u in range(NUM_PORTS):
            e = 4 * r + u
            word = (beats[e // 8] >> (24 * (e % 8))) & 0xFFFFFF
            h[r][u] = (to_signed(word, 12), to_signed(word >> 12, 12))
    return h


def pack_ue(header, channels):
    """Beat list of a UE. channels[s][c] is a 4x4 matrix of 12-bit (I, Q)."""
    beats = [header.pack()]
    for s in range(NUM_SUBBANDS):
        for c in range(NUM_CHANNELS):
            beats.extend(pack_channel_beats(channels[s][c]))
    return beats


def unpack_ue(beats):
    assert len(beats) == BEATS_PER_UE
    header = Header.unpack(beats[0])
    channels = []
    for s in range(NUM_SUBBANDS):
        subband = []
        for c in range(NUM_CHANNELS):
            b = 1 + 8 * s + 2 * c
            subband.append(unpack_channel_beats(beats[b:b + 2]))
        channels.append(subband)
    return header, channels


def pack_result(tag, tpmi_1, tpmi_2, no_pair, score):
    return (tag & 0xFFFF) | (tpmi_1 << 16) | (tpmi_2 << 24) | (int(no_pair) << 31) \
        | (score << 32)


def unpack_result(word):
    return {
        "tag": word & 0xFFFF,
        "tpmi_1": (word >> 16) & 0x1F,
        "tpmi_2": (word >> 24) & 0x1F,
        "no_pair": (word >> 31) & 1,
        "score": (word >> 32) & 0x3FFFFF,
    }


# Per-subband preparation

# nonzero entries of each w' as (port, re, im)
NONZERO_TERMS = tuple(
    tuple((a, wr, wi) for a, (wr, wi) in enumerate(w) if wr or wi) for w in CODEBOOK)


def prepare_subband(subband, h, header):
    """h[c] are the four 12-bit channels of one subband, in stream order."""
    rotated = [
        h[0],
        rotate_matrix(h[1], ramp_angle(subband, header.dphi_2)),
        rotate_matrix(h[2], ramp_angle(subband, header.dphi_1)),
        h[3],
    ]
    grams = [round_matrix(gram(m, m)) for m in rotated]
    c_1 = round_matrix(gram(rotated[1], rotated[0]))
    c_2 = round_matrix(gram(rotated[2], rotated[3]))

    noise_1 = effective_noise(header.noise_1)
    noise_2 = effective_noise(header.noise_2)
    q_d1 = [quadratic_form(grams[0], w) for w in CODEBOOK]
    q_i1 = [quadratic_form(grams[1], w) for w in CODEBOOK]
    q_i2 = [quadratic_form(grams[2], w) for w in CODEBOOK]
    q_d2 = [quadratic_form(grams[3], w) for w in CODEBOOK]

    return {
        "rotated": rotated,
        "gram": grams,
        "cross_1": c_1,
        "cross_2": c_2,
        "q_d1": q_d1,
        "q_i1": q_i1,
        "q_i2": q_i2,
        "q_d2": q_d2,
        "r_1": [reciprocal(noise_1 + q) for q in q_i1],
        "r_2": [reciprocal(noise_2 + q) for q in q_i2],
        "v": [column_v(c_1, w) for w in CODEBOOK],
        "u": [column_u(c_2, w) for w in CODEBOOK],
    }


def score_subband(forms, noise_recip_1, noise_recip_2):
    """Subband scores of all 784 pairs, by global pair index 28 w1 + w2."""
    scores = [0] * NUM_PAIRS
    log2_of = LOG2_OF_SINR
    q_d1 = forms["q_d1"]
    q_d2 = forms["q_d2"]
    r_1 = forms["r_1"]
    r_2 = forms["r_2"]
    m_n1, e_n1 = noise_recip_1
    m_n2, e_n2 = noise_recip_2
    shift_n1 = e_n1 + 8
    shift_n2 = e_n2 + 8

    terms = NONZERO_TERMS
    for w1 in range(NUM_TPMI):
        v = forms["v"][w1]
        u = forms["u"][w1]
        qd1 = q_d1[w1]
        m2, e2 = r_2[w1]
        base = NUM_TPMI * w1
        for w2 in range(NUM_TPMI):
            x1r = x1i = x2r = x2i = 0
            for a, wr, wi in terms[w2]:
                vr, vi = v[a]
                ur, ui = u[a]
                x1r += wr * vr + wi * vi
                x1i += wr * vi - wi * vr
                x2r += wr * ur + wi * ui
                x2i += wr * ui - wi * ur

            # TRP 1
            m1, e1 = r_1[w2]
            p = min((x1r * x1r + x1i * x1i) >> e1, PRODUCT_MAX)
            num = qd1 - ((p * m1) >> 16)
            sinr_1 = min((num * m_n1) >> shift_n1, SINR_MAX) if num > 0 else 0

            # TRP 2
            p = min((x2r * x2r + x2i * x2i) >> e2, PRODUCT_MAX)
            num = q_d2[w2] - ((p * m2) >> 16)
            sinr_2 = min((num * m_n2) >> shift_n2, SINR_MAX) if num > 0 else 0

            scores[base + w2] = log2_of[sinr_1] + log2_of[sinr_2]
    return scores


# Argmax over the allowed pairs

def allowed(pair, mask1, mask2):
    w1, w2 = divmod(pair, NUM_TPMI)
    return bool((mask1 >> w1) & 1 and (mask2 >> w2) & 1)


def select(totals, mask1, mask2):
    """(tpmi_1, tpmi_2, score, no_pair) of the winner."""
    best = None
    for pair in range(NUM_PAIRS):
        if not allowed(pair, mask1, mask2):
            continue
        if best is None or totals[pair] > totals[best]:
            best = pair
    if best is None:
        return 0, 0, 0, True
    w1, w2 = divmod(best, NUM_TPMI)
    return w1, w2, totals[best], False


# Full UE

class UeResult:
    def __init__(self, header, subband_scores, totals, mask1, mask2):
        self.header = header
        self.subband_scores = subband_scores
        self.totals = totals
        self.mask1 = mask1
        self.mask2 = mask2
        self.tpmi_1, self.tpmi_2, self.score, self.no_pair = select(totals, mask1, mask2)

    @property
    def word(self):
        return pack_result(self.header.tag, self.tpmi_1, self.tpmi_2, self.no_pair, self.score)


def evaluate_ue(header, channels, mask1=ALL_TPMI, mask2=ALL_TPMI, keep_forms=False):
    noise_recip_1 = reciprocal(effective_noise(header.noise_1))
    noise_recip_2 = reciprocal(effective_noise(header.noise_2))
    subband_scores = []
    forms_list = []
    totals = [0] * NUM_PAIRS
    for s in range(NUM_SUBBANDS):
        forms = prepare_subband(s, channels[s], header)
        scores = score_subband(forms, noise_recip_1, noise_recip_2)
        subband_scores.append(scores)
        if keep_forms:
            forms_list.append(forms)
        totals = [t + x for t, x in zip(totals, scores)]
    result = UeResult(header, subband_scores, totals, mask1, mask2)
    result.forms = forms_list
    return result


def evaluate_beats(beats, mask1=ALL_TPMI, mask2=ALL_TPMI):
    header, channels = unpack_ue(beats)
    return evaluate_ue(header, channels, mask1, mask2)


# Command line: score the UEs of a case file

def _read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def main(argv):
    import os
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = os.path.join(root, "tests", "cases")
    beats = _read_hex(os.path.join(cases, "ues.hex"))
    meta = _read_hex(os.path.join(cases, "ues_meta.hex"))
    wanted = {int(arg) for arg in argv}
    start = 0
    for index, entry in enumerate(meta):
        count = entry & 0xFFFFFFFF
        if count == 0:
            break
        if not wanted or index in wanted:
            mask1 = (entry >> 96) & ALL_TPMI
            mask2 = (entry >> 128) & ALL_TPMI
            result = evaluate_beats(beats[start:start + count], mask1, mask2)
            ranked = sorted(range(NUM_PAIRS), key=lambda p: (-result.totals[p], p))[:5]
            best = ", ".join(f"{p // NUM_TPMI}/{p % NUM_TPMI}={result.totals[p]}" for p in ranked)
            print(f"UE {index}: result {result.word:016x} masks {mask1:07x} {mask2:07x}, best {best}")
        start += count


if __name__ == "__main__":
    import sys
    main(sys.argv[1:])
