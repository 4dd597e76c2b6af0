"""Nested binary BCH row codes shortened to 152 bits"""

from . import gf

ROW_BITS = 152
ROW_BYTES = 19
DATA_BYTES = 14
CHECK_BITS = 40
SYNDROME_POWERS = (1, 3, 5, 7, 9)
LOCATOR_SIZE = 6

# A row is an int whose bit p is the coefficient of x^p, so row byte j
# (bit b = position 8 * (18 - j) + b) is byte j of its big-endian form.


def row_from_bytes(data):
    return int.from_bytes(data, "big")


def row_to_bytes(row):
    return row.to_bytes(ROW_BYTES, "big")


def pack(syndromes):
    word = 0
    for index, value in enumerate(syndromes):
        word |= value << (8 * index)
    return word


def unpack(word):
    return tuple((word >> (8 * index)) & 0xFF for index in range(len(SYNDROME_POWERS)))


def position_syndromes(position):
    return tuple(gf.alpha_power(power * position) for power in SYNDROME_POWERS)


def _build_byte_table():
    table = []
    for byte in range(ROW_BYTES):
        bit_words = [pack(position_syndromes(8 * (ROW_BYTES - 1 - byte) + bit)) for bit in range(8)]
        entries = [0] * 256
        for value in range(1, 256):
            low = value & -value
            entries[value] = entries[value ^ low] ^ bit_words[low.bit_length() - 1]
        table.append(entries)
    return table


_BYTE_TABLE = _build_byte_table()


def packed_syndromes(row):
    word = 0
    for byte, value in enumerate(row_to_bytes(row)):
        word ^= _BYTE_TABLE[byte][value]
    return word


def syndromes(row):
    """(S1, S3, S5, S7, S9) of a row"""
    return unpack(packed_syndromes(row))


# Encoder

def _build_check_basis():
    # Gaussian elimination over GF(2) of the syndrome map of the 40 check positions
    basis = []
    for position in range(CHECK_BITS):
        vector = pack(position_syndromes(position))
        pattern = 1 << position
        for pivot, basis_vector, basis_pattern in basis:
            if vector >> pivot & 1:
                vector ^= basis_vector
                pattern ^= basis_pattern
        if vector == 0:
            raise ValueError("check positions do not span the syndromes")
        pivot = vector.bit_length() - 1
        reduced = []
        for old_pivot, old_vector, old_pattern in basis:
            if old_vector >> pivot & 1:
                old_vector ^= vector
                old_pattern ^= pattern
            reduced.append((old_pivot, old_vector, old_pattern))
        basis = reduced + [(pivot, vector, pattern)]
    return basis


_CHECK_BASIS = _build_check_basis()


def check_pattern(target):
    """Check bits whose packed syndromes equal target"""
    pattern = 0
    for pivot, vector, basis_pattern in _CHECK_BASIS:
        if target >> pivot & 1:
            target ^= vector
            pattern ^= basis_pattern
    return pattern


def encode_row(data, symbols):
    """Row with 14 data bytes and syndromes (0, 0, a1, a2, a3)"""
    row = row_from_bytes(bytes(data) + bytes(ROW_BYTES - DATA_BYTES))
    target = pack((0, 0) + tuple(symbols)) ^ packed_syndromes(row)
    return row | check_pattern(target)


def outer_symbol(row, level):
    """a_l of a row, its syndrome S(2l+3)"""
    return (packed_syndromes(row) >> (8 * (level + 1))) & 0xFF


# Decoder

def locator(error_syndromes, t):
    """Simplified inversionless Berlekamp-Massey with six coefficients for every t"""
    full = [0] * (2 * t)
    for index in range(1, 2 * t):
        if index % 2:
            full[index] = error_syndromes[index // 2]
        else:
            full[index] = gf.square(full[index // 2])

    lam = [1] + [0] * (LOCATOR_SIZE - 1)
    b = [1] + [0] * (LOCATOR_SIZE - 1)
    gamma = 1
    k = 0
    lam_lost = False
    b_lost = False
    for r in range(t):
        d = 0
        for j in range(LOCATOR_SIZE):
            index = 2 * r + 1 - j
            if index >= 1:
                d ^= gf.mul(lam[j], full[index])

        updated = [gf.mul(gamma, lam[0])]
        for j in range(1, LOCATOR_SIZE):
            updated.append(gf.mul(gamma, lam[j]) ^ gf.mul(d, b[j - 1]))

        # terms above degree 5 that the six coefficients cannot hold
        updated_lost = lam_lost or (d != 0 and (b_lost or b[LOCATOR_SIZE - 1] != 0))
        if d != 0 and k >= 0:
            b_lost = lam_lost or lam[LOCATOR_SIZE - 1] != 0
            b = [0] + lam[:LOCATOR_SIZE - 1]
            gamma = d
            k = -k
        else:
            b_lost = b_lost or any(b[LOCATOR_SIZE - 2:])
            b = [0, 0] + b[:LOCATOR_SIZE - 2]
            k += 2
        lam = updated
        lam_lost = updated_lost
    return lam, lam_lost


def chien_roots(lam):
    """Positions p with lam(alpha^-p) = 0"""
    terms = [(j, gf.LOG[c]) for j, c in enumerate(lam) if c]
    roots = []
    for position in range(ROW_BITS):
        value = 0
        for j, log in terms:
            value ^= gf.EXP[(log - j * position) % 255]
        if value == 0:
            roots.append(position)
    return roots


def decode_row(error_syndromes, t):
    """(passed, flip positions) from E1, E3, ..., E(2t-1)"""
    if not any(error_syndromes[:t]):
        return True, ()
    lam, lost = locator(error_syndromes, t)
    degree = gf.degree(lam)
    roots = chien_roots(lam)
    if not lost and 1 <= degree <= t and len(roots) == degree:
        return True, tuple(roots)
    return False, ()


def flip_mask(positions):
    mask = 0
    for position in positions:
        mask |= 1 << position
    return mask
