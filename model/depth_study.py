#!/usr/bin/env python3
import argparse
import multiprocessing
import sys

from fecd_model import Model, EPOCH, HD_MEMS, DR
from gen_cases import workload_stream, residual_bits

NOISY = 24
ROW_UPDATES = EPOCH // HD_MEMS


def steady_epochs(noisy):
    # every live set has a noisy column part and a noisy row part
    return range(6, noisy + 1)


def summarize(model, stream, noisy):
    stats = model.stats
    counters = model.counters
    session = model.sessions[0]
    tally = session.tally
    epochs = list(steady_epochs(noisy))
    rows = [row for row in model.outputs if row["cycle"] < len(stream.lines)]

    flips = [tally.get(("flips", e), 0) for e in epochs]
    retries = [tally.get(("retries", e), 0) for e in epochs]
    updates = [tally.get(("hd_updates", e, m), 0) for e in epochs for m in range(HD_MEMS)]
    memory_flips = [tally.get(("hd_flips", e, m), 0) for e in epochs for m in range(HD_MEMS)]
    deltas = [tally.get(("deltas", e, s), 0) for e in epochs for s in range(e - 5, e)]
    by_age = dict((age, [tally.get(("deltas", e, e - age), 0) for e in epochs]) for age in range(1, 6))
    decisions = sum(tally.get(("decisions", e), 0) for e in epochs)
    contended = sum(tally.get(("contended", e), 0) for e in epochs)
    return {
        "mismatch": len(model.shadow_mismatch), "hazards": len(model.retire_hazards),
        "dq_peak": stats["dq_peak"], "dh_peak": stats["dh_peak"], "fifo_peak": stats["fifo_peak"],
        "bubbles": counters["bubbles"],
        "port": stats["deferred_behind_taken"], "flip_room": stats["deferred_flip_room"],
        "delta_room": stats["deferred_delta_room"],
        "dropped": counters["dropped_retries"], "issued": counters["retries_issued"],
        "corrected": counters["corrected_bits"],
        "residual": residual_bits(stream, rows),
        "flips": flips, "retries": retries, "updates": updates, "memory_flips": memory_flips,
        "deltas": deltas, "by_age": by_age, "decisions": decisions, "contended": contended,
        "cycles": EPOCH * len(epochs),
    }


def run_seed(task):
    ber, seed, configs = task
    stream = workload_stream(seed, ber, NOISY)
    pins = stream.pins()
    results = {}
    for dq, dh in configs:
        model = Model(dq=dq, dh=dh).run(pins)
        results[(dq, dh)] = summarize(model, stream, NOISY)
    return ber, seed, results


def run_all(pool, ber, seeds, configs):
    tasks = [(ber, seed, configs) for seed in seeds]
    table = {}
    for ber_done, seed, results in pool.imap(run_seed, tasks):
        for config, summary in results.items():
            table.setdefault(config, {})[seed] = summary
    for config, per_seed in table.items():
        for seed, summary in per_seed.items():
            if summary["mismatch"]:
                raise SystemExit("ber %g seed %d depths %s: model state disagrees with the hard decisions"
                                 % (ber, seed, config))
    return table


def room_clean(per_seed):
    return all(r["bubbles"] == 0 and r["flip_room"] == 0 and r["delta_room"] == 0 for r in per_seed.values())


