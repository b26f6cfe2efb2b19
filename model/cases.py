#!/usr/bin/env python3
"""Writes the bench's test cases to tests/cases/ from the reference model."""

import argparse
import math
import os
import random

import ophelia_model as model
import tables
import workload

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HAZARD_TYPES = ("d1_same", "d1_other", "d2_same", "d2_other")
MERGED_TYPES = tuple(name + "_merged" for name in HAZARD_TYPES)
ALL_LANES = (2, 3, 4)


def cone(degrees):
    radians = math.radians(degrees)
    return model.cone_write(math.floor(1024 * math.cos(radians) + 0.5),
                            math.floor(1024 * math.sin(radians) + 0.5))


def unit(zenith_degrees, azimuth_degrees):
    zenith = math.radians(zenith_degrees)
    azimuth = math.radians(azimuth_degrees)
    return workload.q10((math.sin(zenith) * math.cos(azimuth),
                         math.sin(zenith) * math.sin(azimuth),
                         math.cos(zenith)))


class Case:
    def __init__(self, name, writes=()):
        self.name = name
        self.writes = list(writes)
        self.beats = []

    def event(self, number, hits):
        self.beats.append(model.start_beat(number))
        self.hits(hits)
        self.beats.append(model.end_beat())

    def hits(self, hits):
        self.beats += [model.hit_beat(d, q, t) for d, q, t in hits]


# directed searches

def single_hit_hazards(d, writes, lanes, revision="base", types=HAZARD_TYPES):
    """Forwarding hazards of a one-hit event whose bin is among the event's peaks."""
    block = model.Ophelia(lanes, writes, revision=revision)
    block.take(model.start_beat(0))
    block.take(model.hit_beat(d, 1, 0))
    counts = {}
    for zb, ab, _ in model.hit_samples(d, block.config):
        bin_number = model.bin_index(zb, ab)
        counts[bin_number] = counts.get(bin_number, 0) + 1
    peaks = {bin_number for _, bin_number in sorted(((count, bin_number) for bin_number, count in counts.items()),
                                                    key=model.rank_key)[:4]}
    found = {}
    for name, bin_number in block.event_hazards:
        if name in types and bin_number in peaks:
            found[(name, lanes)] = found.get((name, lanes), 0) + 1
    return found


def random_directions():
    rng = random.Random(17)
    candidates = []
    for index in range(240):
        if index % 2:
            candidates.append(workload.q10(workload.isotropic(rng)))
        else:
            pole = 1 if index % 4 else -1
            zenith = rng.uniform(0.0, 12.0) if pole > 0 else rng.uniform(168.0, 180.0)
            candidates.append(unit(zenith, rng.uniform(0.0, 360.0)))
    return candidates


def forwarding_hits(writes, wanted=2, limit=12, lane_counts=ALL_LANES, revision="base", types=HAZARD_TYPES,
                    candidates=None):
    """Picks one-hit events until every hazard type is seen twice at every lane count."""
    if candidates is None:
        candidates = random_directions()
    scored = []
    for d in candidates:
        found = {}
        for lanes in lane_counts:
            found.update(single_hit_hazards(d, writes, lanes, revision, types))
        scored.append((d, found))

    need = {(name, lanes): wanted for name in types for lanes in lane_counts}
    chosen = []
    while any(need.values()) and len(chosen) < limit:
        d, found = max(scored, key=lambda item: sum(min(item[1].get(key, 0), need[key]) for key in need))
        if not any(min(found.get(key, 0), need[key]) for key in need):
            break
        chosen.append(d)
        for key in need:
            need[key] = max(0, need[key] - found.get(key, 0))
    missing = [key for key, left in need.items() if left]
    return chosen, missing


