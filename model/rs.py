# ------------------------------------------------------------------
# rs.py    RS(128,124) encoder, syndromes and closed-form solver
# ------------------------------------------------------------------

from dataclasses import dataclass

from . import gf10

SYMBOLS = 128
MESSAGE_SYMBOLS = 124
PARITY_SYMBOLS = 4
LAST_POSITION = SYMBOLS - 1

NO_ERROR = 0
ONE_ERROR = 1
TWO_ERRORS = 2
UNCORRECTABLE = 3


# ------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------

def generator_polynomial(first_root=0):
    coefficients = [1]
    for j in range(first_root, first_root + PARITY_SYMBOLS):
        root = gf10.alpha_power(j)
        shifted = coefficients + [0]
        for k in range(1, len(shifted)):
            shifted[k] ^= gf10.mul(root, coefficients[k - 1])
        coefficients = shifted
    return coefficients


GENERATOR = generator_polynomial()


def parity(message):
    remainder = [0] * PARITY_SYMBOLS
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(PARITY_SYMBOLS):
            remainder[k] ^= gf10.mul(feedback, GENERATOR[k + 1])
    return remainder


def encode(message):
    if len(message) != MESSAGE_SYMBOLS:
        raise ValueError("message must hold 124 symbols")
    return list(message) + parity(message)


def syndromes(symbols):
    result = []
    for j in range(PARITY_SYMBOLS):
        root = gf10.alpha_power(j)
        total = 0
        for symbol in symbols:
            total = gf10.mul(total, root) ^ symbol
        result.append(total)
    return result


def position_symbol(position):
    return LAST_POSITION - position


# ------------------------------------------------------------------
# Closed-form solver
# ------------------------------------------------------------------

@dataclass
class Solution:
    s: tuple
    d: int
    n1: int
    n2: int
    sigma1: int
    c: int
    root: bool
    z0: int
    x1: int
    x2: int
    y1: int
    y2: int
    single_locator: int
    kind: int
    decodable: bool
    positions: tuple
    values: tuple

    @property
    def corrections(self):
        return [(p, v) for p, v in zip(self.positions, self.values) if v]


def solve(s):
    s0, s1, s2, s3 = s
    mul = gf10.mul

    # stage 4
    d = gf10.square(s1) ^ mul(s0, s2)
    n1 = mul(s0, s3) ^ mul(s1, s2)
    n2 = mul(s1, s3) ^ gf10.square(s2)

    # stage 5, inverse of 0 reads 0 from the table
    inv_d = gf10.INV[d]
    inv_n1 = gf10.INV[n1]
    inv_s0 = gf10.INV[s0]
    n2_d = mul(n2, d)
    s1_d = mul(s1, d)

    # stage 6
    sigma1 = mul(n1, inv_d)
    c = mul(n2_d, gf10.square(inv_n1))
    s1_over_sigma1 = mul(s1_d, inv_n1)
    single_locator = mul(s1, inv_s0)

    # stage 7
    z0 = gf10.QROOT[c]
    root = z0 is not None
    if not root:
        z0 = 0

    # stage 8
    x1 = mul(sigma1, z0)
    x2 = x1 ^ sigma1
    y1 = mul(s0, z0 ^ 1) ^ s1_over_sigma1
    y2 = s0 ^ y1

    # stage 9
    if not (s0 or s1 or s2 or s3):
        kind = NO_ERROR
    elif d == 0 and n1 == 0 and s0 and s1:
        kind = ONE_ERROR
    elif d and n1 and n2 and root:
        kind = TWO_ERRORS
    else:
        kind = UNCORRECTABLE

    positions = (0, 0)
    values = (0, 0)
    decodable = kind == NO_ERROR
    if kind == ONE_ERROR:
        position = gf10.LOG[single_locator]
        if position <= LAST_POSITION:
            decodable = True
            positions = (position, 0)
            values = (s0, 0)
    elif kind == TWO_ERRORS:
        position1 = gf10.LOG[x1]
        position2 = gf10.LOG[x2]
        if position1 <= LAST_POSITION and position2 <= LAST_POSITION and position1 != position2:
            decodable = True
            positions = (position1, position2)
            values = (y1, y2)

    return Solution(tuple(s), d, n1, n2, sigma1, c, root, z0, x1, x2, y1, y2,
                    single_locator, kind, decodable, positions, values)


def correct(symbols, solution):
    corrected = list(symbols)
    if solution.decodable:
        for position, value in solution.corrections:
            corrected[position_symbol(position)] ^= value
    return corrected


def decode(symbols):
    solution = solve(syndromes(symbols))
    return correct(symbols, solution), solution
