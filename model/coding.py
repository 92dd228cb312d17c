# ---------------------------------------------------------------------------
# coding.py : Mode 3 bit formats, Golay and Reed-Solomon codes
# ---------------------------------------------------------------------------
import itertools

# ---------------------------------------------------------------------------
# Sync sequences and symbol mapping
# ---------------------------------------------------------------------------
GRAY_TO_STEP = {0b000: 0, 0b001: 1, 0b011: 2, 0b010: 3,
                0b110: 4, 0b111: 5, 0b101: 6, 0b100: 7}
STEP_TO_GRAY = {step: gray for gray, step in GRAY_TO_STEP.items()}


def triplets(text):
    return [int(word, 2) for word in text.split()]


SYNC_S1 = triplets("000 111 001 001 010 110 000 011 100 110 011 111 010 101 100 101")
SYNC_S1_STAR = triplets("000 001 111 111 100 000 110 101 010 000 101 001 100 011 010 011")
SYNC_S2 = triplets("000 111 011 010 000 100 001 010 100 101 011 110 001 110 101 111")

# S2* turns every phase change of S2 after the first by 180 degrees
SYNC_S2_STAR = [SYNC_S2[0]] + [STEP_TO_GRAY[(GRAY_TO_STEP[t] + 4) % 8] for t in SYNC_S2[1:]]

# Record class, sync, symbols after the sync
CLASS_M_S1 = 0
CLASS_M_S1_STAR = 1
CLASS_M_S2_STAR = 2
CLASS_VD = 3
SYNC_OF_CLASS = {CLASS_M_S1: SYNC_S1, CLASS_M_S1_STAR: SYNC_S1_STAR,
                 CLASS_M_S2_STAR: SYNC_S2_STAR, CLASS_VD: SYNC_S2}
M_SYMBOLS = 16
VD_SYMBOLS = 200


def symbols_of_class(burst_class):
    return VD_SYMBOLS if burst_class == CLASS_VD else M_SYMBOLS


def sync_steps(sequence):
    return [GRAY_TO_STEP[t] for t in sequence]


def bits_to_triplets(bits):
    return [(bits[i] << 2) | (bits[i + 1] << 1) | bits[i + 2] for i in range(0, len(bits), 3)]


def triplets_to_bits(values):
    bits = []
    for value in values:
        bits += [(value >> 2) & 1, (value >> 1) & 1, value & 1]
    return bits


# ---------------------------------------------------------------------------
# Scrambler
# ---------------------------------------------------------------------------
SCRAMBLER_SEED = "110100101011001"


def scramble(bits):
    register = [int(c) for c in SCRAMBLER_SEED]
    out = []
    for bit in bits:
        sequence = register[13] ^ register[14]
        register = [sequence] + register[:14]
        out.append(bit ^ sequence)
    return out


# ---------------------------------------------------------------------------
# Extended Golay (24,12)
# ---------------------------------------------------------------------------
GOLAY_POLY = 0xC75


def golay_remainder(value, width):
    for position in range(width - 1, 10, -1):
        if value & (1 << position):
            value ^= GOLAY_POLY << (position - 11)
    return value


def golay_encode(info):
    parity = golay_remainder(info << 11, 23)
    word = (info << 12) | (parity << 1)
    return word | (bin(word).count("1") & 1)


def golay_syndrome(word):
    return (golay_remainder(word >> 1, 23) << 1) | (bin(word).count("1") & 1)


GOLAY_TABLE = {}
for weight in range(4):
    for positions in itertools.combinations(range(24), weight):
        pattern = sum(1 << p for p in positions)
        GOLAY_TABLE[golay_syndrome(pattern)] = pattern


def golay_decode(word):
    """Return (info, corrected bits, failure)."""
    pattern = GOLAY_TABLE.get(golay_syndrome(word))
    if pattern is None:
        return word >> 12, 0, True
    return (word ^ pattern) >> 12, bin(pattern).count("1"), False


def word_to_bits(word, width):
    return [(word >> (width - 1 - i)) & 1 for i in range(width)]


