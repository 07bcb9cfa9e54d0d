#!/usr/bin/env python3
# Catboat-RTMR reference model

import argparse
import random
import sys
import zlib

import block_align
import crc
import framing
import gf
import groups
import registers
import rs
import trit_code


class Status:
    def __init__(self, corrected, uncorrectable, crc_error):
        self.corrected = corrected
        self.uncorrectable = uncorrectable
        self.crc_error = crc_error

    def pack(self):
        return self.corrected | (int(self.uncorrectable) << 8) | (int(self.crc_error) << 9)


def transmit_block(forwarded, uncorrectable):
    # Recompute the check symbols from the forwarded data
    block = bytearray(rs.encode_block(forwarded[:rs.DATA_BYTES]))
    if uncorrectable:
        for k in range(rs.DATA_BYTES, rs.BLOCK_BYTES):
            block[k] ^= 0xFF
    return bytes(block)


def process_block(received):
    result = rs.decode_block(received)
    crc_error = result.correctable and not crc.crc_ok(result.forwarded)
    status = Status(result.corrected, not result.correctable, crc_error)
    return transmit_block(result.forwarded, status.uncorrectable), status


def process_words(received_words):
    transmitted, status = process_block(framing.words_to_block(received_words))
    return framing.block_to_words(transmitted), status


def random_block(rng):
    data = bytes(rng.getrandbits(8) for _ in range(rs.DATA_BYTES))
    return rs.encode_block(crc.insert_crc(data))


def inject(block, errors):
    block = bytearray(block)
    for position, value in errors.items():
        block[position] ^= value
    return bytes(block)


def random_errors(rng, interleave, count):
    positions = rng.sample(range(rs.LENGTH), count)
    return {4 * m + interleave: rng.randrange(1, 256) for m in positions}


# Self-checks

def check_field(rng):
    failures = []
    for a in range(256):
        for b in range(256):
            if gf.mul(a, b) != gf.mul_slow(a, b):
                failures.append("mul(%d, %d)" % (a, b))
        if a and gf.mul(a, gf.inv(a)) != 1:
            failures.append("inv(%d)" % a)
    if len(set(gf.EXP[:255])) != 255:
        failures.append("alpha is not primitive")
    return failures


def check_trit_bijection(rng):
    failures = []
    patterns = {}
    for value in range(2048):
        trits = trit_code.encode_data(value)
        if len(trits) != 7 or any(t not in (-1, 0, 1) for t in trits):
            failures.append("value %d encodes to %r" % (value, trits))
            continue
        if trits in patterns:
            failures.append("values %d and %d share %r" % (patterns[trits], value, trits))
        patterns[trits] = value
        if trit_code.decode_bits(trit_code.trits_to_bits(trits)) != value:
            failures.append("value %d does not decode back" % value)
    if len(patterns) != 2048:
        failures.append("%d distinct data patterns" % len(patterns))
    for trits in trit_code.CONTROL_TRITS.values():
        if trits in patterns:
            failures.append("control %r is also data" % (trits,))
    return failures


def check_trit_invalid(rng):
    failures = []
    counts = {"data": 0, "control": 0, "invalid": 0}
    for bits in range(1 << 14):
        symbol = trit_code.decode_bits(bits)
        trits = trit_code.bits_to_trits(bits)
        if trits is None:
            if symbol != trit_code.INVALID:
                failures.append("pattern %04x with an invalid trit decodes to %03x" % (bits, symbol))
            continue
        if symbol == trit_code.INVALID:
            counts["invalid"] += 1
        elif symbol & trit_code.CTRL:
            counts["control"] += 1
        else:
            counts["data"] += 1
            if trit_code.encode_data(symbol) != trits:
                failures.append("pattern %04x decodes to %d, which encodes elsewhere" % (bits, symbol))
    if counts != {"data": 2048, "control": 3, "invalid": 136}:
        failures.append("pattern counts %r" % counts)
    return failures


def check_control_distance(rng):
    failures = []
    codes = list(trit_code.CONTROL_TRITS.items())
    for i in range(len(codes)):
        for j in range(i + 1, len(codes)):
            gap = trit_code.distance(codes[i][1], codes[j][1])
            if gap < 5:
                failures.append("controls %03x and %03x differ in %d trits" % (codes[i][0], codes[j][0], gap))
    for symbol, trits in codes:
        if trit_code.decode_bits(trit_code.trits_to_bits(trits)) != symbol:
            failures.append("control %03x does not decode to itself" % symbol)
    return failures


