# Block align on decoded line words

import framing
import trit_code

MISMATCH_LIMIT = 4
SINCE_ALIGN_LIMIT = 127


class BlockAlign:
    def __init__(self):
        self.blocks = []
        self.lock_losses = 0
        self.locked = False
        self.symbols = []
        self.kind = None
        self.mismatches = 0
        self.since_align = SINCE_ALIGN_LIMIT

    # Drop lock and the block in progress
    def lose_lock(self):
        if self.locked:
            self.lock_losses += 1
        self.locked = False
        self.symbols = []
        self.kind = None
        self.mismatches = 0
        self.since_align = SINCE_ALIGN_LIMIT

    # Receive FIFO overflow as block align sees it
    def overflow(self):
        self.lose_lock()

    def word(self, symbols):
        marker = symbols[0] in (trit_code.START, trit_code.ALIGN)

        # Hunt for a marker
        if not self.locked:
            if marker:
                self.locked = True
                self.start_block(symbols, symbols[0], True)
            return

        # Collect the rest of a block
        if self.kind is not None:
            self.symbols.extend(symbols)
            if len(self.symbols) == framing.SYMBOLS_PER_BLOCK:
                self.blocks.append((self.kind, framing.symbols_to_block(self.symbols)))
                self.symbols = []
                self.kind = None
            return

        # Judge a boundary word
        if framing.is_idle_word(symbols):
            return
        if marker:
            self.start_block(symbols, symbols[0], False)
            return
        if self.mismatches == MISMATCH_LIMIT - 1:
            self.lose_lock()
            return
        self.mismatches += 1
        kind = trit_code.ALIGN if self.since_align == 63 else trit_code.START
        self.start_block(symbols, kind, False)

    def start_block(self, symbols, kind, hunting):
        if symbols[0] in (trit_code.START, trit_code.ALIGN):
            self.mismatches = 0
        if kind == trit_code.ALIGN:
            self.since_align = 0
        elif hunting or self.since_align == SINCE_ALIGN_LIMIT:
            self.since_align = SINCE_ALIGN_LIMIT
        else:
            self.since_align += 1
        self.kind = kind
        self.symbols = list(symbols)


def line_words(blocks, idle_after=13, idle_words=2):
    # Lay blocks on the line with idle words after every run of blocks
    words = []
    origins = []
    idle = [trit_code.IDLE] * framing.SYMBOLS_PER_WORD
    for index, (kind, block) in enumerate(blocks):
        symbols = framing.block_to_symbols(block, kind)
        for w in range(framing.WORDS_PER_BLOCK):
            words.append(symbols[framing.SYMBOLS_PER_WORD * w:framing.SYMBOLS_PER_WORD * (w + 1)])
            origins.append((index, w))
        if index % idle_after == idle_after - 1:
            for _ in range(idle_words):
                words.append(list(idle))
                origins.append((index, None))
    return words, origins


def align(words):
    aligner = BlockAlign()
    for symbols in words:
        aligner.word(symbols)
    return aligner