def bits_to_word(bits):
    word = 0
    for bit in bits:
        word = (word << 1) | bit
    return word


# ---------------------------------------------------------------------------
# GF(2^8) on x^8 + x^7 + x^2 + x + 1
# ---------------------------------------------------------------------------
FIELD_POLY = 0x187
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_pow(power):
    return EXP[power % 255]


def poly_eval(coefficients, x):
    """Coefficients lowest power first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    out = [0] * (len(a) + len(b) - 1)
    for i, ca in enumerate(a):
        for j, cb in enumerate(b):
            out[i + j] ^= gf_mul(ca, cb)
    return out


# ---------------------------------------------------------------------------
# Reed-Solomon (72,62), roots alpha^120 to alpha^129
# ---------------------------------------------------------------------------
RS_N = 72
RS_K = 62
RS_PARITY = RS_N - RS_K
RS_FIRST_ROOT = 120

RS_GENERATOR = [1]
for _root in range(RS_FIRST_ROOT, RS_FIRST_ROOT + RS_PARITY):
    RS_GENERATOR = poly_mul(RS_GENERATOR, [gf_pow(_root), 1])


def rs_encode(data):
    """data: 62 octets in order of transmission; returns 72 octets."""
    remainder = [0] * RS_PARITY
    for octet in data:
        feedback = octet ^ remainder[-1]
        remainder = [0] + remainder[:-1]
        for i in range(RS_PARITY):
            remainder[i] ^= gf_mul(feedback, RS_GENERATOR[i])
    return list(data) + remainder[::-1]


def rs_decode(received, erasures):
    """received: 72 octets in order of transmission; erasures: octet indices.

    Returns (corrected octets, errata corrected, failure).  The count is the
    number of roots of the errata locator, so every used erasure counts.
    """
    powers = [RS_N - 1 - i for i in range(RS_N)]
    coefficients = [received[RS_N - 1 - p] for p in range(RS_N)]
    syndromes = [poly_eval(coefficients, gf_pow(RS_FIRST_ROOT + j)) for j in range(RS_PARITY)]

    # Erasure locator as the starting point of Berlekamp-Massey
    locator = [1]
    for index in erasures:
        locator = poly_mul(locator, [1, gf_pow(powers[index])])
    erasure_count = len(erasures)
    if erasure_count > RS_PARITY:
        return list(received), 0, True
    if not any(syndromes):
        return list(received), erasure_count, False

    previous = list(locator)
    length = erasure_count
    shift = 1
    last_discrepancy = 1
    for step in range(erasure_count, RS_PARITY):
        discrepancy = syndromes[step]
        for i in range(1, min(len(locator), step + 1)):
            discrepancy ^= gf_mul(locator[i], syndromes[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, last_discrepancy)
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        candidate = [a ^ b for a, b in itertools.zip_longest(locator, update, fillvalue=0)]
        if 2 * length <= step + erasure_count:
            previous = locator
            length = step + 1 + erasure_count - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate

    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    degree = len(locator) - 1
    if 2 * (degree - erasure_count) + erasure_count > RS_PARITY:
        return list(received), 0, True

    # Chien search over the 72 sent positions
    roots = [p for p in range(RS_N) if poly_eval(locator, gf_pow(-p)) == 0]
    if len(roots) != degree:
        return list(received), 0, True

    # Forney
    evaluator = poly_mul(syndromes, locator)[:RS_PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = list(received)
    for p in roots:
        inverse = gf_pow(-p)
        numerator = gf_mul(gf_pow(p * (1 - RS_FIRST_ROOT)), poly_eval(evaluator, inverse))
        denominator = poly_eval(derivative, inverse)
        if denominator == 0:
            return list(received), 0, True
        corrected[RS_N - 1 - p] ^= gf_div(numerator, denominator)
    check = [corrected[RS_N - 1 - p] for p in range(RS_N)]
    if any(poly_eval(check, gf_pow(RS_FIRST_ROOT + j)) for j in range(RS_PARITY)):
        return list(received), 0, True
    return corrected, degree, False