def word0_pair(writes):
    """A hit whose last update lands in word 0, and a hit whose first update takes that bin."""
    config = model.Config(writes)
    first_bins = {}
    for zenith2 in range(300, 361):
        for azimuth in range(0, 360):
            d = unit(zenith2 / 2, azimuth)
            big_d, u, v = model.basis(d, config.cone_cos, config.cone_sin)
            ax, ay, az = model.sample_axis(big_d, u, v, 0)
            bin_number = model.bin_index(model.zenith_bin(az), model.cordic_azimuth(ax, ay))
            first_bins.setdefault(bin_number, []).append(d)

    for zenith10 in range(1780, 1650, -5):
        for azimuth in range(2, 44, 2):
            last = unit(zenith10 / 10, azimuth)
            zb, ab, _ = model.hit_samples(last, config)[63]
            if model.fold(zb, ab)[1] != 0:
                continue
            for following in first_bins.get(model.bin_index(zb, ab), []):
                if all(pair_works(last, following, writes, lanes) for lanes in ALL_LANES):
                    return last, following
    raise SystemExit("no direction puts the last update in word 0")


def pair_works(last, following, writes, lanes):
    block = model.Ophelia(lanes, writes)
    block.run([model.start_beat(0), model.hit_beat(last, 900, 0), model.end_beat()])
    if not block.stats["last_word0_seen"]:
        return False
    block.run([model.start_beat(1), model.hit_beat(following, 700, 0), model.end_beat()])
    return block.stats["cross_event_bin_seen"] == 1


def clamp_hits(config, zenith_degrees, count):
    """Hits on a cone through a pole, picked where a sample axis passes the a_z clamp."""
    found = []
    for step in range(720):
        d = unit(zenith_degrees, step * 0.5)
        if any(not -1024 <= az <= 1023 for _, _, az in model.hit_samples(d, config)):
            found.append(d)
            if len(found) == count:
                return found
    raise SystemExit("no hit reaches the a_z clamp")


def top_four_hits(writes, limit=12):
    """One-hit events whose reported peaks cover every bank and half with odd and even counts."""
    rng = random.Random(29)
    candidates = []
    for _ in range(160):
        d = workload.q10(workload.isotropic(rng))
        for q in (999, 998):
            block = model.Ophelia(2, writes).run([model.start_beat(0), model.hit_beat(d, q, 0), model.end_beat()])
            seen = set()
            for count, bin_number in block.events[0]["peaks"]:
                bank, _, half = model.fold(bin_number >> 7, bin_number & 127)
                seen.add((bank, half, count & 1))
            candidates.append(((d, q, 0), seen))

    need = {(bank, half, parity) for bank in range(8) for half in (0, 1) for parity in (0, 1)}
    chosen = []
    while need and len(chosen) < limit:
        hit, seen = max(candidates, key=lambda item: len(item[1] & need))
        if not seen & need:
            break
        chosen.append(hit)
        need -= seen
    if need:
        raise SystemExit(f"forward: top four not covered {sorted(need)}")
    return chosen


def bin_hit(bank, zb, half, q, config):
    """A hit whose samples all land in the bank's bin of zenith bin zb and the given half, at a cone sine of zero."""
    ab = 32 | half << 3 | (bank - 3 * zb) & 7
    d = model.peak_axis(model.bin_index(zb, ab))
    if model.hit_samples(d, config)[0][:2] != (zb, ab):
        raise SystemExit(f"saturate: no hit for bin {model.bin_index(zb, ab)}")
    return d, q, 0


def bank_directions(config):
    """One direction for each bank, for a cone sine of zero."""
    found = {}
    for step in range(720):
        d = unit(30.0 + step % 120, 7.0 + 13 * step)
        zb, ab, _ = model.hit_samples(d, config)[0]
        found.setdefault(model.fold(zb, ab)[0], d)
        if len(found) == 8:
            return [found[bank] for bank in range(8)]
    raise SystemExit("onebank: no direction for every bank")


def ring_hits(zenith_degrees, azimuth_degrees, count, q):
    zenith = math.radians(zenith_degrees)
    azimuth = math.radians(azimuth_degrees)
    axis = (math.sin(zenith) * math.cos(azimuth), math.sin(zenith) * math.sin(azimuth), math.cos(zenith))
    opening = math.radians(workload.CHERENKOV_DEGREES)
    return [(workload.q10(workload.on_cone(axis, opening, 2 * math.pi * i / count)), q, 0) for i in range(count)]


def best_angles(hits, writes=()):
    block = model.Ophelia(2, writes).run([model.start_beat(0)] + [model.hit_beat(*hit) for hit in hits]
                                         + [model.end_beat()])
    return [(fields["bin"], fields["angle"]) for fields in map(model.result_fields, block.results)]


