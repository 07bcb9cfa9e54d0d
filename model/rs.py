# RS(32,28) interleaved block code

import gf

LENGTH = 32
DATA_LENGTH = 28
CHECK_LENGTH = 4
INTERLEAVES = 4
BLOCK_BYTES = LENGTH * INTERLEAVES
DATA_BYTES = DATA_LENGTH * INTERLEAVES

# Build g(x) = (x - a^0)(x - a^1)(x - a^2)(x - a^3)
GENERATOR = [1]
for _root in range(CHECK_LENGTH):
    GENERATOR = gf.poly_mul(GENERATOR, [gf.alpha_power(_root), 1])


# Codeword symbol m is the coefficient of x^(31-m)

def locator(m):
    return gf.alpha_power(LENGTH - 1 - m)


def split_interleaves(block):
    return [[block[4 * m + j] for m in range(LENGTH)] for j in range(INTERLEAVES)]


def join_interleaves(codewords):
    block = bytearray(BLOCK_BYTES)
    for j, codeword in enumerate(codewords):
        for m, symbol in enumerate(codeword):
            block[4 * m + j] = symbol
    return bytes(block)


def check_symbols(data):
    # Divide d(x) x^4 by g(x), highest degree first
    remainder = [0] * CHECK_LENGTH
    for symbol in data:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(CHECK_LENGTH):
            remainder[k] ^= gf.mul(feedback, GENERATOR[CHECK_LENGTH - 1 - k])
    return remainder


def encode_codeword(data):
    return list(data) + check_symbols(data)


def encode_block(data):
    codewords = [encode_codeword([data[4 * m + j] for m in range(DATA_LENGTH)])
                 for j in range(INTERLEAVES)]
    return join_interleaves(codewords)


def is_codeword(codeword):
    return not any(syndromes(codeword))


def syndromes(codeword):
    values = []
    for i in range(CHECK_LENGTH):
        total = 0
        for m, symbol in enumerate(codeword):
            total ^= gf.mul(symbol, gf.alpha_power(i * (LENGTH - 1 - m)))
        values.append(total)
    return values


def berlekamp_massey(syndrome):
    locator_poly = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1

    for r in range(len(syndrome)):
        # Compute discrepancy
        discrepancy = syndrome[r]
        for i in range(1, length + 1):
            if i < len(locator_poly):
                discrepancy ^= gf.mul(locator_poly[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue

        # Update locator
        scale = gf.div(discrepancy, previous_discrepancy)
        updated = locator_poly + [0] * max(0, len(previous) + shift - len(locator_poly))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= gf.mul(scale, coefficient)
        if 2 * length <= r:
            previous = locator_poly
            length = r + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator_poly = updated

    return locator_poly, length


class CodewordResult:
    def __init__(self, syndrome, locator_poly, length, correctable, errors):
        self.syndrome = syndrome
        self.locator_poly = locator_poly
        self.length = length
        self.correctable = correctable
        self.errors = errors


def decode_codeword(codeword):
    syndrome = syndromes(codeword)
    if not any(syndrome):
        return CodewordResult(syndrome, [1], 0, True, {})

    locator_poly, length = berlekamp_massey(syndrome)

    # Search the 32 positions of the shortened code for roots
    roots = [m for m in range(LENGTH) if gf.poly_eval(locator_poly, gf.inv(locator(m))) == 0]
    correctable = (length <= 2
                   and gf.poly_degree(locator_poly) == length
                   and len(roots) == length)
    if not correctable:
        return CodewordResult(syndrome, locator_poly, length, False, {})

    # Evaluate error values
    evaluator = gf.poly_mul(syndrome, locator_poly)[:CHECK_LENGTH]
    derivative = gf.poly_derivative(locator_poly)
    errors = {}
    for m in roots:
        x = locator(m)
        x_inverse = gf.inv(x)
        numerator = gf.mul(x, gf.poly_eval(evaluator, x_inverse))
        errors[m] = gf.div(numerator, gf.poly_eval(derivative, x_inverse))
    return CodewordResult(syndrome, locator_poly, length, True, errors)


class BlockResult:
    def __init__(self, forwarded, interleaves, correctable, corrected):
        self.forwarded = forwarded
        self.interleaves = interleaves
        self.correctable = correctable
        self.corrected = corrected


def decode_block(block):
    codewords = split_interleaves(block)
    results = [decode_codeword(codeword) for codeword in codewords]
    correctable = all(result.correctable for result in results)

    # Forward an uncorrectable block exactly as received
    if not correctable:
        return BlockResult(bytes(block), results, False, 0)

    for codeword, result in zip(codewords, results):
        for m, value in result.errors.items():
            codeword[m] ^= value
    corrected = sum(result.length for result in results)
    return BlockResult(join_interleaves(codewords), results, True, corrected)


def nearest_codeword(codeword, radius=2):
    # Try every set of at most two positions, solve for the values and confirm by re-encoding
    syndrome = syndromes(codeword)
    if not any(syndrome):
        return list(codeword), 0
    if radius < 1:
        return None

    candidates = []
    for m in range(LENGTH):
        x = locator(m)
        value = syndrome[0]
        if value and all(syndrome[i] == gf.mul(value, gf.alpha_power(i * gf.LOG[x]))
                         for i in range(CHECK_LENGTH)):
            candidates.append({m: value})
    if radius >= 2:
        for first in range(LENGTH):
            for second in range(first + 1, LENGTH):
                x1 = locator(first)
                x2 = locator(second)
                value2 = gf.div(syndrome[1] ^ gf.mul(syndrome[0], x1), x1 ^ x2)
                value1 = syndrome[0] ^ value2
                if value1 == 0 or value2 == 0:
                    continue
                if all(syndrome[i] == gf.mul(value1, gf.alpha_power(i * gf.LOG[x1]))
                       ^ gf.mul(value2, gf.alpha_power(i * gf.LOG[x2]))
                       for i in range(2, CHECK_LENGTH)):
                    candidates.append({first: value1, second: value2})

    confirmed = []
    for errors in candidates:
        candidate = list(codeword)
        for m, value in errors.items():
            candidate[m] ^= value
        if encode_codeword(candidate[:DATA_LENGTH]) == candidate:
            confirmed.append((candidate, len(errors)))
    if not confirmed:
        return None
    return min(confirmed, key=lambda item: item[1])


def codeword_on(positions, given_values):
    # Solve the first four positions so that the word is a codeword with the given values on the rest
    solved = positions[:CHECK_LENGTH]
    given = positions[CHECK_LENGTH:]
    matrix = [[gf.alpha_power(i * (LENGTH - 1 - m)) for m in solved] for i in range(CHECK_LENGTH)]
    vector = []
    for i in range(CHECK_LENGTH):
        total = 0
        for m, value in zip(given, given_values):
            total ^= gf.mul(value, gf.alpha_power(i * (LENGTH - 1 - m)))
        vector.append(total)
    values = gf.solve(matrix, vector)

    codeword = [0] * LENGTH
    for m, value in zip(solved + given, values + list(given_values)):
        codeword[m] = value
    return codeword
