# Block framing on the line

import trit_code

SYMBOLS_PER_WORD = 8
TRITS_PER_SYMBOL = 7
WORDS_PER_BLOCK = 12
SYMBOLS_PER_BLOCK = SYMBOLS_PER_WORD * WORDS_PER_BLOCK
BLOCK_BITS = 1024
DATA_BITS = 11
BLOCK_WORDS = 16
ALIGN_PERIOD = 64


# Block bytes and 64-bit block words

def block_to_words(block):
    return [int.from_bytes(block[8 * w:8 * w + 8], "little") for w in range(BLOCK_WORDS)]


def words_to_block(words):
    return b"".join(word.to_bytes(8, "little") for word in words)


# Block and its 96 symbols

def block_to_symbols(block, kind=trit_code.START):
    bits = int.from_bytes(block, "little")
    symbols = [kind]
    for s in range(1, SYMBOLS_PER_BLOCK - 1):
        symbols.append((bits >> (DATA_BITS * (s - 1))) & 0x7FF)
    symbols.append(trit_code.IDLE)
    return symbols


def symbols_to_block(symbols):
    bits = 0
    for s in range(1, SYMBOLS_PER_BLOCK - 1):
        # Let a control or invalid symbol contribute zero bits
        value = 0 if symbols[s] & trit_code.CTRL else symbols[s]
        bits |= value << (DATA_BITS * (s - 1))
    bits &= (1 << BLOCK_BITS) - 1
    return bits.to_bytes(BLOCK_BITS // 8, "little")


# PHY words of 56 trits and decoded words of eight 12-bit symbols

def symbols_to_phy_word(symbols):
    word = 0
    for s, symbol in enumerate(symbols):
        word |= trit_code.encode_bits(symbol) << (2 * TRITS_PER_SYMBOL * s)
    return word


def phy_word_to_symbols(word):
    mask = (1 << (2 * TRITS_PER_SYMBOL)) - 1
    return [trit_code.decode_bits((word >> (2 * TRITS_PER_SYMBOL * s)) & mask)
            for s in range(SYMBOLS_PER_WORD)]


def pack_decoded(symbols):
    word = 0
    for s, symbol in enumerate(symbols):
        word |= symbol << (12 * s)
    return word


def unpack_decoded(word):
    return [(word >> (12 * s)) & 0xFFF for s in range(SYMBOLS_PER_WORD)]


def idle_word():
    return symbols_to_phy_word([trit_code.IDLE] * SYMBOLS_PER_WORD)


# Block and its 12 PHY words

def block_to_phy_words(block, kind=trit_code.START):
    symbols = block_to_symbols(block, kind)
    return [symbols_to_phy_word(symbols[SYMBOLS_PER_WORD * w:SYMBOLS_PER_WORD * (w + 1)])
            for w in range(WORDS_PER_BLOCK)]


def phy_words_to_block(words):
    symbols = []
    for word in words:
        symbols.extend(phy_word_to_symbols(word))
    return symbols[0], symbols_to_block(symbols)


def is_idle_word(symbols):
    return sum(1 for symbol in symbols if symbol == trit_code.IDLE) >= 5