def limit_hits(axis, trial, width):
    """Hits with two components at the 12-bit limits and the third solved so that c is near the trial cosine."""
    hits = []
    for free in range(3):
        if axis[free] == 0:
            continue
        others = [i for i in range(3) if i != free]
        for pair in ((-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)):
            rest = 1024 * trial - sum(value * axis[i] for value, i in zip(pair, others))
            solved = math.floor(rest / axis[free] + 0.5)
            if not -2048 <= solved <= 2047:
                continue
            d = [0, 0, 0]
            d[free] = solved
            for value, i in zip(pair, others):
                d[i] = value
            if abs(model.peak_cosine(d, axis) - trial) < width:
                hits.append(tuple(d))
    return hits


def sweep_rings(count=8, q=700):
    """Ring events whose axes step through the bin centres, the fewest that make every zenith and azimuth bin a peak."""
    # 29 is odd, so the zenith bins come round twice while the azimuth steps once through its 128 bins
    candidates = []
    for step in range(128):
        zb, ab = 29 * step % 64, step
        zenith = math.degrees(math.acos(tables.ZENITH_COS[zb] / 1024))
        hits = ring_hits(zenith, 360.0 * (ab + 0.5) / 128, count, q)
        bins = [bin_number for bin_number, _ in best_angles(hits)]
        candidates.append((hits, {("zenith", bin_number >> 7) for bin_number in bins}
                               | {("azimuth", bin_number & 127) for bin_number in bins}))

    need = {("zenith", zb) for zb in range(64)} | {("azimuth", ab) for ab in range(128)}
    chosen = []
    while need:
        hits, seen = max(candidates, key=lambda item: len(item[1] & need))
        if not seen & need:
            raise SystemExit(f"sweep: no ring makes these bins a peak {sorted(need)}")
        chosen.append(hits)
        need -= seen
    return chosen


def basis_saturations(d, config):
    """Which of D, U and V the basis saturates for this hit, and in which direction."""
    w = model.cross_axis(d, model.smallest_axis(d))
    sc = model.clamped_norm(w)
    k = (config.cone_sin * model.newton_step(sc, model.rsqrt_seed(sc))) >> 16
    raw_u = [(k * wi) >> 10 for wi in w]
    ux, uy, uz = (model.sat(value, 14) for value in raw_u)
    dx, dy, dz = d
    raw_v = [(dy * uz - dz * uy) >> 10, (dz * ux - dx * uz) >> 10, (dx * uy - dy * ux) >> 10]
    raw_d = [(config.cone_cos * di) >> 10 for di in d]
    found = set()
    for name, values, bits in (("D", raw_d, 13), ("U", raw_u, 14), ("V", raw_v, 14)):
        for value in values:
            if value != model.sat(value, bits):
                found.add((name, value > 0))
    return found


# cases

def workload_case():
    case = Case("workload", [model.window_write(*workload.WINDOW)])
    for number, hits in workload.events(seed=1, count=4):
        case.event(number, hits)
    return case


def forward_case():
    writes = [cone(10.0)]
    case = Case("forward", writes)
    chosen, missing = forwarding_hits(writes)
    if missing:
        raise SystemExit(f"forward: hazards not covered {missing}")
    last, following = word0_pair(writes)

    # charges stay below 1,024 so that no bin saturates and hides a lost update
    case.event(0x2A0, [(last, 900, 0)])
    case.event(0x2A1, [(following, 700, 0)])
    for index, d in enumerate(chosen):
        case.event(0x2B0 + index, [(d, 1000 - 37 * index, 0)])
    case.event(0x2C0, [(chosen[0], 650, 0), (chosen[1], 800, 0), (last, 750, 0)])

    # one direction at an odd and an even charge gives the same bins with both count parities
    for index, hit in enumerate(top_four_hits(writes)):
        case.event(0x2D0 + index, [hit])
    return case


