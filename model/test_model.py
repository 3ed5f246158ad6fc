# Reference model self-test

import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tpmi_model as tm  # noqa: E402

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def random_matrix(rng, amplitude):
    return [[(rng.randint(-amplitude, min(amplitude, 2047)),
              rng.randint(-amplitude, min(amplitude, 2047))) for _ in range(4)] for _ in range(4)]


def as_complex(m):
    return [[complex(i, q) for (i, q) in row] for row in m]


def solve(a, b):
    """Solve a x = b for complex a (n x n) by Gaussian elimination with pivoting."""
    n = len(b)
    a = [row[:] + [b[k]] for k, row in enumerate(a)]
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        a[col], a[pivot] = a[pivot], a[col]
        for r in range(col + 1, n):
            f = a[r][col] / a[col][col]
            for k in range(col, n + 1):
                a[r][k] -= f * a[col][k]
    x = [0j] * n
    for r in range(n - 1, -1, -1):
        x[r] = (a[r][n] - sum(a[r][k] * x[k] for k in range(r + 1, n))) / a[r][r]
    return x


rng = random.Random(20240611)

# codebook
print("codebook")
check("codebook size", len(tm.CODEBOOK) == 28)
check("codebook distinct", len(set(tm.CODEBOOK)) == 28)
for n, w in enumerate(tm.CODEBOOK):
    power = sum(wr * wr + wi * wi for wr, wi in w)
    expected = 1 if n < 4 else 2 if n < 12 else 4
    check(f"codebook power {n}", power == expected)
    if n >= 12:
        check(f"codebook port 0 of {n}", w[0] == (1, 0))

# constant tables, with a margin against float rounding at the half
print("constant tables")
for a in range(256):
    for value in (2047 * math.cos(2 * math.pi * a / 256), 2047 * math.sin(2 * math.pi * a / 256)):
        frac = value - math.floor(value)
        check(f"trig margin {a}", abs(frac - 0.5) > 1e-6)
