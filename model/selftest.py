#!/usr/bin/env python3
"""Checks of the reference model: hand-worked values, invariants and case sensitivity."""

import contextlib
import math
import random
import sys

import cases
import ophelia_model as model
import tables
import workload

failures = []


def check(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'}  {name}" + (f"  ({detail})" if detail and not condition else ""))
    if not condition:
        failures.append(name)


def run(beats, lanes=4, writes=()):
    return model.Ophelia(lanes, writes).run(beats)


def one_event(number, hits, lanes=4, writes=()):
    beats = [model.start_beat(number)] + [model.hit_beat(d, q, t) for d, q, t in hits] + [model.end_beat()]
    return run(beats, lanes, writes)


# hand-worked values

def hand_values():
    point = [model.cone_write(1024, 0)]

    # +z: a_z = 1,024 clamps into zenith bin 63, and the CORDIC of (0, 0) ends at 18,162 (bin 35)
    block = one_event(1, [((0, 0, 1024), 100, 0)], writes=point)
    fields = model.result_fields(block.results[0])
    check("+z hit with cone sine 0 lands in bin 63 * 128 + 35", (fields["bin"], fields["count"]) == (8099, 6400),
          fields)

    # 45 degrees zenith, 30 degrees azimuth: zb = (724 + 1024) >> 5 = 54, ab = floor(128 * 30 / 360) = 10
    block = one_event(2, [((627, 362, 724), 7, 0)], writes=point)
    check("tilted hit with cone sine 0 lands in bin 54 * 128 + 10", model.result_fields(block.results[0])["bin"] == 6922)

    # reset cone (761, 685) on +z: w = (0, 1024, 0), s = 2^20, R0[64] = 65281, t3 = 131582, r1 = 65535, k = 684
    check("reciprocal square root seed and Newton step on +z",
          (model.rsqrt_seed(1 << 20), model.newton_step(1 << 20, 65281)) == (65281, 65535))
    check("basis of +z at the reset cone", model.basis((0, 0, 1024), 761, 685)
          == ((0, 0, 761), (0, 684, 0), (-684, 0, 0)))

    # (627, 362, 724): m = y, w = (-724, 0, 627), s = 917,305, R0[55] = 70376, t3 = 130496, r1 = 70066, k = 732
    check("Newton step on a tilted hit", model.newton_step(917305, 70376) == 70066)
    check("basis of a tilted hit at the reset cone", model.basis((627, 362, 724), 761, 685)
          == ((465, 269, 538), (-518, 0, 448), (158, -641, 183)))

    block = one_event(5, [])
    expected = [0x0000000000000005, 0x0008000000000005, 0x0010000000000005, 0x0018000000000005]
    check("empty event gives bins 0 to 3 with count 0", block.results == expected,
          [hex(beat) for beat in block.results])

    check("saturating add stops at 65,535", model.add_half(0x0001FFFE, 0, 5) == (0x0001FFFF, True))
    check("saturating add of the upper half", model.add_half(0xFFFF0003, 1, 1) == (0xFFFF0003, True))
    check("add below the limit", model.add_half(0x00010002, 1, 3) == (0x00040002, False))
    block = one_event(6, [((0, 0, 1024), 4095, 0)] * 3, writes=point)
    check("three hits of 64 x 4,095 saturate the bin", model.result_fields(block.results[0])["count"] == 65535)

    block = run([model.start_beat(9), model.hit_beat((0, 0, 1024), 10, 0), model.start_beat(77), model.end_beat()])
    check("start marker inside an event is dropped", block.counter_values()[:3] == [1, 1, 1]
          and all(beat & 0x7F == 9 for beat in block.results))

    block = one_event(3, [((0, 0, 1024), 10, 0)] * 513)
    check("513th hit is dropped", block.counter_values()[:3] == [1, 512, 1])

    block = run([model.end_beat(), model.hit_beat((0, 0, 1024), 1, 0), model.reserved_beat(),
                 model.start_beat(4), model.reserved_beat(), model.end_beat()])
    check("end and hit outside an event and reserved beats are dropped", block.counter_values()[:3] == [1, 0, 4])

    block = one_event(8, [((0, 0, 1024), 1, -3), ((0, 0, 1024), 1, 4), ((0, 0, 1024), 1, 5)],
                      writes=[model.window_write(-2, 4)])
    check("window bounds are inclusive", block.counter_values()[1:4] == [3, 0, 2])

    check("lane schedule at 3 lanes ends with sample 63 alone", model.lane_groups(3)[-1] == [63]
          and len(model.lane_groups(3)) == 22)

    updates = [model.Update(lane, lane, 0, bank, 0, 0, 1) for lane, bank in enumerate((2, 2, 5, 2))]
    rounds = model.crossbar_rounds(updates)
    check("crossbar serves the lowest lane first", [sorted((b, u.lane) for b, u in r.items()) for r in rounds]
          == [[(2, 0), (5, 2)], [(2, 1)], [(2, 3)]])
    check("three updates in one bank stall two cycles", model.stall_cycles(updates) == 2)

    shifts = [model.kernel_shift(e, 64) for e in (0, 7, 8, 15, 16, 31, 32, 63, 64)]
    check("kernel weights at W = 64", shifts == [3, 3, 2, 2, 1, 1, 0, 0, None], shifts)
    check("best angle ties go to the lower j", model.best_angle([0, 5, 5, 3] + [0] * 12) == 1)

    check("peak axis of bin 0", model.peak_axis(0) == (180, 4, -1008), model.peak_axis(0))

    # c = 784 against the reset trial cosines 849, 839, ..., 672 and W = 64
    hit = model.Hit((0, 0, 1024), 100, 0, True)
    scores = model.likelihoods([hit], [56 * 128], model.Config())[0]
    expected = [0, 100, 100, 100, 200, 400, 800, 400, 200, 100, 100, 100, 0, 0, 0, 0]
    check("likelihoods of one hit on bin 56 * 128", scores == expected, scores)

    beat = model.result_beat(0x1ABC, 0xBEEF, 0xA, 0x123456, 0x1FF)
    check("result beat layout", beat == 0xD5E5F77D091A2B7F, hex(beat))

    check("register reset values", (tables.CONE_COS, tables.CONE_SIN, tables.TRIAL_COS[0], tables.TRIAL_COS[15])
          == (761, 685, 849, 672))


# invariants

def invariants():
    config = model.Config()
    rng = random.Random(5)
    worst = 0.0
    worst_dot = 0
    for _ in range(300):
        d = workload.q10(workload.isotropic(rng))
        big_d, u, v = model.basis(d, config.cone_cos, config.cone_sin)
        worst_dot = max(worst_dot, abs(sum(a * b for a, b in zip(u, d))) >> 10, abs(sum(a * b for a, b in zip(v, d))) >> 10)
        for k in range(0, 64, 3):
            a = model.sample_axis(big_d, u, v, k)
            worst = max(worst, abs(math.sqrt(sum(c * c for c in a)) / 1024 - 1))
    check("|a| within 1% of 1.0 for unit inputs", worst < 0.01, worst)
    check("u and v perpendicular to d", worst_dot <= 4, worst_dot)

    errors = []
    for i in range(32, 128):
        for sc in (i << 14, (i << 14) + 16383):
            r1 = model.newton_step(sc, model.rsqrt_seed(sc))
            t3 = 196608 - ((sc * ((model.rsqrt_seed(sc) ** 2) >> 16)) >> 20)
            errors.append((abs(r1 / (65536 / math.sqrt(sc / 2 ** 20)) - 1), t3))
    check("reciprocal square root within 0.1% over the clamped range", max(e for e, _ in errors) < 0.001,
          max(e for e, _ in errors))
    check("Newton step stays unsigned", min(t3 for _, t3 in errors) > 0)

    worst_bins = 0
    for _ in range(2000):
        angle = rng.uniform(0, 2 * math.pi)
        radius = rng.uniform(20, 32767)
        ax, ay = round(radius * math.cos(angle)), round(radius * math.sin(angle))
        exact = (math.atan2(ay, ax) / (2 * math.pi) * 128) % 128
        ab = model.cordic_azimuth(ax, ay)
        worst_bins = max(worst_bins, min(abs(ab + 0.5 - exact), 128 - abs(ab + 0.5 - exact)))
    check("CORDIC azimuth bin within half a bin of atan2", worst_bins < 0.55, worst_bins)

    places = model.bin_places()
    check("fold is one to one over 8,192 bins", len(places) == 8192 and all(
        bank < 8 and word < 512 and half < 2 for bank, word, half in places))

    for lanes in (2, 3, 4):
        samples = sorted(k for group in model.lane_groups(lanes) for k in group)
        check(f"every sample taken once at {lanes} lanes", samples == list(range(64)))


# the cases against faults they are meant to find

class StaleForwarding(model.Ophelia):
    """Reads the macro instead of forwarding, for one distance and one half."""

    def __init__(self, lanes, writes, distance, half):
        super().__init__(lanes, writes)
        self.distance = distance
        self.half = half

    def write_banks(self, timeline):
        written = {}
        for t, cycle in enumerate(timeline):
            for bank, update in cycle.items():
                memory = self.banks[bank]
                value = memory[update.word]
                for distance in (1, 2):
                    earlier = written.get((t - distance, bank))
                    if earlier and earlier[0] == update.word:
                        same = earlier[1] == update.half
                        if distance == self.distance and same == (self.half == "same"):
                            value = earlier[2]
                        break
                written[(t, bank)] = (update.word, update.half, memory[update.word])
                memory[update.word], _ = model.add_half(value, update.half, update.weight)


class LastingHistory(model.Ophelia):
    """Keeps each bank's last written word into the next event."""

    def __init__(self, lanes, writes):
        super().__init__(lanes, writes)
        self.kept = {}
        self.latest = {}

    def write_banks(self, timeline):
        for cycle in timeline:
            for bank, update in cycle.items():
                memory = self.banks[bank]
                value = memory[update.word]
                kept = self.kept.pop(bank, None)
                if kept and kept[0] == update.word:
                    value = kept[1]
                memory[update.word], _ = model.add_half(value, update.half, update.weight)
                self.latest[bank] = (update.word, memory[update.word])

    def finish(self):
        super().finish()
        self.kept = dict(self.latest)
        self.latest = {}


class EarlyScan(model.Ophelia):
    """Starts the scan before the last write, so a last update in word 0 is lost."""

    def write_banks(self, timeline):
        self.before = {bank: (update.word, self.banks[bank][update.word]) for bank, update in timeline[-1].items()}
        super().write_banks(timeline)

    def finish(self):
        if self.last_cycle is not None:
            for bank, (word, value) in self.before.items():
                if word == 0:
                    self.banks[bank][0] = value
        super().finish()


@contextlib.contextmanager
def patched(owner, name, replacement):
    original = getattr(owner, name)
    setattr(owner, name, replacement)
    try:
        yield
    finally:
        setattr(owner, name, original)


def sensitivity():
    rounds = model.crossbar_rounds
    built = {case.name: case for case in cases.all_cases()}

    reference = {(name, lanes): model.Ophelia(lanes, case.writes).run(case.beats).results
                 for name, case in built.items() if name not in ("workload", "backpressure", "reset")
                 for lanes in (2, 3, 4)}

    def differs(name, lanes, make=model.Ophelia):
        case = built[name]
        return make(lanes, case.writes).run(case.beats).results != reference[(name, lanes)]

    for lanes in (2, 3, 4):
        for distance in (1, 2):
            for half in ("same", "other"):
                check(f"forward finds stale data at distance {distance}, {half} half, {lanes} lanes",
                      differs("forward", lanes, lambda l, w: StaleForwarding(l, w, distance, half)))
        check(f"forward finds a history entry that outlives its event, {lanes} lanes",
              differs("forward", lanes, LastingHistory))
        check(f"forward finds a scan that starts before the last write, {lanes} lanes",
              differs("forward", lanes, EarlyScan))

        with patched(model, "zenith_bin", lambda az: ((az + 1024) >> 5) & 63):
            check(f"poles finds a missing a_z clamp, {lanes} lanes", differs("poles", lanes))
        with patched(model, "add_half", lambda value, half, weight: (
                (value + (weight << (16 * half))) & 0xFFFFFFFF if half else
                (value & 0xFFFF0000) | ((value + weight) & 0xFFFF), False)):
            check(f"saturate finds a wrapping bin, {lanes} lanes", differs("saturate", lanes))
        with patched(model, "crossbar_rounds", lambda updates: rounds(updates)[:1]):
            check(f"onebank finds lost crossbar losers, {lanes} lanes", differs("onebank", lanes))

    with patched(model, "MAX_HITS", 513):
        check("framing finds a 513th hit stored", differs("framing", 4))
    with patched(model.Config, "in_window", lambda self, t: self.win_lo < t <= self.win_hi):
        check("window finds an open lower bound", differs("window", 4))
    with patched(model.Config, "in_window", lambda self, t: self.win_lo <= t < self.win_hi):
        check("window finds an open upper bound", differs("window", 4))


# the revisions

def revision_values():
    point = [model.cone_write(1024, 0)]
    hits = [((0, 0, 1024), 100, 0)]
    base = one_event(1, hits, lanes=2, writes=point)
    merged = model.Ophelia(2, point, revision="eco1").run(base_beats(1, hits))
    check("ECO 1 merges every lane cycle of a hit at cone sine 0 and does not stall",
          merged.counter_values()[4] == 0 and base.counter_values()[4] == 32 and merged.results == base.results,
          (merged.counter_values(), base.counter_values()))

    updates = [model.Update(0, 0, 5, 3, 7, 1, 4095), model.Update(1, 1, 5, 3, 7, 1, 4095)]
    check("two updates of one bin merge into 8,190", model.merge_updates(updates)
          == [model.Update(0, 0, 5, 3, 7, 1, 8190, True)])
    other_half = [model.Update(0, 0, 5, 3, 7, 1, 9), model.Update(1, 1, 4, 3, 7, 0, 9)]
    other_word = [model.Update(0, 0, 5, 3, 7, 1, 9), model.Update(1, 1, 21, 3, 8, 1, 9)]
    check("updates of other halves or other words do not merge",
          model.merge_updates(other_half) == other_half and model.merge_updates(other_word) == other_word)
    check("a merged 8,190 saturates a bin of 60,000", model.add_half(60000, 0, 8190) == (65535, True))

    check("revision numbers of ID", model.REVISIONS == {"base": 1, "eco1": 2, "eco2": 3})
    for revision in ("eco1", "eco2"):
        try:
            model.Ophelia(4, revision=revision)
            refused = False
        except ValueError:
            refused = True
        check(f"{revision} is refused at four lanes", refused)

    config = model.Config(revision="eco2")
    check("CLIP resets to 4,095", config.clip == 4095 and config.charge(4095) == 4095)
    config.write(model.CLIP, 0xFFFFF3E8)
    check("CLIP keeps bits 11:0", config.clip == 1000 and config.charge(1001) == 1000 and config.charge(999) == 999)
    try:
        model.Config([model.clip_write(1000)], revision="eco1")
        refused = False
    except ValueError:
        refused = True
    check("CLIP is not a configuration register before ECO 2", refused)

    # c = 784 against the trials gives weights 1 to 8, so a hit of 3,000 adds 8,000 at the clip of 1,000
    hit = model.Hit((0, 0, 1024), 3000, 0, True)
    scores = model.likelihoods([hit], [56 * 128], model.Config([model.clip_write(1000)], revision="eco2"))[0]
    check("likelihoods use the clipped charge", max(scores) == 8000, scores)

    clipped = model.Ophelia(2, point + [model.clip_write(1000)], revision="eco2").run(base_beats(2, [((0, 0, 1024), 3000, 0)]))
    check("a hit of 3,000 at the clip of 1,000 counts 64,000", model.result_fields(clipped.results[0])["count"] == 64000)
    empty = model.Ophelia(2, [model.clip_write(0)], revision="eco2").run(base_beats(5, [((0, 0, 1024), 4095, 0)]))
    check("a clip of 0 gives the empty event's beats", empty.results == one_event(5, []).results)


def base_beats(number, hits):
    return [model.start_beat(number)] + [model.hit_beat(d, q, t) for d, q, t in hits] + [model.end_beat()]


class StaleMergedForwarding(model.Ophelia):
    """Reads the macro instead of forwarding from a merged update, for one distance and one half."""

    def __init__(self, writes, distance, half):
        super().__init__(2, writes, revision="eco1")
        self.distance = distance
        self.half = half

    def write_banks(self, timeline):
        written = {}
        for t, cycle in enumerate(timeline):
            for bank, update in cycle.items():
                memory = self.banks[bank]
                value = memory[update.word]
                for distance in (1, 2):
                    earlier = written.get((t - distance, bank))
                    if earlier and earlier[0] == update.word:
                        same = earlier[1] == update.half
                        if earlier[3] and distance == self.distance and same == (self.half == "same"):
                            value = earlier[2]
                        break
                written[(t, bank)] = (update.word, update.half, memory[update.word], update.merged)
                memory[update.word], _ = model.add_half(value, update.half, update.weight)


class UnclippedLanes(model.Ophelia):
    """Clips the charge in the refinement only."""

    def transform(self, hit):
        clip = self.config.clip
        self.config.clip = 4095
        super().transform(hit)
        self.config.clip = clip


def merge_on(key):
    def merge(updates):
        merged = {}
        for update in updates:
            place = key(update)
            if place in merged:
                merged[place] = merged[place]._replace(weight=merged[place].weight + update.weight, merged=True)
            else:
                merged[place] = update
        return list(merged.values())
    return merge


def revision_sensitivity():
    built = {case.name: case for case in cases.eco1_cases() + cases.eco2_cases()}
    revision = {name: "eco2" if name.startswith("eco2") else "eco1" for name in built}
    merging = model.merge_updates

    def outcome(name, make=None):
        case = built[name]
        if make is None:
            block = model.Ophelia(2, case.writes, revision=revision[name])
        else:
            block = make(case.writes)
        block.run(case.beats)
        return block.results, block.counter_values()

    reference = {name: outcome(name) for name in built}

    def results_differ(name, make=None):
        return outcome(name, make)[0] != reference[name][0]

    def stalls_differ(name, make=None):
        return outcome(name, make)[1][4] != reference[name][1][4]

    with patched(model, "merge_updates", lambda updates: updates):
        check("eco1_merge finds a same-bin pair that stalls", stalls_differ("eco1_merge"))
    with patched(model, "merge_updates", merge_on(lambda update: (update.bank, update.word))):
        check("eco1_half finds a pair of two halves merged into one", results_differ("eco1_half"))
        check("eco1_half finds a pair of two halves that does not stall", stalls_differ("eco1_half"))
    with patched(model, "merge_updates", merge_on(lambda update: (update.bank, update.half))):
        check("eco1_word finds a pair of two words merged into one", results_differ("eco1_word"))
        check("eco1_word finds a pair of two words that does not stall", stalls_differ("eco1_word"))
    with patched(model, "merge_updates", lambda updates: [update._replace(weight=update.weight & 0xFFF)
                                                          for update in merging(updates)]):
        check("eco1_merge_saturate finds a merged weight cut to 12 bits", results_differ("eco1_merge_saturate"))
    with patched(model, "merge_updates", lambda updates: [update._replace(weight=update.weight // 2 if update.merged
                                                                          else update.weight)
                                                          for update in merging(updates)]):
        check("eco1_merge finds a merged update that adds one charge", results_differ("eco1_merge"))
    with patched(model, "add_half", lambda value, half, weight: (
            (value + (weight << (16 * half))) & 0xFFFFFFFF if half else
            (value & 0xFFFF0000) | ((value + weight) & 0xFFFF), False)):
        check("eco1_merge_saturate finds a wrapping bin", results_differ("eco1_merge_saturate"))
    for distance in (1, 2):
        for half in ("same", "other"):
            check(f"eco1_merge_forward finds stale data after a merged update at distance {distance}, {half} half",
                  results_differ("eco1_merge_forward", lambda writes: StaleMergedForwarding(writes, distance, half)))

    with patched(model.Config, "charge", lambda self, q: q):
        for name in ("eco2_clip_zero", "eco2_clip_mid"):
            check(f"{name} finds a missing clip", results_differ(name))
    with patched(model.Config, "charge", lambda self, q: min(q, self.clip - 1) if q >= self.clip else q):
        for name in ("eco2_clip_full", "eco2_clip_mid"):
            check(f"{name} finds a clip one below the register", results_differ(name))
    check("eco2_clip_mid finds a clip in the refinement only",
          results_differ("eco2_clip_mid", lambda writes: UnclippedLanes(2, writes, revision="eco2")))
    likelihoods = model.likelihoods

    def unclipped_likelihoods(hits, bins, config):
        clip = config.clip
        config.clip = 4095
        scores = likelihoods(hits, bins, config)
        config.clip = clip
        return scores

    with patched(model, "likelihoods", unclipped_likelihoods):
        check("eco2_clip_mid finds a clip at the lanes only", results_differ("eco2_clip_mid"))
    write = model.Config.write

    def narrow_clip(self, address, data):
        write(self, address, data & 0x7FF if address == model.CLIP else data)

    with patched(model.Config, "write", narrow_clip):
        check("eco2_clip_full finds a clip register of 11 bits", results_differ("eco2_clip_full"))


def main():
    hand_values()
    invariants()
    sensitivity()
    revision_values()
    revision_sensitivity()
    print()
    if failures:
        print(f"{len(failures)} check(s) failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