def onebank_case():
    # with a zero cone sine every sample of a hit lands in the bin of its own axis
    case = Case("onebank", [model.cone_write(1024, 0)])
    directions = [unit(37.0 + 11 * i, 17.0 + 47 * i) for i in range(8)]
    case.event(0x301, [(d, 1000 - 90 * i, 0) for i, d in enumerate(directions[:4])])
    case.event(0x302, [(d, 400 + 120 * i, 0) for i, d in enumerate(directions[4:])])
    case.event(0x303, [(directions[0], 300, 0), (directions[0], 200, 0), (directions[5], 450, 0)])

    # one hit in each bank, which the bench holds to a single end-to-result time
    for bank, d in enumerate(bank_directions(model.Config(case.writes))):
        case.event(0x310 + bank, [(d, 600 + 40 * bank, 0)])
    return case


def saturate_case():
    case = Case("saturate", [model.cone_write(1024, 0)])
    first = unit(63.0, 200.0)
    second = unit(101.0, 20.0)
    third = unit(150.0, 300.0)
    case.event(0x401, [(first, 4095, 0), (first, 4095, 0), (first, 4095, 0), (second, 1000, 0)])

    # 64 x 1,023 = 65,472 stays below the limit, one more sample of charge 1 goes over
    case.event(0x402, [(second, 1023, 0), (third, 1023, 0), (third, 1, 0), (first, 500, 0)])

    # Bins of one bank with counts falling in scan order enter its top four at slots 0 to 3. Saturated
    # bins give odd counts and charges below 1,024 give even ones.
    config = model.Config(case.writes)
    number = 0x410
    for bank in range(8):
        for first_half in (0, 1):
            for charges in ((1100, 1100, 1100, 1100), (1000, 960, 920, 880)):
                case.event(number, [bin_hit(bank, 20 + 4 * slot, first_half ^ slot & 1, charges[slot], config)
                                    for slot in range(4)])
                number += 1

        # both halves of one word enter together, the higher count first
        for pairs in (((1100, 1100), (880, 1000)), ((960, 1000), (920, 880))):
            hits = []
            for zb, charges in zip((20, 24), pairs):
                hits += [bin_hit(bank, zb, half, charges[half], config) for half in (0, 1)]
            case.event(number, hits)
            number += 1
    return case


def poles_case():
    case = Case("poles")
    config = model.Config()
    number = 0x500
    for axis in range(3):
        for sign in (1, -1):
            hits = []
            for value in (1023, 1024, 1025):
                d = [0, 0, 0]
                d[axis] = sign * value
                hits.append((tuple(d), 700 + value - 1023, 0))
            case.event(number, hits)
            number += 1

    case.event(number, [(d, 600 + 50 * i, 0) for i, d in enumerate(clamp_hits(config, 42.0, 6))])
    case.event(number + 1, [(d, 600 + 50 * i, 0) for i, d in enumerate(clamp_hits(config, 138.0, 6))])

    # outside the unit sphere, the basis clamps, the saturations and the axis ties
    extremes = [(-2048, -2048, -2048), (2047, 2047, 2047), (0, 0, 0), (1, 0, 0),
                (-2048, 2047, 2047), (300, -300, 300), (2047, -2048, 5)]
    case.event(number + 2, [(d, 500 + 100 * i, 0) for i, d in enumerate(extremes)])

    # Hits at the 12-bit limits are scored against the peaks of a ring. The ring axis has large x and
    # y components, so both products reach the top bits of the refinement's 23-bit dot product.
    ring = ring_hits(86.0, 302.0, 16, 1500)
    peaks = best_angles(ring)
    probes = []
    for bin_number, angle in peaks:
        probes += limit_hits(model.peak_axis(bin_number), config.trials[angle], config.kernel)
    hits = ring + [(d, 40, 0) for d in probes]
    if best_angles(hits) != peaks:
        raise SystemExit("poles: the limit hits moved the ring's peaks")
    case.event(number + 3, hits)
    return case


