#!/usr/bin/env python3
import argparse
import multiprocessing

from fecd_model import Model
from gen_cases import workload_stream


def residual_by_block(job):
    lanes, seed, ber = job
    stream = workload_stream(seed, ber=ber)
    model = Model(lanes=lanes).run(stream.pins())
    first = min(k for k, line in enumerate(stream.lines) if line[1] and line[2])
    wrong = {}
    for row in model.outputs:
        if row["cycle"] >= len(stream.lines):
            continue
        bits = bin(stream.sent[row["rx_cycle"]] ^ row["data"]).count("1")
        if bits:
            block = (row["rx_cycle"] - first) // 128
            wrong[block] = wrong.get(block, 0) + bits
    return lanes, seed, wrong


def main():
    parser = argparse.ArgumentParser(description="residual bit errors by block for each lane count")
    parser.add_argument("--seeds", type=int, nargs="+", default=[2, 5, 9, 13])
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4])
    parser.add_argument("--ber", type=float, default=6e-3)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(lanes, seed, args.ber) for lanes in args.lanes for seed in args.seeds]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(residual_by_block, jobs)

    print("BER %g, residual bits by block (B(0) is the first block after framing)" % args.ber)
    for lanes, seed, wrong in results:
        listing = ", ".join("B(%d): %d" % (block, bits) for block, bits in sorted(wrong.items())) or "none"
        print("LANES %d seed %d: %s" % (lanes, seed, listing))


if __name__ == "__main__":
    main()
