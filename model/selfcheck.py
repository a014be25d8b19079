#!/usr/bin/env python3
import argparse
import random
import sys

from field import Field
from fecd_model import Model
from staircase import Encoder, component_word, random_info, SIZE, INFO_MASK

SPEC_POLY = 0x11D


def reference_pos_syn():
    # alpha^q and alpha^3q by plain shifts, kept apart from the field tables
    table = []
    a = 1
    for q in range(255):
        a3 = 1
        for _ in range(3 * q % 255):
            a3 <<= 1
            if a3 & 0x100:
                a3 ^= SPEC_POLY
        table.append(a | (a3 << 8) | (1 << 16))
        a <<= 1
        if a & 0x100:
            a ^= SPEC_POLY
    table.append(1 << 16)
    return table


REFERENCE = reference_pos_syn()


def reference_syndrome(word):
    syn = 0
    for q in range(256):
        if word >> q & 1:
            syn ^= REFERENCE[q]
    return syn


def check_encoder(field, rng, blocks=6):
    encoder = Encoder(field)
    previous = [0] * SIZE
    bad = 0
    for _ in range(blocks):
        block = encoder.encode_block([random_info(rng) for _ in range(SIZE)])
        for j in range(SIZE):
            if reference_syndrome(component_word(previous, block, j)) != 0:
                bad += 1
        previous = block
    return bad, blocks * SIZE


def sample_codewords(rng, count):
    encoder = Encoder(Field(SPEC_POLY))
    previous = [0] * SIZE
    words = []
    while len(words) < count:
        block = encoder.encode_block([random_info(rng) for _ in range(SIZE)])
        words.append(component_word(previous, block, rng.randrange(SIZE)))
        previous = block
    return words


def check_bdd(field, rng, codewords):
    bad = 0
    trials = 0
    for word in codewords:
        base = reference_syndrome(word)
        patterns = [()]
        patterns += [(a,) for a in range(256)]
        patterns += [(a, b) for a in range(256) for b in range(a + 1, 256)]
        for errors in patterns:
            syn = base
            for q in errors:
                syn ^= REFERENCE[q]
            trials += 1
            if field.bdd(syn) != list(errors):
                bad += 1
        # a few received words through the full syndrome
        for _ in range(200):
            errors = sorted(rng.sample(range(256), rng.randrange(3)))
            received = word
            for q in errors:
                received ^= 1 << q
            trials += 1
            if field.bdd(reference_syndrome(received)) != errors:
                bad += 1
    return bad, trials


def check_eed(field, rng, codewords, pairs=48):
    bad = 0
    trials = 0
    all_pairs = [(a, b) for a in range(256) for b in range(256) if a != b]
    for word in codewords:
        base = reference_syndrome(word)
        chosen = rng.sample(all_pairs, pairs) + [(0, 255), (255, 0), (127, 128), (254, 255)]
        for e0, e1 in chosen:
            for mode in range(4):
                erased = [e for bit, e in ((1, e0), (2, e1)) if mode & bit]
                for pos in range(256):
                    if pos in (e0, e1):
                        continue
                    errors = erased + [pos]
                    syn = base
                    for q in errors:
                        syn ^= REFERENCE[q]
                    trials += 1
                    if field.eed(syn, e0, e1) != sorted(errors):
                        bad += 1
                if erased:
                    syn = base
                    for q in erased:
                        syn ^= REFERENCE[q]
                    trials += 1
                    if field.eed(syn, e0, e1) != sorted(erased):
                        bad += 1
        # every erasure pair, with one random error
        for e0, e1 in all_pairs:
            pos = rng.randrange(256)
            while pos in (e0, e1):
                pos = rng.randrange(256)
            syn = base ^ REFERENCE[e0] ^ REFERENCE[e1] ^ REFERENCE[pos]
            trials += 1
            if field.eed(syn, e0, e1) != sorted([e0, e1, pos]):
                bad += 1
    return bad, trials


def decoder_stream(rng, errors_per_comp, blocks=12):
    # errors only in set 1 (column part B(0), row part B(1)), at most two per component
    encoder = Encoder(Field(SPEC_POLY))
    lines = [(0, 0, 0, 0, 0)] * 8 + [(1, 0, 0, 0, 0)] * 8
    sent = {}
    flips = {0: {}, 1: {}}
    for j in range(SIZE):
        count = errors_per_comp if errors_per_comp is not None else rng.randrange(3)
        for q in rng.sample(range(256), count):
            if q < SIZE:
                flips[0][(q, j)] = 1
            else:
                flips[1][(j, q - SIZE)] = 1
    for b in range(blocks):
        info = [random_info(rng) for _ in range(SIZE)] if b < 4 else [0] * SIZE
        block = encoder.encode_block(info)
        for j in range(SIZE):
            data = block[j]
            rel = (1 << 256) - 1
            for (row, col) in flips.get(b, {}):
                if row == j:
                    data ^= 1 << col
                    rel &= ~(3 << (2 * col))
            sent[len(lines)] = info[j] & INFO_MASK
            lines.append((1, 1, int(j == 0), data, rel))
    return lines, sent, sum(len(v) for v in flips.values())


def check_decoder(field, rng, trials=3):
    bad = 0
    total = 0
    for trial in range(trials):
        per_comp = 2 if trial == 0 else None
        lines, sent, placed = decoder_stream(rng, per_comp)
        model = Model(field=field).run(lines)
        residual = 0
        rows = 0
        for row in model.outputs:
            if row["cycle"] >= len(lines):
                continue
            rows += 1
            residual += bin(row["data"] ^ sent[row["rx_cycle"]]).count("1")
        set1 = [rec for rec in model.records if rec[1] == 1]
        failing = set1[0][2] if set1 else None
        total += 1
        print("  decoder trial %d: %d errors placed, %d rows out, residual %d, set 1 failing %s, corrected %d"
              % (trial, placed, rows, residual, failing, model.counters["corrected_bits"]))
        if residual or failing != 0 or rows < 3 * SIZE or model.counters["corrected_bits"] != placed:
            bad += 1
    return bad, total


def main():
    parser = argparse.ArgumentParser(description="self-checks of the code model and the cycle model")
    parser.add_argument("--poly", type=lambda text: int(text, 0), default=SPEC_POLY,
                        help="field polynomial handed to the parts under check")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    field = Field(args.poly)
    codewords = sample_codewords(rng, 2 if args.quick else 4)
    failures = 0
    print("field polynomial under check 0x%X" % args.poly)

    bad, total = check_encoder(field, rng)
    print("encoder: %d of %d components with nonzero syndrome" % (bad, total))
    failures += bad != 0

    bad, total = check_bdd(field, rng, codewords)
    print("bdd: %d of %d patterns of up to two errors decoded wrongly" % (bad, total))
    failures += bad != 0

    bad, total = check_eed(field, rng, codewords, pairs=16 if args.quick else 48)
    print("eed: %d of %d patterns of erasures plus one error decoded wrongly" % (bad, total))
    failures += bad != 0

    bad, total = check_decoder(field, rng)
    print("decoder: %d of %d streams left errors" % (bad, total))
    failures += bad != 0

    print("SELFCHECK %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