def framing_case():
    lo, hi = -64, 63
    case = Case("framing", [model.window_write(lo, hi)])
    rng = random.Random(23)
    ring = workload.make_event(rng, 600, [(workload.isotropic(rng), 42.0, 1.5, 1.0, 1.0)], 0.0,
                               all_in_window=True, window=(lo, hi))

    def mostly_out(hits):
        # every eighth hit in the window, to keep the lanes' time short
        return [(d, q, t if index % 8 == 0 else 300) for index, (d, q, t) in enumerate(hits)]

    stray = unit(120.0, 45.0)
    case.hits([(stray, 4095, 0)])
    case.beats += [model.end_beat(), model.reserved_beat(0x123456789ABCDEF)]

    case.beats.append(model.start_beat(0x12345678))
    case.hits(ring[:6])
    case.beats += [model.start_beat(0x0BADBEEF), model.reserved_beat(), model.hit_beat(stray, 4095, 300)]
    case.hits(ring[6:12])
    case.beats.append(model.end_beat())

    case.beats += [model.end_beat(), model.hit_beat(stray, 4095, 0), model.reserved_beat(1 << 61)]
    case.event(0x7F, [])
    case.event(0x80, mostly_out(ring[:512]))

    # hits 513 to 515 are strong and in the window, so storing one would move the peaks
    case.event(0x1FF, mostly_out(ring[:512]) + [(stray, 4095, 0)] * 3)
    case.beats.insert(len(case.beats) - 1, model.start_beat(0xFFFFFFFF))
    case.event(0x200, ring[512:516])
    case.beats += [model.reserved_beat(), model.end_beat()]
    return case


def window_case():
    lo, hi = -37, 58
    case = Case("window", [model.window_write(lo, hi)])
    probe = unit(70.0, 130.0)
    reference = unit(115.0, 310.0)
    for index, t in enumerate((lo - 1, lo, hi, hi + 1, -512, 511, 0)):
        # the probe wins the peaks only when it is in the window
        case.event(0x600 + index, [(probe, 3000, t), (reference, 1000, 0)])
    return case


def small_events_case(name, seed, count, hits):
    case = Case(name)
    for number, event in workload.events(seed=seed, count=count, hits=hits):
        case.event(number, event)
    return case


def limits_case(name, cone_sin):
    # With C = -2,048 a component of -2,048 makes D saturate high. V saturates only on the smallest axis,
    # and against the sign of S, so each sign of S gets its own case.
    case = Case(name, [model.cone_write(-2048, cone_sin)])
    config = model.Config(case.writes)
    corners = [tuple(-2048 if bit else 2047 for bit in ((n >> 2) & 1, (n >> 1) & 1, n & 1)) for n in range(8)]
    edges = [(-2048, 0, 0), (0, -2048, 1), (5, 7, -2048), (-2048, -2048, 300), (1024, -2048, -1024)]
    wanted = {("D", True), ("V", cone_sin < 0)}
    seen = set()
    for d in corners + edges:
        seen |= basis_saturations(d, config)
    if not wanted <= seen:
        raise SystemExit(f"{name}: the hits do not reach {sorted(wanted - seen)}")
    case.event(0xA00, [(d, 300 + 200 * i, 0) for i, d in enumerate(corners)])
    case.event(0xA01, [(d, 1500 - 150 * i, 0) for i, d in enumerate(edges)])
    case.event(0xA02, [(d, 4095, 0) for d in corners[::3] + edges[::2]])
    return case


def sweep_case():
    case = Case("sweep")
    for index, hits in enumerate(sweep_rings()):
        case.event(0x900 + index, hits)
    return case


def all_cases():
    return [
        workload_case(),
        forward_case(),
        onebank_case(),
        saturate_case(),
        poles_case(),
        framing_case(),
        window_case(),
        small_events_case("backpressure", 31, 3, 24),
        small_events_case("reset", 41, 3, 8),
        sweep_case(),
        limits_case("limits_high", 2047),
        limits_case("limits_low", -2048),
    ]


# ECO 1 cases

def same_bank_pairs(d, config):
    """Same-bank pairs of a hit's lane cycles at two lanes, as (kind, first bin, second bin)."""
    samples = model.hit_samples(d, config)
    pairs = []
    for group in model.lane_groups(2):
        first, second = model.group_updates(samples, group, 1)
        if first.bank != second.bank:
            continue
        if first.word != second.word:
            kind = "word"
        elif first.half != second.half:
            kind = "half"
        else:
            kind = "bin"
        pairs.append((kind, first.bin, second.bin))
    return pairs