def print_grid(ber, table, seeds):
    print("BER %g, %d seeds (%s), %d noisy blocks; totals over seeds, [seeds with a nonzero count]"
          % (ber, len(seeds), ",".join(str(s) for s in seeds), NOISY))
    print("| DQ | DH | DQ peak | DH peak | bubbles | deferred: commit port | flip room | delta room "
          "| retry FIFO peak | dropped retries | residual bits | retire hazards |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for config in sorted(table):
        runs = list(table[config].values())

        def total(key):
            return "%d [%d]" % (sum(r[key] for r in runs), sum(1 for r in runs if r[key]))
        print("| %d | %d | %d | %d | %s | %d | %s | %s | %d/%d | %s | %s | %s |" % (
            config[0], config[1], max(r["dq_peak"] for r in runs), max(r["dh_peak"] for r in runs),
            total("bubbles"), sum(r["port"] for r in runs), total("flip_room"), total("delta_room"),
            max(r["fifo_peak"] for r in runs), DR, total("dropped"), total("residual"), total("hazards")))
    print()


def print_seeds(ber, config, per_seed):
    print("BER %g, DQ %d, DH %d, per seed" % (ber, config[0], config[1]))
    print("| seed | DQ peak | DH peak | bubbles | commit port | flip room | delta room | retry FIFO peak "
          "| issued | dropped | corrected | residual bits |")
    print("|---|---|---|---|---|---|---|---|---|---|---|---|")
    for seed in sorted(per_seed):
        r = per_seed[seed]
        print("| %d | %d | %d | %d | %d | %d | %d | %d | %d | %d | %d | %d |" % (
            seed, r["dq_peak"], r["dh_peak"], r["bubbles"], r["port"], r["flip_room"], r["delta_room"],
            r["fifo_peak"], r["issued"], r["dropped"], r["corrected"], r["residual"]))
    print()


def spread(values):
    values = sorted(values)
    mean = sum(values) / len(values)
    p99 = values[min(len(values) - 1, int(0.99 * len(values)))]
    return "%.1f | %d | %d" % (mean, p99, values[-1])


def print_rates(ber, config, per_seed):
    runs = list(per_seed.values())

    def pooled(key):
        return [value for r in runs for value in r[key]]
    decisions = sum(r["decisions"] for r in runs)
    contended = sum(r["contended"] for r in runs)
    cycles = sum(r["cycles"] for r in runs)
    print("BER %g, DQ %d, DH %d: rates over epochs %d..%d of every seed (%d epochs)"
          % (ber, config[0], config[1], steady_epochs(NOISY)[0], steady_epochs(NOISY)[-1],
             len(pooled("flips"))))
    print("| rate | mean | 99th percentile | max |")
    print("|---|---|---|---|")
    print("| flips per epoch | %s |" % spread(pooled("flips")))
    print("| flips per hard-decision memory per epoch | %s |" % spread(pooled("memory_flips")))
    print("| row updates per hard-decision memory per epoch (of %d) | %s |" % (ROW_UPDATES, spread(pooled("updates"))))
    print("| deltas enqueued per live set per epoch | %s |" % spread(pooled("deltas")))
    for age in range(1, 6):
        values = [value for r in runs for value in r["by_age"][age]]
        print("| deltas enqueued per epoch into the set of age %d | %s |" % (age, spread(values)))
    print("| retries pushed per epoch | %s |" % spread(pooled("retries")))
    print("commit decisions with a candidate: %d of %d cycles (%.1f%%); with more than one candidate: %d "
          "(%.1f%% of decisions, %.1f%% of cycles)"
          % (decisions, cycles, 100.0 * decisions / cycles, contended,
             100.0 * contended / max(decisions, 1), 100.0 * contended / cycles))
    print()


def recommend(table):
    passing = [config for config in table if room_clean(table[config])]
    minimal = [config for config in passing
               if not any(other != config and other[0] <= config[0] and other[1] <= config[1] for other in passing)]
    return sorted(minimal)


def main():
    parser = argparse.ArgumentParser(description="delta and flip queue depths against the workload shape")
    parser.add_argument("--seeds", type=int, default=48)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--dq", type=int, nargs="+", default=[8, 12, 16])
    parser.add_argument("--dh", type=int, nargs="+", default=[8, 12, 16, 17])
    parser.add_argument("--ber", type=float, default=6e-3)
    parser.add_argument("--high-ber", type=float, default=1.2e-2)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    seeds = list(range(args.first_seed, args.first_seed + args.seeds))
    configs = [(dq, dh) for dq in args.dq for dh in args.dh]
    with multiprocessing.Pool(args.jobs) as pool:
        table = run_all(pool, args.ber, seeds, configs)
        print_grid(args.ber, table, seeds)
        choice = recommend(table)
        largest = (max(args.dq), max(args.dh))
        if choice:
            print("smallest depths with zero bubbles and zero room deferrals in every seed: %s"
                  % ", ".join("DQ %d DH %d" % config for config in choice))
            chosen = choice[0]
        else:
            print("no depth pair in the grid has zero bubbles and zero room deferrals in every seed, "
                  "figures below are for the largest")
            chosen = largest
        print()
        print_seeds(args.ber, chosen, table[chosen])
        print_rates(args.ber, chosen, table[chosen])
        if largest != chosen:
            print_rates(args.ber, largest, table[largest])

        high_configs = sorted(set([(8, 8), chosen, largest]))
        high = run_all(pool, args.high_ber, seeds, high_configs)
        print_grid(args.high_ber, high, seeds)
        print_seeds(args.high_ber, chosen, high[chosen])
        print_rates(args.high_ber, chosen, high[chosen])
    return 0 if choice else 1


if __name__ == "__main__":
    sys.exit(main())
