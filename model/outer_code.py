"""Reed-Solomon outer codes A1..A3 of length 128"""

from dataclasses import dataclass, field

from . import gf

ROWS = 128
MAX_PARITY = 64


def row_locator(row):
    return gf.alpha_power(ROWS - 1 - row)


_LOCATORS = [row_locator(row) for row in range(ROWS)]
_LOCATOR_INVERSES = [gf.inverse(x) for x in _LOCATORS]


def encode(information, parity):
    """Codeword by row from the 128 - r information symbols (rows 0..127-r)"""
    generator = [1]
    for j in range(1, parity + 1):
        generator = gf.poly_mul(generator, [gf.alpha_power(j), 1])

    # coefficient of x^(127-i) is the symbol of row i
    message = [0] * ROWS
    for row, symbol in enumerate(information):
        message[ROWS - 1 - row] = symbol

    remainder = message[:]
    for power in range(ROWS - 1, parity - 1, -1):
        coefficient = remainder[power]
        if coefficient:
            for k in range(parity + 1):
                remainder[power - parity + k] ^= gf.mul(coefficient, generator[k])

    word = message[:]
    for power in range(parity):
        word[power] = remainder[power]
    return [word[ROWS - 1 - row] for row in range(ROWS)]


def syndromes(symbols, parity):
    """T_j = sum_i y_i X_i^j for j = 1..r"""
    values = []
    for j in range(1, parity + 1):
        value = 0
        for row, symbol in enumerate(symbols):
            if symbol:
                value ^= gf.mul(symbol, gf.alpha_power(j * (ROWS - 1 - row)))
        values.append(value)
    return values


@dataclass
class OuterResult:
    ok: bool
    erasures: int
    decoded: list = field(default_factory=list)
    roots: list = field(default_factory=list)
    errors: list = field(default_factory=list)

    @property
    def clean(self):
        return self.ok and not self.roots


def _berlekamp_massey(sequence):
    # inversionless form; only the roots of the result matter
    lam = [1]
    b = [1]
    gamma = 1
    k = 0
    for n in range(len(sequence)):
        d = 0
        for j, c in enumerate(lam):
            if n - j >= 0:
                d ^= gf.mul(c, sequence[n - j])

        shifted = [0] + b
        size = max(len(lam), len(shifted))
        updated = []
        for j in range(size):
            term = gf.mul(gamma, lam[j]) if j < len(lam) else 0
            if j < len(shifted):
                term ^= gf.mul(d, shifted[j])
            updated.append(term)

        if d != 0 and k >= 0:
            b = lam
            gamma = d
            k = -k - 1
        else:
            b = [0] + b
            k += 1
        lam = updated
    return gf.trim(lam)


def decode(symbols, erased, parity):
    """Errors-and-erasures decoding; symbols of erased rows are taken as 0"""
    erased = sorted(set(erased))
    received = [0 if row in erased else symbol for row, symbol in enumerate(symbols)]
    erasures = len(erased)
    if erasures > parity:
        return OuterResult(False, erasures)

    # key equation
    s = syndromes(received, parity)
    gamma_poly = [1]
    for row in erased:
        gamma_poly = gf.poly_mul(gamma_poly, [1, _LOCATORS[row]])
    xi = gf.poly_mul(gamma_poly, s)[:parity]
    xi += [0] * (parity - len(xi))
    lam = _berlekamp_massey(xi[erasures:parity])
    if 2 * gf.degree(lam) > parity - erasures:
        return OuterResult(False, erasures)

    psi = gf.trim(gf.poly_mul(lam, gamma_poly))
    omega = gf.poly_mul(psi, s)[:parity]

    # root rows
    roots = [row for row in range(ROWS) if gf.poly_eval(psi, _LOCATOR_INVERSES[row]) == 0]
    if len(roots) != gf.degree(psi):
        return OuterResult(False, erasures)

    # values at the roots
    derivative = [psi[j] if j % 2 else 0 for j in range(1, len(psi))]
    decoded = received[:]
    for row in roots:
        x = _LOCATOR_INVERSES[row]
        decoded[row] ^= gf.mul(gf.poly_eval(omega, x), gf.inverse(gf.poly_eval(derivative, x)))
    errors = [row for row in roots if row not in erased]
    return OuterResult(True, erasures, decoded, roots, errors)
