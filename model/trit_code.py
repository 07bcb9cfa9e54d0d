# 11-bit to 7-trit symbol code

TRIT_BITS = {0: 0b00, 1: 0b01, -1: 0b11}
BITS_TRIT = {0b00: 0, 0b01: 1, 0b11: -1}

CTRL = 1 << 11
SYM_IDLE = 0
SYM_START = 1
SYM_ALIGN = 2
SYM_INVALID = 3

IDLE = CTRL | SYM_IDLE
START = CTRL | SYM_START
ALIGN = CTRL | SYM_ALIGN
INVALID = CTRL | SYM_INVALID

PAIRS = [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)]
SPARE = (0, 0)
PAIR_VALUE = {pair: value for value, pair in enumerate(PAIRS)}

# Seventh trit for e = 0, 1, 2
EXTRA_TRIT = [0, 1, -1]

# Spare position and seventh trit for e = 3, indexed by g2
SPARE_PLACE = [(0, 0), (0, 1), (0, -1), (1, 0), (1, 1), (1, -1), (2, 0), (2, 1)]
SPARE_VALUE = {place: g2 for g2, place in enumerate(SPARE_PLACE)}

CONTROL_TRITS = {
    IDLE: (0, 0, 1, -1, 0, 0, 0),
    START: (1, 1, 0, 0, 0, 0, 1),
    ALIGN: (0, 0, 0, 0, -1, -1, -1),
}
CONTROL_SYMBOL = {trits: symbol for symbol, trits in CONTROL_TRITS.items()}


def encode_data(value):
    g0 = value & 7
    g1 = (value >> 3) & 7
    g2 = (value >> 6) & 7
    e = (value >> 9) & 3

    if e < 3:
        pairs = [PAIRS[g0], PAIRS[g1], PAIRS[g2]]
        extra = EXTRA_TRIT[e]
    else:
        position, extra = SPARE_PLACE[g2]
        others = iter([PAIRS[g0], PAIRS[g1]])
        pairs = [SPARE if p == position else next(others) for p in range(3)]
    return pairs[0] + pairs[1] + pairs[2] + (extra,)


def encode_symbol(symbol):
    if symbol & CTRL:
        return CONTROL_TRITS[symbol]
    return encode_data(symbol)


def decode_trits(trits):
    if trits is None:
        return INVALID
    if trits in CONTROL_SYMBOL:
        return CONTROL_SYMBOL[trits]

    pairs = [trits[0:2], trits[2:4], trits[4:6]]
    extra = trits[6]
    spares = [p for p in range(3) if pairs[p] == SPARE]

    # Three real pairs
    if not spares:
        e = EXTRA_TRIT.index(extra)
        return (e << 9) | (PAIR_VALUE[pairs[2]] << 6) | (PAIR_VALUE[pairs[1]] << 3) | PAIR_VALUE[pairs[0]]

    # One spare pair carries g2
    if len(spares) == 1 and (spares[0], extra) in SPARE_VALUE:
        g2 = SPARE_VALUE[(spares[0], extra)]
        g0, g1 = [PAIR_VALUE[pairs[p]] for p in range(3) if p != spares[0]]
        return (3 << 9) | (g2 << 6) | (g1 << 3) | g0

    return INVALID


def trits_to_bits(trits):
    bits = 0
    for k, trit in enumerate(trits):
        bits |= TRIT_BITS[trit] << (2 * k)
    return bits


def bits_to_trits(bits, count=7):
    # Return None when any trit carries the invalid code 10
    trits = []
    for k in range(count):
        code = (bits >> (2 * k)) & 3
        if code not in BITS_TRIT:
            return None
        trits.append(BITS_TRIT[code])
    return tuple(trits)


def encode_bits(symbol):
    return trits_to_bits(encode_symbol(symbol))


def decode_bits(bits):
    return decode_trits(bits_to_trits(bits))


def distance(first, second):
    return sum(1 for a, b in zip(first, second) if a != b)