def check_generator(rng):
    failures = []
    for i in range(rs.CHECK_LENGTH):
        if gf.poly_eval(rs.GENERATOR, gf.alpha_power(i)) != 0:
            failures.append("alpha^%d is not a root of g(x)" % i)
    for _ in range(50):
        block = random_block(rng)
        for codeword in rs.split_interleaves(block):
            if rs.syndromes(codeword) != [0, 0, 0, 0]:
                failures.append("encoded codeword has a nonzero syndrome")
    return failures


def check_rs_round_trip(rng):
    failures = []
    for trial in range(300):
        original = random_block(rng)
        errors = {}
        for interleave in range(rs.INTERLEAVES):
            errors.update(random_errors(rng, interleave, rng.randrange(3)))
        result = rs.decode_block(inject(original, errors))
        if not result.correctable or result.forwarded != original:
            failures.append("trial %d with %d errors not restored" % (trial, len(errors)))
        elif result.corrected != len(errors):
            failures.append("trial %d counts %d of %d errors" % (trial, result.corrected, len(errors)))
    return failures


def check_crc(rng):
    failures = []
    if crc.crc32(b"123456789") != 0xCBF43926:
        failures.append("crc32 of '123456789' is %08x" % crc.crc32(b"123456789"))
    for _ in range(100):
        data = bytes(rng.getrandbits(8) for _ in range(rng.randrange(200)))
        if crc.crc32(data) != zlib.crc32(data):
            failures.append("crc32 differs from zlib on %d bytes" % len(data))
    block = random_block(rng)
    if block[108:112] != zlib.crc32(block[:108]).to_bytes(4, "little") or not crc.crc_ok(block):
        failures.append("CRC field is not stored least significant byte first")
    return failures


def check_framing(rng):
    failures = []
    for trial in range(50):
        block = random_block(rng)
        kind = trit_code.ALIGN if trial % 2 else trit_code.START
        words = framing.block_to_phy_words(block, kind)
        if len(words) != framing.WORDS_PER_BLOCK or any(word >> 112 for word in words):
            failures.append("block does not fill 12 PHY words of 112 bits")
        received_kind, received = framing.phy_words_to_block(words)
        if received_kind != kind or received != block:
            failures.append("trial %d does not survive the line" % trial)
        symbols = framing.block_to_symbols(block, kind)
        if symbols[95] != trit_code.IDLE or symbols[94] >> 1:
            failures.append("symbol 94 padding or symbol 95 is wrong")
        if framing.words_to_block(framing.block_to_words(block)) != block:
            failures.append("16-word round trip fails")
        decoded = framing.pack_decoded(framing.phy_word_to_symbols(words[3]))
        if framing.unpack_decoded(decoded) != symbols[24:32]:
            failures.append("decoded word packing fails")
    idle = framing.phy_word_to_symbols(framing.idle_word())
    if idle != [trit_code.IDLE] * 8 or not framing.is_idle_word(idle):
        failures.append("idle word is not eight IDLE symbols")
    return failures


def check_brute_force(rng):
    failures = []
    for trial in range(400):
        codeword = rs.split_interleaves(random_block(rng))[0]
        received = list(codeword)
        for m in rng.sample(range(rs.LENGTH), rng.randrange(3)):
            received[m] ^= rng.randrange(1, 256)
        failures.extend(compare_nearest(trial, received))
    return failures


def check_heavy_patterns(rng):
    failures = []
    outcomes = {"uncorrectable": 0, "miscorrected": 0}
    for trial in range(200):
        codeword = rs.split_interleaves(random_block(rng))[0]
        received = list(codeword)

        # Aim every fourth pattern at another codeword two symbols away
        if trial % 4 == 0:
            weight = rng.choice([5, 6])
            positions = rng.sample(range(rs.LENGTH), weight)
            offset = rs.codeword_on(positions, [rng.randrange(1, 256) for _ in range(weight - 4)])
            if 0 in [offset[m] for m in positions]:
                continue
            for m in positions[:weight - 2]:
                received[m] ^= offset[m]
        else:
            for m in rng.sample(range(rs.LENGTH), rng.randrange(3, 7)):
                received[m] ^= rng.randrange(1, 256)

        failures.extend(compare_nearest(trial, received))
        result = rs.decode_codeword(received)
        outcomes["miscorrected" if result.correctable else "uncorrectable"] += 1
    print("      heavy patterns: %(uncorrectable)d uncorrectable, %(miscorrected)d miscorrected" % outcomes)
    if outcomes["miscorrected"] == 0:
        failures.append("no pattern was miscorrected")
    return failures


