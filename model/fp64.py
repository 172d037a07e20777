import struct

QNAN = 0x7FF8000000000000
MASK = (1 << 64) - 1


def decode(x):
    sign = (x >> 63) & 1
    exp = (x >> 52) & 0x7FF
    frac = x & ((1 << 52) - 1)
    if exp == 0:
        return sign, "zero", 0, 0
    if exp == 0x7FF:
        return sign, ("nan" if frac else "inf"), 0, 0
    # value = mant * 2^e
    return sign, "num", frac | (1 << 52), exp - 1075


def pack(sign, mant, e):
    # round the exact value mant * 2^e to 53 bits with an unbounded exponent
    length = mant.bit_length()
    if length > 53:
        shift = length - 53
        q = mant >> shift
        rest = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and q & 1):
            q += 1
        if q == 1 << 53:
            q >>= 1
            shift += 1
        e += shift
    else:
        q = mant << (53 - length)
        e -= 53 - length
    biased = e + 1075
    if biased < 1:
        return sign << 63
    if biased > 2046:
        return (sign << 63) | (0x7FF << 52)
    return (sign << 63) | (biased << 52) | (q - (1 << 52))


def mul(a, b):
    sa, ka, ma, ea = decode(a)
    sb, kb, mb, eb = decode(b)
    sign = sa ^ sb
    if ka == "nan" or kb == "nan":
        return QNAN
    if ka == "inf" or kb == "inf":
        if ka == "zero" or kb == "zero":
            return QNAN
        return (sign << 63) | (0x7FF << 52)
    if ka == "zero" or kb == "zero":
        return sign << 63
    return pack(sign, ma * mb, ea + eb)


def add(a, b):
    sa, ka, ma, ea = decode(a)
    sb, kb, mb, eb = decode(b)
    if ka == "nan" or kb == "nan":
        return QNAN
    if ka == "inf" and kb == "inf":
        return QNAN if sa != sb else a & MASK
    if ka == "inf":
        return a & MASK
    if kb == "inf":
        return b & MASK
    if ka == "zero" and kb == "zero":
        return (sa << 63) if sa == sb else 0
    if ka == "zero":
        return b & MASK
    if kb == "zero":
        return a & MASK
    e = min(ea, eb)
    total = (-1) ** sa * (ma << (ea - e)) + (-1) ** sb * (mb << (eb - e))
    if total == 0:
        return 0
    return pack(1 if total < 0 else 0, abs(total), e)


def to_bits(f):
    return struct.unpack("<Q", struct.pack("<d", f))[0]


def to_float(x):
    return struct.unpack("<d", struct.pack("<Q", x))[0]
