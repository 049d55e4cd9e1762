"""Reed-Solomon RS(254,250) over GF(256) as used by the FRL character blocks."""

PRIMITIVE = 0x11D
GENERATOR = (1, 15, 54, 120, 64)
CODE_LENGTH = 254
DATA_LENGTH = 250
PARITY_LENGTH = 4

EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(256)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def power(exponent):
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given highest order first."""
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result


def generator_from_roots():
    poly = [1]
    for root in range(PARITY_LENGTH):
        factor = power(root)
        product = poly + [0]
        for i, coefficient in enumerate(poly):
            product[i + 1] ^= mul(coefficient, factor)
        poly = product
    return tuple(poly)


def encode(message):
    """Parity symbols 250..253 of a 250-symbol message, symbol 0 first sent."""
    if len(message) != DATA_LENGTH:
        raise ValueError("message must hold 250 symbols")
    register = [0, 0, 0, 0]
    for symbol in message:
        feedback = symbol ^ register[0]
        register = [register[1] ^ mul(feedback, GENERATOR[1]),
                    register[2] ^ mul(feedback, GENERATOR[2]),
                    register[3] ^ mul(feedback, GENERATOR[3]),
                    mul(feedback, GENERATOR[4])]
    return register


def syndromes(codeword):
    return [poly_eval(codeword, power(j)) for j in range(PARITY_LENGTH)]


def locator_to_symbol(locator):
    """Symbol index of an error locator alpha^e; -1 for the shortened position."""
    return CODE_LENGTH - 1 - LOG[locator]


def solve_errors(syndrome):
    """Errors of weight two or less that give this syndrome.

    Returns a list of (symbol, value), or None when no such pattern exists.
    Positions range over the full RS(255,251) code, so a symbol of -1 means
    the shortened position.
    """
    s0, s1, s2, s3 = syndrome
    if not any(syndrome):
        return []

    # single error
    if s0 and s1:
        locator = div(s1, s0)
        if mul(s1, locator) == s2 and mul(s2, locator) == s3:
            return [(locator_to_symbol(locator), s0)]

    # two errors (Peterson)
    determinant = mul(s0, s2) ^ mul(s1, s1)
    if determinant == 0:
        return None
    sigma1 = div(mul(s0, s3) ^ mul(s1, s2), determinant)
    sigma2 = div(mul(s1, s3) ^ mul(s2, s2), determinant)
    locators = []
    for exponent in range(255):
        inverse = power(-exponent)
        if 1 ^ mul(sigma1, inverse) ^ mul(sigma2, mul(inverse, inverse)) == 0:
            locators.append(power(exponent))
    if len(locators) != 2:
        return None
    x1, x2 = locators
    value2 = div(mul(s0, x1) ^ s1, x1 ^ x2)
    value1 = s0 ^ value2
    if value1 == 0 or value2 == 0:
        return None
    return [(locator_to_symbol(x1), value1), (locator_to_symbol(x2), value2)]


def decode(received):
    """Correct up to two symbol errors.

    Returns (codeword, corrections) or (received, None) when uncorrectable.
    """
    errors = solve_errors(syndromes(received))
    if errors is None or any(symbol < 0 for symbol, _ in errors):
        return list(received), None
    corrected = list(received)
    for symbol, value in errors:
        corrected[symbol] ^= value
    return corrected, errors


def detected_triple(first_symbol, seed):
    """Values for three errors at first_symbol..first_symbol+2 that no
    decoder of radius two can take for a correctable pattern, the shortened
    position included."""
    state = seed
    while True:
        values = []
        for _ in range(3):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            values.append(1 + (state >> 8) % 255)
        error = [0] * CODE_LENGTH
        for offset, value in enumerate(values):
            error[first_symbol + offset] = value
        if solve_errors(syndromes(error)) is None:
            return values
