#!/usr/bin/env python3
"""Bank-conflict and same-bin rates of candidate bank folds on the sustained workload."""

import argparse

import ophelia_model as model
import workload


def bank_fold(bank_of):
    def fold_function(zb, ab):
        return bank_of(zb, ab) & 7, (zb << 3) | (ab >> 4), (ab >> 3) & 1
    return fold_function


FOLDS = {
    "ab[2:0]": bank_fold(lambda zb, ab: ab),
    "ab[2:0] ^ zb[2:0]": bank_fold(lambda zb, ab: ab ^ zb),
    "(ab + zb)[2:0]": bank_fold(lambda zb, ab: ab + zb),
    "(ab + 2*zb)[2:0]": bank_fold(lambda zb, ab: ab + 2 * zb),
    "(ab + 3*zb)[2:0]": bank_fold(lambda zb, ab: ab + 3 * zb),
    "(ab + 5*zb)[2:0]": bank_fold(lambda zb, ab: ab + 5 * zb),
}


def workload_samples(seed, count):
    config = model.Config([model.window_write(*workload.WINDOW)])
    hits = []
    for _, event in workload.events(seed, count):
        for d, q, t in event:
            if config.in_window(t):
                hits.append(model.hit_samples(d, config))
    return hits


def measure(hits, lanes, fold_function):
    groups = model.lane_groups(lanes)
    lane_cycles = 0
    stalled = 0
    stalls = 0
    same_bin = 0
    worst = 0
    for samples in hits:
        hit_stalls = 0
        for group in groups:
            updates = model.group_updates(samples, group, 1, fold_function)
            extra = model.stall_cycles(updates)
            bins = [update.bin for update in updates]
            lane_cycles += 1
            stalled += extra > 0
            hit_stalls += extra
            same_bin += len(set(bins)) < len(bins)
        stalls += hit_stalls
        worst = max(worst, hit_stalls)
    return {
        "stalled": stalled / lane_cycles,
        "per_hit": stalls / len(hits),
        "cycles": (lane_cycles + stalls) / len(hits),
        "worst": worst,
        "same_bin": same_bin / lane_cycles,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--events", type=int, default=12)
    arguments = parser.parse_args()

    hits = workload_samples(arguments.seed, arguments.events)
    print(f"{len(hits)} in-window hits from {arguments.events} events, seed {arguments.seed}, "
          f"cone C {model.tables.CONE_COS} S {model.tables.CONE_SIN}")
    print()
    header = f"{'fold':20} {'lanes':>5} {'stalled cycles':>15} {'stalls/hit':>11} {'cycles/hit':>11} {'worst hit':>10} {'same bin':>9}"
    print(header)
    print("-" * len(header))
    for name, fold_function in FOLDS.items():
        if len(model.bin_places(fold_function)) != 64 * 128:
            raise SystemExit(f"fold {name} is not one to one")
        for lanes in (2, 3, 4):
            rates = measure(hits, lanes, fold_function)
            print(f"{name:20} {lanes:5} {100 * rates['stalled']:14.1f}% {rates['per_hit']:11.2f} "
                  f"{rates['cycles']:11.2f} {rates['worst']:10} {100 * rates['same_bin']:8.2f}%")


if __name__ == "__main__":
    main()
