def round_n(v, n):
    """Round half up and drop n fraction bits."""
    if n <= 0:
        return v
    return (v + (1 << (n - 1))) >> n


def sat(v, bits):
    """Clip to the two's complement range of the given width."""
    top = (1 << (bits - 1)) - 1
    if v > top:
        return top
    if v < -top - 1:
        return -top - 1
    return v


def wrap(v, bits):
    """Keep the low bits and read them as two's complement."""
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return v


def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


def parity(p):
    return bin(p).count("1") & 1


def bitrev(p, bits=11):
    r = 0
    for _ in range(bits):
        r = (r << 1) | (p & 1)
        p >>= 1
    return r


# PACKING

def pack_pair(low, high):
    """Two 16-bit fields into one 32-bit word, low field in bits 15:0."""
    return to_unsigned(low, 16) | (to_unsigned(high, 16) << 16)


def unpack_pair(word):
    """Inverse of pack_pair, both fields signed."""
    return wrap(word, 16), wrap(word >> 16, 16)


def pack_complex(point):
    return pack_pair(point[0], point[1])


def unpack_complex(word):
    return unpack_pair(word)


def hex_digits(bits):
    return (bits + 3) // 4


def hex_word(value, bits):
    """Unsigned hex text of a field, as $readmemh reads it."""
    return format(to_unsigned(value, bits), "0%dx" % hex_digits(bits))