def compare_nearest(trial, received):
    result = rs.decode_codeword(received)
    nearest = rs.nearest_codeword(received)
    if nearest is None:
        if result.correctable:
            return ["trial %d decoded with no codeword within two symbols" % trial]
        return []
    if not result.correctable:
        return ["trial %d uncorrectable but codeword at distance %d" % (trial, nearest[1])]
    corrected = list(received)
    for m, value in result.errors.items():
        corrected[m] ^= value
    if corrected != nearest[0] or result.length != nearest[1]:
        return ["trial %d decodes away from the nearest codeword" % trial]
    return []


def check_block_rules(rng):
    failures = []

    # Forward an uncorrectable block as received with inverted checks
    original = random_block(rng)
    received = inject(original, random_errors(rng, 2, 5))
    received = inject(received, random_errors(rng, 0, 1))
    transmitted, status = process_block(received)
    if status.uncorrectable and status.corrected == 0 and not status.crc_error:
        expected = bytes(received[:112]) + bytes(b ^ 0xFF for b in rs.encode_block(received[:112])[112:])
        if transmitted != expected:
            failures.append("uncorrectable block is not forwarded as received")
    else:
        failures.append("five errors in one interleave were not flagged (status %03x)" % status.pack())

    # Pass a bad CRC field on with valid checks
    bad = bytearray(random_block(rng)[:112])
    bad[109] ^= 0x40
    bad = rs.encode_block(bytes(bad))
    transmitted, status = process_block(inject(bad, {5: 0x11, 120: 0x80}))
    if transmitted != bad or status.pack() != (1 << 9) | 2:
        failures.append("CRC error block status %03x" % status.pack())
    return failures


def check_fifo_gap(rng):
    failures = []
    blocks = [(trit_code.START, random_block(rng)) for _ in range(40)]
    words, origins = block_align.line_words(blocks)
    outcomes = {"spliced": 0, "relocked": 0, "dropped": 0, "most": 0, "lost": 0}

    # Lose words after the START of block 11, so that long gaps reach the idle pair after block 12
    gap_block = 11
    first = origins.index((gap_block, 0))
    for position in range(1, framing.WORDS_PER_BLOCK):
        for length in range(1, 17):
            kept = words[first:first + position] + words[first + position + length:]
            aligner = block_align.align(kept)
            spliced = 0
            clean = []
            for kind, block in aligner.blocks:
                if (kind, block) in blocks:
                    clean.append(blocks.index((kind, block)))
                    continue
                if clean:
                    failures.append("gap of %d at word %d: a spliced block follows a clean one" % (length, position))
                _, status = process_block(block)
                if not status.uncorrectable:
                    failures.append("gap of %d at word %d: spliced block is correctable" % (length, position))
                spliced += 1

            # Deliver every block from the first clean one on
            if spliced == 0 or spliced > block_align.MISMATCH_LIMIT:
                failures.append("gap of %d at word %d: %d spliced blocks" % (length, position, spliced))
            if not clean or clean != list(range(clean[0], len(blocks))) or clean[0] - gap_block > 7:
                failures.append("gap of %d at word %d: clean blocks %r" % (length, position, clean[:3]))
            outcomes["spliced"] += spliced
            outcomes["lost"] = max(outcomes["lost"], clean[0] - gap_block if clean else 0)
            outcomes["most"] = max(outcomes["most"], spliced)
            outcomes["dropped" if aligner.lock_losses else "relocked"] += 1
    print("      gaps: %(spliced)d spliced blocks, at most %(most)d after one gap, "
          "%(relocked)d found the next boundary, %(dropped)d dropped lock, "
          "at most %(lost)d blocks lost" % outcomes)
    return failures


def check_lane_maps(rng):
    failures = []
    for lane_map, members in groups.LANE_MAPS.items():
        lanes = sorted(lane for group in members for lane in group)
        if lanes != list(range(groups.LANES)):
            failures.append("lane map %d covers lanes %r" % (lane_map, lanes))
    return failures


def check_lane_map_writes(rng):
    failures = []
    for current in groups.LANE_MAPS:
        for value in range(4):
            expected = (value, True, registers.OKAY) if value < 3 else (current, False, registers.SLVERR)
            result = groups.write_lane_map(current, value | rng.getrandbits(30) << 2)
            if result != expected:
                failures.append("write of %d over lane map %d gives %r" % (value, current, result))
    return failures


def random_events(rng):
    return rng.getrandbits(registers.EVENT_BITS)


