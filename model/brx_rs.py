# ---------------------------------------------------------------------------
# brx_rs.py  GF(2^8) arithmetic and RS(255,239) codec
# ---------------------------------------------------------------------------

PRIMITIVE_POLYNOMIAL = 0x11D
FULL_LENGTH          = 255
DATA_LENGTH          = 239
PARITY_LENGTH        = 16
CORRECTABLE          = 8

# Decoder outcomes
CLEAN         = "clean"
CORRECTED     = "corrected"
UNCORRECTABLE = "uncorrectable"

# ---------------------------------------------------------------------------
# Field arithmetic
# ---------------------------------------------------------------------------

EXP = [0] * 510
LOG = [0] * 256

element = 1
for power in range(255):
    EXP[power] = element
    EXP[power + 255] = element
    LOG[element] = power
    element <<= 1
    if element & 0x100:
        element ^= PRIMITIVE_POLYNOMIAL


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[255 - LOG[a]]


def alpha_power(power):
    return EXP[power % 255]


def evaluate(coefficients, x):
    # Coefficients in ascending powers
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result


def polynomial_multiply(left, right):
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] ^= multiply(a, b)
    return product


# ---------------------------------------------------------------------------
# Generator polynomial
# ---------------------------------------------------------------------------

# Ascending powers: g(x) = (x - alpha^0) ... (x - alpha^15)
GENERATOR = [1]
for root in range(PARITY_LENGTH):
    GENERATOR = polynomial_multiply(GENERATOR, [alpha_power(root), 1])


# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------

def parity(data):
    if not 1 <= len(data) <= DATA_LENGTH:
        raise ValueError("codeword data of %d bytes" % len(data))
    remainder = [0] * PARITY_LENGTH
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY_LENGTH):
                remainder[index] ^= multiply(feedback, GENERATOR[PARITY_LENGTH - 1 - index])
    return remainder


def encode(data):
    return list(data) + parity(data)


# ---------------------------------------------------------------------------
# Decoder
# ---------------------------------------------------------------------------

def syndromes(codeword):
    result = []
    for root in range(PARITY_LENGTH):
        x = alpha_power(root)
        value = 0
        for byte in codeword:
            value = multiply(value, x) ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY_LENGTH):
        discrepancy = syndrome[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= multiply(locator[index], syndrome[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = multiply(discrepancy, inverse(previous_discrepancy))
        update = [0] * shift + [multiply(scale, c) for c in previous]
        candidate = [0] * max(len(locator), len(update))
        for index, c in enumerate(locator):
            candidate[index] ^= c
        for index, c in enumerate(update):
            candidate[index] ^= c
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


class Decoded:
    def __init__(self, codeword, status, positions):
        self.codeword = codeword
        self.status = status
        self.positions = positions

    @property
    def data(self):
        return self.codeword[:-PARITY_LENGTH]


def decode(received):
    # Byte i of an n-byte codeword is the coefficient of x^(n-1-i), so a
    # shortened codeword needs no zero bytes in front.
    received = list(received)
    length = len(received)
    if not PARITY_LENGTH < length <= FULL_LENGTH:
        raise ValueError("codeword of %d bytes" % length)

    syndrome = syndromes(received)
    if not any(syndrome):
        return Decoded(received, CLEAN, [])

    locator, degree = berlekamp_massey(syndrome)
    if degree > CORRECTABLE or len(locator) - 1 != degree:
        return Decoded(received, UNCORRECTABLE, [])

    # Chien search over the positions that the shortened codeword holds
    powers = [power for power in range(length)
              if evaluate(locator, alpha_power(-power)) == 0]
    if len(powers) != degree:
        return Decoded(received, UNCORRECTABLE, [])

    # Forney with the first root at alpha^0
    evaluator = polynomial_multiply(syndrome, locator)[:PARITY_LENGTH]
    derivative = [locator[index] if index % 2 == 1 else 0 for index in range(1, len(locator))]
    corrected = list(received)
    positions = []
    for power in powers:
        x_inverse = alpha_power(-power)
        value = multiply(multiply(alpha_power(power), evaluate(evaluator, x_inverse)),
                         inverse(evaluate(derivative, x_inverse)))
        position = length - 1 - power
        corrected[position] ^= value
        positions.append(position)
    return Decoded(corrected, CORRECTED, sorted(positions))


def miscorrected(received, sent):
    # Only a check against the codeword sent can tell a miscorrection
    decoded = decode(received)
    return decoded.status != UNCORRECTABLE and decoded.codeword != list(sent)