def pair_hits(kind, writes, count, cone_degrees):
    """One-hit events with a same-bank pair of the given kind that has a bin among the peaks."""
    # Neighbouring samples jump in azimuth where the cone passes near a pole, which is where pairs in one
    # word but in different halves turn up
    config = model.Config(writes)
    chosen = []
    peaks_seen = set()
    for zenith10 in list(range(int(10 * cone_degrees) - 40, int(10 * cone_degrees) + 40, 2)) + list(range(300, 1500, 37)):
        for azimuth in range(0, 360, 3):
            d = unit(zenith10 / 10, azimuth)
            pairs = [pair for pair in same_bank_pairs(d, config) if pair[0] == kind]
            if not pairs:
                continue
            block = model.Ophelia(2, writes, revision="eco1").run([model.start_beat(0), model.hit_beat(d, 1000, 0),
                                                                   model.end_beat()])
            peaks = tuple(bin_number for _, bin_number in block.events[0]["peaks"])
            if peaks in peaks_seen or not any(first in peaks or second in peaks for _, first, second in pairs):
                continue
            peaks_seen.add(peaks)
            chosen.append(d)
            if len(chosen) == count:
                return chosen
    raise SystemExit(f"eco1: only {len(chosen)} hits with a {kind} pair among the peaks")


def merge_case():
    # with a zero cone sine both samples of every lane cycle fall in one bin and merge
    case = Case("eco1_merge", [model.cone_write(1024, 0)])
    config = model.Config(case.writes)
    number = 0xE00
    for bank in range(8):
        for half in (0, 1):
            case.event(number, [bin_hit(bank, 20 + 2 * bank, half, 300 + 41 * (2 * bank + half), config)])
            number += 1

    # 64 hits in one event, which the bench times for the intake rate
    rng = random.Random(47)
    case.event(number, [(workload.q10(workload.isotropic(rng)), 200 + 13 * i, 0) for i in range(64)])
    return case


def pair_case(name, kind, number):
    case = Case(name)
    hits = [(d, 1000 - 60 * index, 0) for index, d in enumerate(pair_hits(kind, case.writes, 4, 42.0))]
    for index, hit in enumerate(hits):
        case.event(number + index, [hit])
    case.event(number + len(hits), hits)
    return case


def merge_saturate_case():
    case = Case("eco1_merge_saturate", [model.cone_write(1024, 0)])
    first = unit(63.0, 200.0)
    second = unit(101.0, 20.0)
    third = unit(150.0, 300.0)

    # merged weights of 4,096 and more need the weight's top bit
    case.event(0xE20, [(first, 2048, 0)])
    case.event(0xE21, [(second, 3000, 0)])
    case.event(0xE22, [(third, 4095, 0), (first, 2100, 0)])

    # 64 x 937 = 59,968, and the first merged 8,190 of the next hit saturates the bin
    case.event(0xE23, [(first, 937, 0), (first, 4095, 0), (second, 1000, 0)])

    # 64 x 1,000 = 64,000 stays below the limit and the next merged 2,000 goes over
    case.event(0xE24, [(second, 1000, 0), (second, 1000, 0), (third, 1023, 0), (third, 1, 0)])
    return case


def merge_forward_case():
    writes = [cone(10.0)]
    case = Case("eco1_merge_forward", writes)
    # merged updates followed by the other half of their word are found only near a pole
    near_pole = [unit(zenith10 / 10, azimuth) for zenith10 in range(0, 200, 3) for azimuth in range(0, 360, 7)]
    chosen, missing = forwarding_hits(writes, lane_counts=(2,), revision="eco1", types=MERGED_TYPES,
                                      candidates=near_pole)
    if missing:
        raise SystemExit(f"eco1_merge_forward: hazards not covered {missing}")
    for index, d in enumerate(chosen):
        case.event(0xE30 + index, [(d, 1000 - 37 * index, 0)])
    case.event(0xE40, [(d, 400 + 50 * index, 0) for index, d in enumerate(chosen)])
    return case


def eco1_cases():
    return [
        merge_case(),
        pair_case("eco1_half", "half", 0xE50),
        pair_case("eco1_word", "word", 0xE60),
        merge_saturate_case(),
        merge_forward_case(),
    ]