check("trig range", max(map(abs, tm.COS + tm.SIN)) == 2047)
for i in range(64):
    for k in (4, 5):
        s = 2 ** (i // 4) * (k + i % 4) / 4
        value = 4096 * math.log2(1 + s / 256)
        check(f"log2 margin {i}", abs(value - math.floor(value) - 0.5) > 1e-6)
check("delta fits 11 bits", all(0 <= d < 2048 for d in tm.DELTA))
check("base fits 16 bits", all(0 <= b + d < 65536 for b, d in zip(tm.BASE, tm.DELTA)))

# rotator
print("rotator")
extremes = [-2048, -2047, -1, 0, 1, 2046, 2047]
worst = 0
largest = 0
for angle in range(256):
    cases = [(i, q) for i in extremes for q in extremes]
    cases += [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(20)]
    theta = 2 * math.pi * angle / 256
    for i, q in cases:
        ri, rq = tm.rotate(i, q, angle)
        fi = (i * math.cos(theta) - q * math.sin(theta)) * 2047 / 2048
        fq = (i * math.sin(theta) + q * math.cos(theta)) * 2047 / 2048
        worst = max(worst, abs(ri - fi), abs(rq - fq))
        largest = max(largest, abs(ri), abs(rq))
        exact_i = Fraction(i * tm.COS[angle] - q * tm.SIN[angle], 2048)
        exact_q = Fraction(i * tm.SIN[angle] + q * tm.COS[angle], 2048)
        check("rotate rounds half up",
              ri == math.floor(exact_i + Fraction(1, 2)) and rq == math.floor(exact_q + Fraction(1, 2)))
check("rotate near float", worst <= 1.5, f"worst {worst:.3f}")
check("rotate fits 13 bits", largest <= 4094, f"largest {largest}")
print(f"  rotation error at most {worst:.3f} LSB, largest output {largest}")

# reciprocal
print("reciprocal")
values = list(range(1, 5000)) + [1 << k for k in range(23)] + [(1 << k) - 1 for k in range(1, 24)]
values += [rng.randint(1, (1 << 23) - 1) for _ in range(5000)]
for d in values:
    m, e = tm.reciprocal(d)
    exact = Fraction(1, d)
    approx = Fraction(m, 1 << (e + 16))
    check(f"reciprocal exponent {d}", (1 << e) <= d < (1 << (e + 1)) and 0 <= e <= 22)
    check(f"reciprocal mantissa {d}", m == min(math.floor(Fraction(1 << (e + 16), d)), 65535))
    check(f"reciprocal error {d}", abs(approx - exact) / exact < Fraction(1, 1 << 15))

# Gram unit against direct complex products
print("gram")
for trial in range(200):
    amplitude = rng.choice([3, 60, 700, 2048])
    a = random_matrix(rng, amplitude)
    b = random_matrix(rng, amplitude)
    ca = as_complex(a)
    cb = as_complex(b)
    exact = tm.gram(a, b)
    rounded = tm.round_matrix(exact)
    same = True
    for x in range(4):
        for y in range(4):
            z = sum(ca[r][x].conjugate() * cb[r][y] for r in range(4))
            want = (min(max(math.floor((z.real + 128) / 256), -131072), 131071),
                    min(max(math.floor((z.imag + 128) / 256), -131072), 131071))
            same &= exact[x][y] == (int(z.real), int(z.imag)) and rounded[x][y] == want
    check(f"gram {trial}", same)
    auto = tm.gram(a, a)
    check(f"gram diagonal real {trial}", all(auto[k][k][1] == 0 for k in range(4)))

# quadratic forms against w'^H G w' with a Hermitian G built from the upper triangle
print("quadratic forms")
for trial in range(100):
    g = [[None] * 4 for _ in range(4)]
    for x in range(4):
        g[x][x] = (rng.randint(-131072, 131071), 0)
        for y in range(x + 1, 4):
            g[x][y] = (rng.randint(-131072, 131071), rng.randint(-131072, 131071))
    full = [[complex(*g[x][y]) if x <= y else complex(*g[y][x]).conjugate() for y in range(4)]
            for x in range(4)]
    for n, w in enumerate(tm.CODEBOOK):
        cw = [complex(*entry) for entry in w]
        direct = sum(cw[x].conjugate() * full[x][y] * cw[y] for x in range(4) for y in range(4))
        q = tm.quadratic_form(g, w)
        check(f"quadratic form {trial} {n}", q == direct.real and direct.imag == 0 and fits_signed(q, 23))

# column terms and bilinear forms against direct products
print("bilinear forms")
for trial in range(30):
    c_1 = [[(rng.randint(-131072, 131071), rng.randint(-131072, 131071)) for _ in range(4)]
           for _ in range(4)]
    c_2 = [[(rng.randint(-131072, 131071), rng.randint(-131072, 131071)) for _ in range(4)]
           for _ in range(4)]
    k1 = as_complex(c_1)
    k2 = as_complex(c_2)
    for w1 in range(28):
        v = tm.column_v(c_1, tm.CODEBOOK[w1])
        u = tm.column_u(c_2, tm.CODEBOOK[w1])
        ok = all(fits_signed(part, 21) for pair in v + u for part in pair)
        a1 = [complex(*entry) for entry in tm.CODEBOOK[w1]]
        for w2 in range(28):
            a2 = [complex(*entry) for entry in tm.CODEBOOK[w2]]
            x_1 = tm.bilinear(tm.CODEBOOK[w2], v)
            x_2 = tm.bilinear(tm.CODEBOOK[w2], u)
            d_1 = sum(a2[x].conjugate() * k1[x][y] * a1[y] for x in range(4) for y in range(4))
            d_2 = sum(a1[x].conjugate() * k2[x][y] * a2[y] for x in range(4) for y in range(4))
            ok &= complex(*x_1) == d_1
            ok &= x_2[0] ** 2 + x_2[1] ** 2 == int(d_2.real) ** 2 + int(d_2.imag) ** 2
            ok &= all(fits_signed(part, 23) for part in x_1 + x_2)
        check(f"bilinear {trial} {w1}", ok)

# Sherman-Morrison SINR against a direct MMSE SINR
print("MMSE SINR")
worst = 0.0
compared = 0
for trial in range(60):
    header = tm.Header(noise_1=rng.randint(2000, 60000), noise_2=rng.randint(2000, 60000),
                       dphi_1=rng.randint(0, 65535), dphi_2=rng.randint(0, 65535))
    subband = rng.randint(0, 31)
    h = [random_matrix(rng, 1500), random_matrix(rng, 400), random_matrix(rng, 400),
         random_matrix(rng, 1500)]
    forms = tm.prepare_subband(subband, h, header)
    rotated = [as_complex(m) for m in forms["rotated"]]
    noise_recip = [tm.reciprocal(header.noise_1), tm.reciprocal(header.noise_2)]
    for _ in range(20):
        w1 = rng.randrange(28)
        w2 = rng.randrange(28)
        x_1 = tm.bilinear(tm.CODEBOOK[w2], forms["v"][w1])
        x_2 = tm.bilinear(tm.CODEBOOK[w2], forms["u"][w1])
        sinr = [tm.lane_sinr(forms["q_d1"][w1], forms["r_1"][w2], noise_recip[0], x_1),
                tm.lane_sinr(forms["q_d2"][w2], forms["r_2"][w1], noise_recip[1], x_2)]
        cases = [(rotated[0], rotated[1], w1, w2, header.noise_1, forms["q_d1"][w1]),
                 (rotated[3], rotated[2], w2, w1, header.noise_2, forms["q_d2"][w2])]
        for t, (h_d, h_i, wd, wi, noise, q_d) in enumerate(cases):
            vd = [complex(*e) / 2 for e in tm.CODEBOOK[wd]]
            vi = [complex(*e) / 2 for e in tm.CODEBOOK[wi]]
            g_d = [sum(h_d[r][k] * vd[k] for k in range(4)) for r in range(4)]
            g_i = [sum(h_i[r][k] * vi[k] for k in range(4)) for r in range(4)]
            sigma2 = 64 * noise
            cov = [[(sigma2 if r == k else 0) + g_i[r] * g_i[k].conjugate() for k in range(4)]
                   for r in range(4)]
            solution = solve(cov, g_d)
            direct = sum(g_d[r].conjugate() * solution[r] for r in range(4)).real
            if direct >= 250:
                continue
            tolerance = 0.002 * q_d / noise + 2 / 256
            error = abs(sinr[t] / 256 - direct)
            worst = max(worst, error / tolerance)
            compared += 1
            check(f"MMSE SINR {trial}", error <= tolerance,
                  f"model {sinr[t] / 256:.4f} direct {direct:.4f}")
check("MMSE SINR compared", compared > 1000)
print(f"  {compared} SINRs compared, worst error {worst:.3f} of the tolerance")

# log2 table against math.log2
print("log2")
worst = 0.0
previous = -1
monotonic = True
for sinr in range(65536):
    lg = tm.log2_lookup(sinr)
    worst = max(worst, abs(lg / 4096 - math.log2(1 + sinr / 256)))
    monotonic &= lg >= previous
    previous = lg
check("log2 accuracy", worst < 0.0095, f"worst {worst:.5f}")
check("log2 monotonic", monotonic)
check("log2 fits 16 bits", tm.log2_lookup(65535) < 65536)
check("log2 of zero", tm.log2_lookup(0) == 0)
print(f"  log2 error at most {worst:.5f}")

# lane loop against the unit functions
print("lane loop")
for trial in range(3):
    header = tm.Header(noise_1=rng.choice([0, 1, 500, 4194303]), noise_2=rng.randint(0, 5000),
                       dphi_1=rng.randint(0, 65535), dphi_2=rng.randint(0, 65535))
    h = [random_matrix(rng, rng.choice([50, 800, 2048])) for _ in range(4)]
    forms = tm.prepare_subband(trial * 7, h, header)
    noise_recip_1 = tm.reciprocal(tm.effective_noise(header.noise_1))
    noise_recip_2 = tm.reciprocal(tm.effective_noise(header.noise_2))
    fast = tm.score_subband(forms, noise_recip_1, noise_recip_2)
    same = True
    for w1 in range(28):
        for w2 in range(28):
            x_1 = tm.bilinear(tm.CODEBOOK[w2], forms["v"][w1])
            x_2 = tm.bilinear(tm.CODEBOOK[w2], forms["u"][w1])
            slow = tm.lane_score(forms["q_d1"][w1], forms["r_1"][w2], noise_recip_1, x_1,
                                 forms["q_d2"][w2], forms["r_2"][w1], noise_recip_2, x_2)
            same &= slow == fast[28 * w1 + w2] and slow < (1 << 17)
    check(f"lane loop {trial}", same)

# stream packing
print("stream formats")
for trial in range(20):
    header = tm.Header(tag=rng.randint(0, 65535), noise_1=rng.randint(0, (1 << 22) - 1),
                       noise_2=rng.randint(0, (1 << 22) - 1), dphi_1=rng.randint(0, 65535),
                       dphi_2=rng.randint(0, 65535), reserved=rng.getrandbits(192))
    channels = [[random_matrix(rng, 2048) for _ in range(4)] for _ in range(32)]
    beats = tm.pack_ue(header, channels)
    back, back_channels = tm.unpack_ue(beats)
    check(f"ue round trip {trial}", back_channels == channels and back.pack() == beats[0]
          and (back.tag, back.noise_1, back.noise_2, back.dphi_1, back.dphi_2)
          == (header.tag, header.noise_1, header.noise_2, header.dphi_1, header.dphi_2))
    check(f"beat width {trial}", all(0 <= b < (1 << 192) for b in beats) and len(beats) == 257)
h = [[(0, 0)] * 4 for _ in range(4)]
h[2][3] = (-1, 5)
beats = tm.pack_channel_beats(h)
check("element position", beats == [0, (5 << 12 | 0xFFF) << (24 * 3)])
word = tm.pack_result(0xBEEF, 27, 3, False, (1 << 22) - 1)
check("result fields", word == 0x3FFFFF_031BBEEF and tm.unpack_result(word)["tpmi_1"] == 27)

# argmax, ties and masks
print("argmax")
totals = [5] * 784
totals[100] = totals[200] = 9
check("tie takes smallest index", tm.select(totals, tm.ALL_TPMI, tm.ALL_TPMI) == (3, 16, 9, False))
check("masked winner skipped",
      tm.select(totals, tm.ALL_TPMI & ~(1 << 3), tm.ALL_TPMI) == (7, 4, 9, False))
check("no pair", tm.select(totals, 0, tm.ALL_TPMI) == (0, 0, 0, True))
check("equal scores take first allowed", tm.select([0] * 784, 1 << 5, 1 << 9) == (5, 9, 0, False))

# a UE whose two TRPs mirror each other scores symmetrically
print("full UE")
ue_rng = random.Random(7)
channels = []
for s in range(32):
    desired = random_matrix(ue_rng, 1200)
    interferer = random_matrix(ue_rng, 500)
    channels.append([desired, interferer, interferer, desired])
header = tm.Header(tag=1, noise_1=3000, noise_2=3000, dphi_1=777, dphi_2=777)
result = tm.evaluate_ue(header, channels)
symmetric = all(result.totals[28 * a + b] == result.totals[28 * b + a]
                for a in range(28) for b in range(28))
check("mirrored UE symmetric", symmetric)
check("totals fit 22 bits", max(result.totals) < (1 << 22))
check("winner is allowed maximum", result.score == max(result.totals))
check("winner index smallest",
      28 * result.tpmi_1 + result.tpmi_2 == result.totals.index(max(result.totals)))

# saturation corner: every element at the negative full scale
channels = [[[[(-2048, -2048)] * 4 for _ in range(4)] for _ in range(4)] for _ in range(32)]
result = tm.evaluate_ue(tm.Header(noise_1=0, noise_2=0), channels, keep_forms=True)
g = result.forms[0]["gram"][0]
check("gram saturates", g[0][0][0] == 131071 and g[0][1][0] == 131071)
check("saturated totals fit", max(result.totals) < (1 << 22))

# committed cases agree with the model
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


if os.path.exists(os.path.join(CASES, "ues_meta.hex")):
    print("test cases")
    beats = read_hex("ues.hex")
    meta = read_hex("ues_meta.hex")
    totals = read_hex("scores.hex")
    start = 0
    for index, entry in enumerate(meta):
        count = entry & 0xFFFFFFFF
        if count == 0:
            check("case list fully read", start == len(beats) and index * 784 == len(totals))
            break
        mask1 = (entry >> 96) & tm.ALL_TPMI
        mask2 = (entry >> 128) & tm.ALL_TPMI
        result = tm.evaluate_beats(beats[start:start + count], mask1, mask2)
        check(f"case {index} result", result.word == (entry >> 32) & ((1 << 64) - 1))
        check(f"case {index} scores", result.totals == totals[784 * index:784 * (index + 1)])
        start += count
    for line in read_hex("rotator.hex"):
        angle = line >> 56
        out = tm.rotate(tm.to_signed(line >> 44, 12), tm.to_signed(line >> 32, 12), angle)
        check(f"rotator vector {line:016x}",
              out == (tm.to_signed(line >> 16, 13), tm.to_signed(line, 13)))
    check("log2 vectors", read_hex("log2.hex") == list(tm.LOG2_OF_SINR))
else:
    print("test cases not generated, skipped")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