def check_events_set_wins(rng):
    failures = []
    for bit in range(registers.EVENT_BITS):
        mask = 1 << bit
        value = registers.next_events(random_events(rng) | mask, mask, write_data=mask)
        if not value & mask:
            failures.append("event on bit %d is lost to a clearing write" % bit)
        value = registers.next_events(mask, 0, write_data=mask)
        if value & mask:
            failures.append("write of 1 leaves bit %d set" % bit)
    return failures


def check_events_write_zero(rng):
    failures = []
    for _ in range(100):
        current = random_events(rng)
        for data in (0, rng.getrandbits(18) << registers.EVENT_BITS):
            value = registers.next_events(current, 0, write_data=data)
            if value != current:
                failures.append("write of %08x turns %04x into %04x" % (data, current, value))
    return failures


def check_events_reset(rng):
    failures = []
    events = registers.EventRegister()
    events.clock(aligned=3, fifo_overflow=0xF, lock_lost=0x5)
    value = events.clock(aligned=3, reset=True, deskew_overflow=0xF)
    if value != 0:
        failures.append("core reset leaves %04x" % value)
    value = events.clock(aligned=3)
    if value != 0x3000:
        failures.append("first alignment after core reset gives %04x" % value)
    return failures


def check_events_realigned(rng):
    failures = []
    for group in range(2):
        bit = 12 + group
        mask = 1 << bit
        events = registers.EventRegister()
        events.clock(aligned=0)

        # Read in the first aligned cycle, then in the next one
        before = events.value
        after = events.clock(aligned=1 << group)
        if before & mask or not after & mask:
            failures.append("group %d rise reads %04x then %04x" % (group, before, after))

        # Clear the bit and hold the group aligned
        events.clock(aligned=1 << group, write_data=mask)
        for cycle in range(5):
            value = events.clock(aligned=1 << group)
            if value & mask:
                failures.append("group %d steady alignment sets bit %d again in cycle %d" % (group, bit, cycle))
                break

        # Drop and regain alignment
        events.clock(aligned=0)
        value = events.clock(aligned=1 << group)
        if value != mask:
            failures.append("group %d realignment gives %04x" % (group, value))
    return failures


SELF_CHECKS = [
    ("GF(2^8) tables against shift-and-add", check_field),
    ("trit code is a bijection onto 2,048 patterns", check_trit_bijection),
    ("other trit patterns decode as INVALID", check_trit_invalid),
    ("control codes differ in five or more trits", check_control_distance),
    ("generator roots and encoder syndromes", check_generator),
    ("RS decode of 0 to 2 errors per interleave", check_rs_round_trip),
    ("CRC-32 known value and zlib", check_crc),
    ("framing round trip", check_framing),
    ("decoder against nearest-codeword search, weight 0 to 2", check_brute_force),
    ("decoder against nearest-codeword search, weight 3 to 6", check_heavy_patterns),
    ("uncorrectable and CRC error block rules", check_block_rules),
    ("receive FIFO gap while hunting", check_fifo_gap),
    ("lane maps", check_lane_maps),
    ("LANE_MAP write of 3 answers SLVERR and changes nothing", check_lane_map_writes),
    ("EVENTS set wins over a clearing write", check_events_set_wins),
    ("EVENTS write of 0 keeps every bit", check_events_write_zero),
    ("EVENTS clear on core reset", check_events_reset),
    ("EVENTS group realigned on a rise of STATUS group aligned", check_events_realigned),
]


def selftest(seed):
    passed = 0
    failed = 0
    for name, check in SELF_CHECKS:
        print("[selftest] %s ..." % name, flush=True)
        # Count an exception as a failure of this check and go on
        try:
            failures = check(random.Random(seed))
        except Exception as error:
            failures = ["%s: %s" % (type(error).__name__, error)]
        if failures:
            failed += 1
            for failure in failures[:5]:
                print("      FAIL: %s" % failure)
            if len(failures) > 5:
                print("      ... %d more" % (len(failures) - 5))
        else:
            passed += 1
            print("      pass")
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Catboat-RTMR reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, default=1, help="seed of the self-checks")
    parser.add_argument("--block", metavar="HEX",
                        help="process one received block of 128 bytes, byte 0 first")
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest(args.seed) else 1
    if args.block:
        received = bytes.fromhex(args.block)
        if len(received) != rs.BLOCK_BYTES:
            parser.error("a block is 128 bytes")
        transmitted, status = process_block(received)
        print("status %03x (corrected %d, uncorrectable %d, crc error %d)"
              % (status.pack(), status.corrected, status.uncorrectable, status.crc_error))
        print(transmitted.hex())
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