# ECO 2 cases

def larger_charges(event_list, factor):
    return [(number, [(d, min(4095, factor * q), t) for d, q, t in hits]) for number, hits in event_list]


def clip_zero_case():
    case = Case("eco2_clip_zero", [model.clip_write(0)])
    for number, hits in workload.events(seed=53, count=2, hits=96):
        case.event(number, hits)
    case.event(0xF02, [(unit(63.0, 200.0), 4095, 0)])
    return case


def clip_full_case():
    # the unused bits are written too, and 4,095 must clip nothing
    case = Case("eco2_clip_full", [model.clip_write(0xFFFFFFFF)])
    probe = unit(70.0, 130.0)
    case.event(0xF10, [(probe, 4095, 0)])
    case.event(0xF11, [(probe, 4094, 0)])
    for number, hits in larger_charges(workload.events(seed=59, count=1, hits=96), 8):
        case.event(number, hits)
    return case


def clip_mid_case():
    case = Case("eco2_clip_mid", [model.clip_write(1000)])
    for number, hits in larger_charges(workload.events(seed=61, count=2, hits=128), 4):
        case.event(number, hits)

    # charges on both sides of the clip, on one direction
    probe = unit(70.0, 130.0)
    for index, q in enumerate((999, 1000, 1001, 4095)):
        case.event(0xF20 + index, [(probe, q, 0)])
    return case


def eco2_cases():
    return [clip_zero_case(), clip_full_case(), clip_mid_case()]


# files

def write_lines(path, comment, lines):
    with open(path, "w") as file:
        file.write(f"// {comment}\n")
        for line in lines:
            file.write(line + "\n")


def write_case(directory, case, block):
    base = os.path.join(directory, case.name)
    write_lines(base + ".hits", f"{case.name}: beat count, then hit_data beats",
                [f"{len(case.beats):016x}"] + [f"{beat:016x}" for beat in case.beats])
    write_lines(base + ".cfg", f"{case.name}: write count, then {{addr, data}}",
                [f"{len(case.writes):011x}"] + [f"{address:03x}{data:08x}" for address, data in case.writes])
    write_lines(base + ".res", f"{case.name}: beat count, then res_data beats",
                [f"{len(block.results):016x}"] + [f"{beat:016x}" for beat in block.results])
    write_counts(directory, case.name, block)


def write_counts(directory, name, block):
    revision = "" if block.revision == "base" else f", revision {block.revision}"
    write_lines(os.path.join(directory, name + ".cnt"),
                f"{name}: EVENTS HITS DROPPED OUTWIN STALLS at LANES {block.lanes}{revision}",
                [f"{value:08x}" for value in block.counter_values()])


# report

SHOWN = [
    ("d1_same", "d1 same"), ("d1_other", "d1 other"), ("d2_same", "d2 same"), ("d2_other", "d2 other"),
    ("d3_same", "d3 same"), ("d3_other", "d3 other"), ("cross_event_bin", "next event"),
    ("last_word0", "last in word 0"),
]


def describe(case, block):
    stats = block.stats
    counters = dict(zip(("events", "hits", "dropped", "outwin", "stalls"), block.counter_values()))
    lines = [f"{case.name}: {len(case.beats)} beats, {len(case.writes)} writes, {len(block.results)} results, "
             + ", ".join(f"{key} {value}" for key, value in counters.items())]

    inwin = [sum(1 for hit in event["hits"] if hit.inwin) for event in block.events]
    lines.append(f"  in-window hits per event: {inwin}")

    forwarding = []
    for key, label in SHOWN:
        if stats[key]:
            forwarding.append(f"{label} {stats[key]} ({stats[key + '_seen']} in peaks)")
    if forwarding:
        lines.append("  same word in a bank: " + ", ".join(forwarding))

    cycles = stats["lane_cycles"]
    if cycles:
        lines.append(f"  lane cycles {cycles}, with a stall {stats['stall_lane_cycles']}, "
                     f"with two samples in one bin {stats['same_bin_lane_cycles']}, "
                     f"hits in one bank {stats['one_bank_hits']}")

    other = [f"a_z clamps {stats['az_clamp']}", f"saturated bins {stats['saturated_bins']} "
             f"({stats['saturated_peaks']} in peaks)"]
    drops = [f"{label} {stats[key]}" for key, label in (
        ("drop_outside", "hit outside"), ("drop_overflow", "hit past 512"), ("drop_start", "start inside"),
        ("drop_end", "end outside"), ("drop_reserved", "reserved")) if stats[key]]
    if drops:
        other.append("drops: " + ", ".join(drops))
    lines.append("  " + ", ".join(other))
    return "\n".join(lines)


