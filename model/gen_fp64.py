import math
import random

import fp64

TRIPLETS = 4096

MIN_NORMAL = 0x0010000000000000
MAX_FINITE = 0x7FEFFFFFFFFFFFFF
INF = 0x7FF0000000000000
SIGN = 1 << 63


def make(sign, biased, frac):
    return (sign << 63) | (biased << 52) | frac


def specials():
    positive = [
        0,
        1,
        0x000FFFFFFFFFFFFF,
        0x0008000000000000,
        MIN_NORMAL,
        MIN_NORMAL + 1,
        0x001FFFFFFFFFFFFF,
        0x0020000000000000,
        MAX_FINITE,
        0x7FE0000000000000,
        INF,
        fp64.QNAN,
        0x7FF0000000000001,
        0x7FFFFFFFFFFFFFFF,
        fp64.to_bits(1.0),
        fp64.to_bits(1.5),
        fp64.to_bits(1.0 + 2.0 ** -52),
        fp64.to_bits(2.0 ** 512),
        fp64.to_bits(2.0 ** 511 * 1.75),
        fp64.to_bits(2.0 ** -511),
        fp64.to_bits(2.0 ** -512 * 1.25),
        fp64.to_bits(2.0 ** -53),
    ]
    return positive + [x | SIGN for x in positive]


def random_normal(rng, low=1, high=2046):
    return make(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(52))


def check_against_float(rng, count=200000):
    # normal inputs with normal exact results must agree with the host
    for _ in range(count):
        a = random_normal(rng, 600, 1500)
        b = random_normal(rng, 600, 1500)
        if rng.random() < 0.3:
            b = make(rng.getrandbits(1), (a >> 52) & 0x7FF, rng.getrandbits(52))
        fa = fp64.to_float(a)
        fb = fp64.to_float(b)
        for op, host in ((fp64.mul, fa * fb), (fp64.add, fa + fb)):
            if host != 0.0 and abs(host) < 2.0 ** -1022:
                continue
            if math.isinf(host):
                continue
            got = op(a, b)
            if got != fp64.to_bits(host):
                raise SystemExit("fp64 model differs from host: %s %016x %016x %016x %016x"
                                 % (op.__name__, a, b, got, fp64.to_bits(host)))


def mul_targets(rng):
    pairs = []

    # products just below and just above 2^-1022
    for _ in range(120):
        ma = (1 << 52) | rng.getrandbits(52)
        mb = ((1 << 105) - 1) // ma + rng.randint(-3, 3)
        mb = min(max(mb, 1 << 52), (1 << 53) - 1)
        ea = rng.randint(-600, -420)
        eb = -1022 - 105 - ea
        pairs.append((make(rng.getrandbits(1), ea + 1075, ma - (1 << 52)),
                      make(rng.getrandbits(1), eb + 1075, mb - (1 << 52))))

    # overflow edge
    for _ in range(80):
        ma = (1 << 52) | rng.getrandbits(52)
        mb = ((1 << 106) - 1) // ma + rng.randint(-3, 3)
        mb = min(max(mb, 1 << 52), (1 << 53) - 1)
        ea = rng.randint(420, 600)
        eb = 1024 - 105 - ea - 1
        pairs.append((make(rng.getrandbits(1), ea + 1075, ma - (1 << 52)),
                      make(rng.getrandbits(1), eb + 1075, mb - (1 << 52))))

    # exact ties between two representable products
    found = 0
    while found < 120:
        ma = (1 << 52) | (rng.getrandbits(20) << 32)
        mb = (1 << 52) | rng.getrandbits(52)
        product = ma * mb
        shift = product.bit_length() - 53
        if product & ((1 << shift) - 1) != 1 << (shift - 1):
            continue
        found += 1
        pairs.append((make(rng.getrandbits(1), rng.randint(900, 1100), ma - (1 << 52)),
                      make(rng.getrandbits(1), rng.randint(900, 1100), mb - (1 << 52))))
    return pairs


def add_targets(rng):
    pairs = []

    # cancellation, exact zero included
    for _ in range(150):
        a = random_normal(rng, 3, 2040)
        delta = rng.choice([0, 0, 1, 2, 3, rng.getrandbits(20)])
        b = (a + delta) ^ SIGN
        pairs.append((a, b) if rng.getrandbits(1) else (b, a))

    # differences below 2^-1022
    for _ in range(150):
        a = make(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(52))
        b = make(1 - (a >> 63), rng.randint(1, 3), rng.getrandbits(52))
        pairs.append((a, b))

    # ties at the last place
    for _ in range(150):
        a = random_normal(rng, 200, 1800)
        exp_a = (a >> 52) & 0x7FF
        sign_b = rng.getrandbits(1)
        b = make(sign_b, exp_a - 53, 0)
        pairs.append((a, b))
        b = make(sign_b, exp_a - 54, 0)
        pairs.append((a, b))

    # overflow edge
    for frac in (0, 1, (1 << 52) - 1):
        for biased in (969, 970, 971, 2045, 2046):
            pairs.append((MAX_FINITE, make(0, biased, frac)))
            pairs.append((MAX_FINITE | SIGN, make(1, biased, frac)))
    for _ in range(60):
        a = make(rng.getrandbits(1), 2046, rng.getrandbits(52))
        pairs.append((a, make(a >> 63, rng.randint(2040, 2046), rng.getrandbits(52))))
    return pairs


def random_pair(rng, op):
    a = random_normal(rng)
    if op == "add" and rng.random() < 0.7:
        exp_a = (a >> 52) & 0x7FF
        b = make(rng.getrandbits(1), min(max(exp_a + rng.randint(-60, 60), 1), 2046), rng.getrandbits(52))
    elif op == "mul":
        a = random_normal(rng, 500, 1550)
        b = random_normal(rng, 500, 1550)
    else:
        b = random_normal(rng)
    return a, b


def vectors(seed, op):
    rng = random.Random(seed)
    function = fp64.mul if op == "mul" else fp64.add
    pool = specials()
    pairs = [(a, b) for a in pool for b in pool]
    pairs += mul_targets(rng) if op == "mul" else add_targets(rng)
    rng.shuffle(pairs)
    pairs = pairs[:TRIPLETS]
    while len(pairs) < TRIPLETS:
        pairs.append(random_pair(rng, op))
    return [(a, b, function(a, b)) for a, b in pairs]


def write(path, triplets, script):
    with open(path, "w") as handle:
        handle.write("// generated by %s: %d triplets of a, b, expected\n" % (script, len(triplets)))
        for a, b, result in triplets:
            handle.write("%016x\n%016x\n%016x\n" % (a, b, result))
