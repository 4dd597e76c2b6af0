"""GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1"""

PRIMITIVE = 0x11D


def _build_tables():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for exponent in range(255):
        exp[exponent] = value
        exp[exponent + 255] = value
        log[value] = exponent
        value <<= 1
        if value & 0x100:
            value ^= PRIMITIVE
    return exp, log


EXP, LOG = _build_tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def square(a):
    return mul(a, a)


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def alpha_power(exponent):
    return EXP[exponent % 255]


# Polynomials are lists of coefficients, lowest degree first

def poly_mul(a, b):
    if not a or not b:
        return []
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        if x:
            for j, y in enumerate(b):
                product[i + j] ^= mul(x, y)
    return product


def poly_eval(poly, x):
    value = 0
    for coefficient in reversed(poly):
        value = mul(value, x) ^ coefficient
    return value


def degree(poly):
    for index in range(len(poly) - 1, -1, -1):
        if poly[index]:
            return index
    return 0


def trim(poly):
    return poly[:degree(poly) + 1] if poly else [0]
