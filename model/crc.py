# ------------------------------------------------------------------
# crc.py    CRC-32 of the flit and its residue terms
# ------------------------------------------------------------------

POLYNOMIAL = 0x04C11DB7
GENERATOR = (1 << 32) | POLYNOMIAL
MASK = 0xFFFFFFFF

MESSAGE_BITS = 1208
FIELD_LOW = 1208
MESSAGE_SYMBOLS = 124


# ------------------------------------------------------------------
# Shift register
# ------------------------------------------------------------------

def crc32_bits(bits, register=MASK):
    for bit in bits:
        feedback = ((register >> 31) & 1) ^ bit
        register = (register << 1) & MASK
        if feedback:
            register ^= POLYNOMIAL
    return register


def crc32_bytes(data):
    bits = ((byte >> (7 - k)) & 1 for byte in data for k in range(8))
    return crc32_bits(bits) ^ MASK


def flit_crc(flit):
    bits = ((flit >> b) & 1 for b in range(MESSAGE_BITS))
    return crc32_bits(bits) ^ MASK


def reverse_bits(value, width):
    result = 0
    for k in range(width):
        result = (result << 1) | ((value >> k) & 1)
    return result


def crc_field(flit):
    return reverse_bits((flit >> FIELD_LOW) & MASK, 32)


def insert_crc(flit, crc):
    flit &= ~(MASK << FIELD_LOW)
    return flit | (reverse_bits(crc, 32) << FIELD_LOW)


def residue(flit):
    return flit_crc(flit) ^ crc_field(flit)


# ------------------------------------------------------------------
# Polynomial terms
# ------------------------------------------------------------------

def poly_mod(value):
    for k in range(value.bit_length() - 1, 31, -1):
        if (value >> k) & 1:
            value ^= GENERATOR << (k - 32)
    return value


def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def x_power_mod(n):
    result = 1
    base = 2
    while n:
        if n & 1:
            result = poly_mod(poly_mul(result, base))
        base = poly_mod(poly_mul(base, base))
        n >>= 1
    return result


TERM_TABLE = [x_power_mod(1230 - 10 * i) for i in range(MESSAGE_SYMBOLS)]


def symbol_term(symbol, value):
    # Symbol bit k sits at flit bit 10 i + k, which is the coefficient of
    # x^(1239 - 10 i - k), so the value enters with its bits reversed.
    if symbol >= MESSAGE_SYMBOLS or value == 0:
        return 0
    return poly_mod(poly_mul(reverse_bits(value, 10), TERM_TABLE[symbol]))
