# ------------------------------------------------------------------
# gf10.py    GF(2^10) arithmetic and lookup tables
# ------------------------------------------------------------------

POLYNOMIAL = 0x409
ORDER = 1023
SIZE = 1024

# log(0) has no value. The table holds 1023 there, which every range
# check on a position (0 to 127) rejects.
LOG_ZERO = 1023


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def build_tables(polynomial=POLYNOMIAL):
    exp = [0] * (2 * ORDER)
    log = [LOG_ZERO] * SIZE
    value = 1
    for power in range(ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & SIZE:
            value ^= polynomial
    exp[ORDER:] = exp[:ORDER]
    inverse = [0] * SIZE
    for a in range(1, SIZE):
        inverse[a] = exp[(ORDER - log[a]) % ORDER]
    return exp, log, inverse


EXP, LOG, INV = build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def square(a):
    return mul(a, a)


def inv(a):
    return INV[a]


def div(a, b):
    return mul(a, INV[b])


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % ORDER]


def alpha_power(n):
    return EXP[n % ORDER]


def mul_bitwise(a, b, polynomial=POLYNOMIAL):
    product = 0
    for k in range(10):
        if (b >> k) & 1:
            product ^= a << k
    for k in range(18, 9, -1):
        if (product >> k) & 1:
            product ^= polynomial << (k - 10)
    return product


# ------------------------------------------------------------------
# Trace and quadratic roots
# ------------------------------------------------------------------

def trace(c):
    total = 0
    term = c
    for _ in range(10):
        total ^= term
        term = square(term)
    return total


TRACE_MASK = sum(trace(1 << k) << k for k in range(10))


def build_quadratic_roots():
    # Of the two roots z and z + 1 the table keeps the one with bit 0
    # clear. Entries for c of trace 1 have no root and hold None.
    roots = [None] * SIZE
    for z in range(0, SIZE, 2):
        roots[square(z) ^ z] = z
    return roots


QROOT = build_quadratic_roots()