# revisions

def without_clip(writes):
    return [(address, data) for address, data in writes if address != model.CLIP]


def write_eco1(directory):
    """ECO 1 keeps every base case's beats and results, so only their counters are written, as eco1_NAME.cnt."""
    for case in all_cases():
        base = model.Ophelia(2, case.writes).run(case.beats)
        block = model.Ophelia(2, case.writes, revision="eco1").run(case.beats)
        if block.results != base.results or block.counter_values()[:4] != base.counter_values()[:4]:
            raise SystemExit(f"eco1: {case.name} differs from the base revision beyond STALLS")
        write_counts(directory, "eco1_" + case.name, block)
        print(f"{case.name}: STALLS {base.counter_values()[4]} in the base, {block.counter_values()[4]} in ECO 1")

    taken = {"eco1_" + case.name for case in all_cases()} & {case.name for case in eco1_cases()}
    if taken:
        raise SystemExit(f"eco1: cases named like the base cases' counters {sorted(taken)}")
    for case in eco1_cases():
        block = model.Ophelia(2, case.writes, revision="eco1").run(case.beats)
        base = model.Ophelia(2, case.writes).run(case.beats)
        if block.results != base.results:
            raise SystemExit(f"eco1: {case.name} results differ from the base revision's")
        write_case(directory, case, block)
        print(describe(case, block))
        print(f"  STALLS {base.counter_values()[4]} in the base, merged updates {block.stats['merged_updates']}")


def write_eco2(directory):
    """At its reset clip ECO 2 is ECO 1, so the ECO 2 bench plays the ECO 1 files and only the clip cases are new."""
    for case in all_cases() + eco1_cases():
        merging = model.Ophelia(2, case.writes, revision="eco1").run(case.beats)
        block = model.Ophelia(2, case.writes, revision="eco2").run(case.beats)
        if (block.results, block.counter_values()) != (merging.results, merging.counter_values()):
            raise SystemExit(f"eco2: {case.name} differs from ECO 1 at the reset clip")

    empty = [model.result_beat(index, 0, 0, 0, 0) for index in range(4)]
    for case in eco2_cases():
        block = model.Ophelia(2, case.writes, revision="eco2").run(case.beats)
        merging = model.Ophelia(2, without_clip(case.writes), revision="eco1").run(case.beats)
        clip = model.Config(case.writes, revision="eco2").clip
        if clip == 4095 and block.results != merging.results:
            raise SystemExit(f"eco2: {case.name} is clipped at 4,095")
        if clip == 0 and any(beat & ~0x7F != empty[index % 4] for index, beat in enumerate(block.results)):
            raise SystemExit(f"eco2: {case.name} maps charge at a clip of 0")
        if block.counter_values() != merging.counter_values():
            raise SystemExit(f"eco2: {case.name} counters depend on the clip")
        write_case(directory, case, block)
        print(describe(case, block))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", nargs="?", type=int, default=4, help="LANES of the RTL (2 to 4)")
    parser.add_argument("--revision", choices=tuple(model.REVISIONS), default="base",
                        help="base writes NAME.*, eco1 writes eco1_*, eco2 writes eco2_*")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()
    if arguments.revision != "base" and arguments.lanes != 2:
        parser.error("the ECO revisions are defined at two lanes")

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.revision == "eco1":
        write_eco1(arguments.out)
        return
    if arguments.revision == "eco2":
        write_eco2(arguments.out)
        return
    for case in all_cases():
        block = model.Ophelia(arguments.lanes, case.writes).run(case.beats)
        write_case(arguments.out, case, block)
        print(describe(case, block))


if __name__ == "__main__":
    main()
