#!/usr/bin/env python3
"""Saturation study: up to which in-window charge the peaks still hold a ring's axis.

Each event is one ring of equal charges at the reset configuration (42-degree
cone, reset trial cosines, KERNEL 64, full window): hits on a 42-degree cone
about a random axis with |z| at most 0.9, at random azimuths round it, all at
time 0. An event finds its ring when the result beat with the largest
likelihood (the first of equal ones) has a bin whose centre lies within
MAX_AXIS_DEGREES of the axis and a best trial within one of the 42-degree
trial (8). The map's bins saturate at 65,535, so beyond some total charge the
bins on the outer envelope of the sample cones saturate as well, the tie rule
takes the lowest-indexed of them, and the ring is lost.

The study prints, for each hit count and each in-window charge, how many of
the events found their ring, and the largest charge up to which every event
of every hit count did. It uses the bit-exact model only.

    python3 model/saturation.py [--events 40] [--jobs 8]
"""

import argparse
import math
import random
from multiprocessing import Pool

import ophelia_model as model
import workload

MAX_AXIS_DEGREES = 3.0
RING_TRIAL = 8
HIT_COUNTS = (150, 300, 512)
CHARGES = tuple(range(150_000, 900_001, 30_000))
SEED = 20261227


def ring_event(rng, count, q):
    while True:
        axis = workload.isotropic(rng)
        if abs(axis[2]) <= 0.9:
            break
    opening = math.radians(workload.CHERENKOV_DEGREES)
    hits = [(workload.q10(workload.on_cone(axis, opening, rng.uniform(0.0, 2 * math.pi))), q, 0)
            for _ in range(count)]
    return axis, hits


def found(axis, hits):
    block = model.Ophelia(2).run([model.start_beat(0)] + [model.hit_beat(*hit) for hit in hits]
                                 + [model.end_beat()])
    beats = [model.result_fields(beat) for beat in block.results]
    best = max(beats, key=lambda fields: fields["likelihood"])
    centre = [c / 1024 for c in model.peak_axis(best["bin"])]
    norm = math.sqrt(sum(c * c for c in centre))
    cosine = sum(a * c for a, c in zip(axis, centre)) / norm
    degrees = math.degrees(math.acos(max(-1.0, min(1.0, cosine))))
    return degrees <= MAX_AXIS_DEGREES and abs(best["angle"] - RING_TRIAL) <= 1


def run_point(point):
    count, total, events = point
    q = total // count
    rng = random.Random(SEED + count)
    hits_found = 0
    for _ in range(events):
        axis, hits = ring_event(rng, count, q)
        hits_found += found(axis, hits)
    return count, total, q, hits_found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--events", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    points = [(count, total, args.events) for count in HIT_COUNTS for total in CHARGES
              if total // count <= 4095]
    with Pool(args.jobs) as pool:
        rows = pool.map(run_point, points)

    print(f"saturation: rings of equal charges at the reset configuration, {args.events} events a point")
    print("saturation: hits  in-window charge  charge a hit  rings found")
    for count, total, q, hits_found in rows:
        print(f"saturation: {count:4d}  {count * q:16,d}  {q:12d}  {hits_found:3d} of {args.events}")
    all_found = {}
    for count, total, q, hits_found in rows:
        all_found.setdefault(total, []).append(hits_found == args.events)
    limit = 0
    for total in sorted(all_found):
        if not all(all_found[total]):
            break
        limit = total
    if limit == 0:
        raise SystemExit("saturation: no charge at which every ring was found")
    print(f"saturation: every ring found up to {limit:,d} of in-window charge")


if __name__ == "__main__":
    main()
