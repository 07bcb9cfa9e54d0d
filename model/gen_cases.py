#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

import crc
import framing
import rs
import trit_code
from rtmr_model import inject, process_block

SEED = 0x52544D52
RECORDS = 256
BRING_UP_RECORDS = 4

RECORD_MIX = [
    ("clean", 64),
    ("light", 96),
    ("heavy", 40),
    ("crc", 24),
    ("crc_light", 32),
]


def make_data(rng, index, bad_crc):
    # Give the first records simple data for bring-up
    if index == 0:
        data = bytes(range(rs.DATA_BYTES))
    elif index == 1:
        data = bytes(rs.DATA_BYTES)
    elif index == 2:
        data = bytes([0xFF] * rs.DATA_BYTES)
    else:
        data = bytes(rng.getrandbits(8) for _ in range(rs.DATA_BYTES))
    data = crc.insert_crc(data)

    if bad_crc:
        field = bytearray(data)
        flip = rng.randrange(1, 1 << 32).to_bytes(4, "little")
        for k in range(4):
            field[crc.CRC_FIRST + k] ^= flip[k]
        data = bytes(field)
    return rs.encode_block(data)


def light_errors(rng, serial):
    errors = {}

    # Place one error in words 13 to 15 or in the check bytes on two records in three
    if serial % 3 == 0:
        errors[rng.randrange(104, 128)] = rng.randrange(1, 256)
    elif serial % 3 == 1:
        errors[rng.randrange(112, 128)] = rng.randrange(1, 256)

    for interleave in rng.sample(range(rs.INTERLEAVES), rng.randrange(1, 5)):
        count = rng.randrange(1, 3)
        taken = [p for p in errors if p % 4 == interleave]
        free = [m for m in range(rs.LENGTH) if 4 * m + interleave not in taken]
        for m in rng.sample(free, max(0, count - len(taken))):
            errors[4 * m + interleave] = rng.randrange(1, 256)
    return errors


def heavy_errors(rng, serial):
    interleave = rng.randrange(rs.INTERLEAVES)
    count = rng.randrange(3, 7)

    # Aim every fourth record at another codeword two symbols away
    if serial % 4 == 0:
        while True:
            positions = rng.sample(range(rs.LENGTH), count + 2)
            given = [rng.randrange(1, 256) for _ in range(count + 2 - rs.CHECK_LENGTH)]
            offset = rs.codeword_on(positions, given)
            if all(offset[m] for m in positions):
                break
        errors = {4 * m + interleave: offset[m] for m in positions[:count]}
    else:
        errors = {4 * m + interleave: rng.randrange(1, 256)
                  for m in rng.sample(range(rs.LENGTH), count)}

    # Add correctable errors in another interleave on every other record
    if serial % 2 == 1:
        other = (interleave + rng.randrange(1, 4)) % rs.INTERLEAVES
        for m in rng.sample(range(rs.LENGTH), rng.randrange(1, 3)):
            errors[4 * m + other] = rng.randrange(1, 256)
    return errors


def classify(original, transmitted, status):
    if status.uncorrectable:
        return "uncorrectable"
    if transmitted[:rs.DATA_BYTES] != original[:rs.DATA_BYTES]:
        return "miscorrected"
    if status.corrected:
        return "corrected"
    return "clean"


def check_record(kind, errors, outcome, status):
    # Confirm that every record except the heavy ones decodes as planned
    if kind == "heavy":
        return outcome != "clean"
    if outcome != ("clean" if not errors else "corrected") or status.corrected != len(errors):
        return False
    return status.crc_error == kind.startswith("crc")


def generate(rng):
    kinds = [kind for kind, count in RECORD_MIX for _ in range(count)]
    for _ in range(BRING_UP_RECORDS):
        kinds.remove("clean")
    rng.shuffle(kinds)
    kinds = ["clean"] * BRING_UP_RECORDS + kinds

    records = []
    serials = {kind: 0 for kind, _ in RECORD_MIX}
    for index, kind in enumerate(kinds):
        serial = serials[kind]
        serials[kind] += 1
        original = make_data(rng, index, kind.startswith("crc"))

        if kind in ("light", "crc_light"):
            errors = light_errors(rng, serial)
        elif kind == "heavy":
            errors = heavy_errors(rng, serial)
        else:
            errors = {}
        received = inject(original, errors)

        transmitted, status = process_block(received)
        outcome = classify(original, transmitted, status)
        if not check_record(kind, errors, outcome, status):
            raise RuntimeError("record %d (%s) decodes as %s, status %03x"
                               % (index, kind, outcome, status.pack()))
        records.append((kind, received, transmitted, status, outcome))
    return records


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))
    print("wrote %s (%d lines)" % (path, len(lines)))


def fec_lines(records):
    lines = []
    for _, received, transmitted, status, _ in records:
        lines.extend("%016x" % word for word in framing.block_to_words(received))
        lines.extend("%016x" % word for word in framing.block_to_words(transmitted))
        lines.append("%016x" % status.pack())
    return lines


def trit_lines():
    lines = ["%04x" % trit_code.encode_bits(value) for value in range(2048)]
    lines.extend("%04x" % trit_code.encode_bits(symbol)
                 for symbol in (trit_code.IDLE, trit_code.START, trit_code.ALIGN))
    return lines


def report(records):
    outcomes = ["clean", "corrected", "uncorrectable", "miscorrected"]
    print("%-10s %6s %10s %14s %13s %10s" % ("records", *outcomes, "crc error"))
    for kind, _ in RECORD_MIX + [("total", 0)]:
        chosen = [r for r in records if kind in ("total", r[0])]
        counts = [sum(1 for r in chosen if r[4] == outcome) for outcome in outcomes]
        crc_errors = sum(1 for r in chosen if r[3].crc_error)
        print("%-10s %6d %10d %14d %13d %10d" % (kind, *counts, crc_errors))


def main():
    parser = argparse.ArgumentParser(description="Write the Catboat-RTMR testbench cases")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    args = parser.parse_args()

    print("generating %d FEC records, seed %#x" % (RECORDS, SEED))
    records = generate(random.Random(SEED))
    report(records)

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "fec_cases.memh"), fec_lines(records))
    write_lines(os.path.join(args.out, "trit_code.memh"), trit_lines())
    return 0


if __name__ == "__main__":
    sys.exit(main())
