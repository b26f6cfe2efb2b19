#!/usr/bin/env python3
"""Bit-exact reference model of the Ophelia-RFIT ring fitter."""

from collections import Counter, namedtuple

import tables

HIT, START, END, RESERVED = 0, 1, 2, 3
MAX_HITS = 512
SAMPLES = 64
BANKS = 8
WORDS = 512
BIN_MAX = 65535
ACCUMULATOR_MASK = (1 << 24) - 1

# revisions and their ID[15:8]
REVISIONS = {"base": 1, "eco1": 2, "eco2": 3}

CONE = 0x010
WINDOW = 0x014
KERNEL = 0x018
CLIP = 0x01C
TRIAL = 0x040

Hit = namedtuple("Hit", "d q t inwin")
Update = namedtuple("Update", "lane sample bin bank word half weight merged", defaults=(False,))


# integer arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def sat(x, bits):
    return clamp(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# stream beats

def hit_beat(d, q, t):
    dx, dy, dz = d
    return ((dx & 0xFFF) << 46 | (dy & 0xFFF) << 34 | (dz & 0xFFF) << 22
            | (q & 0xFFF) << 10 | (t & 0x3FF))


def start_beat(number):
    return START << 62 | (number & 0xFFFFFFFF)


def end_beat():
    return END << 62


def reserved_beat(payload=0):
    return RESERVED << 62 | (payload & ((1 << 62) - 1))


def beat_kind(beat):
    return beat >> 62


def hit_fields(beat):
    d = (signed(beat >> 46, 12), signed(beat >> 34, 12), signed(beat >> 22, 12))
    return d, (beat >> 10) & 0xFFF, signed(beat, 10)


# configuration registers

class Config:
    def __init__(self, writes=(), revision="base"):
        self.revision = revision
        self.clip = tables.CLIP
        self.cone_cos = tables.CONE_COS
        self.cone_sin = tables.CONE_SIN
        self.win_lo = tables.WINDOW_LO
        self.win_hi = tables.WINDOW_HI
        self.kernel = tables.KERNEL_WIDTH
        self.trials = list(tables.TRIAL_COS)
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        if address == CONE:
            self.cone_cos = signed(data, 12)
            self.cone_sin = signed(data >> 16, 12)
        elif address == WINDOW:
            self.win_lo = signed(data, 10)
            self.win_hi = signed(data >> 16, 10)
        elif address == KERNEL:
            self.kernel = data & 0xFFF
        elif TRIAL <= address < TRIAL + 64 and address % 4 == 0:
            self.trials[(address - TRIAL) // 4] = signed(data, 12)
        elif address == CLIP and self.revision == "eco2":
            self.clip = data & 0xFFF
        else:
            raise ValueError(f"not a configuration register: {address:#05x}")

    def in_window(self, t):
        return self.win_lo <= t <= self.win_hi

    def charge(self, q):
        return min(q, self.clip)


def cone_write(cone_cos, cone_sin):
    return CONE, (cone_sin & 0xFFF) << 16 | (cone_cos & 0xFFF)


def window_write(win_lo, win_hi):
    return WINDOW, (win_hi & 0x3FF) << 16 | (win_lo & 0x3FF)


def kernel_write(width):
    return KERNEL, width & 0xFFF


def trial_write(j, cosine):
    return TRIAL + 4 * j, cosine & 0xFFF


def clip_write(clip):
    return CLIP, clip


# basis of a hit

def smallest_axis(d):
    m = 0
    for i in (1, 2):
        if abs(d[i]) < abs(d[m]):
            m = i
    return m


def cross_axis(d, m):
    dx, dy, dz = d
    if m == 0:
        return 0, dz, -dy
    if m == 1:
        return -dz, 0, dx
    return dy, -dx, 0


def clamped_norm(w):
    s = w[0] * w[0] + w[1] * w[1] + w[2] * w[2]
    return clamp(s, 1 << 19, (1 << 21) - 1)


def rsqrt_seed(sc):
    return tables.RSQRT[sc >> 14]


def newton_step(sc, r0):
    t1 = (r0 * r0) >> 16
    t2 = (sc * t1) >> 20
    t3 = 196608 - t2
    return (r0 * t3) >> 17


def basis(d, cone_cos, cone_sin):
    w = cross_axis(d, smallest_axis(d))
    sc = clamped_norm(w)
    r1 = newton_step(sc, rsqrt_seed(sc))
    k = (cone_sin * r1) >> 16
    u = tuple(sat((k * wi) >> 10, 14) for wi in w)

    dx, dy, dz = d
    ux, uy, uz = u
    v = (sat((dy * uz - dz * uy) >> 10, 14),
         sat((dz * ux - dx * uz) >> 10, 14),
         sat((dx * uy - dy * ux) >> 10, 14))

    big_d = tuple(sat((cone_cos * di) >> 10, 13) for di in d)
    return big_d, u, v


# samples and bins

def lane_groups(lanes):
    cycles = -(-SAMPLES // lanes)
    return [[lanes * n + lane for lane in range(lanes) if lanes * n + lane < SAMPLES]
            for n in range(cycles)]


def sample_axis(big_d, u, v, k):
    ck = tables.SAMPLE_COS[k]
    sk = tables.SAMPLE_SIN[k]
    return tuple(big_d[i] + ((ck * u[i] + sk * v[i]) >> 10) for i in range(3))


def zenith_bin(az):
    return (clamp(az, -1024, 1023) + 1024) >> 5


def cordic_azimuth(ax, ay):
    x = sat(ax, 16)
    y = sat(ay, 16)
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0

    for n, angle in enumerate(tables.CORDIC_ATAN):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
        x = signed(x, 19)
        y = signed(y, 19)

    return (z % 65536) >> 9


def bin_index(zb, ab):
    return zb * 128 + ab


def fold(zb, ab):
    bank = (ab + 3 * zb) & 7
    word = (zb << 3) | (ab >> 4)
    half = (ab >> 3) & 1
    return bank, word, half


def bin_places(fold_function=fold):
    """Bin of every (bank, word, half), built from the fold so that a new fold needs no second edit."""
    return {fold_function(zb, ab): bin_index(zb, ab) for zb in range(64) for ab in range(128)}


def hit_samples(d, config):
    big_d, u, v = basis(d, config.cone_cos, config.cone_sin)
    samples = []
    for k in range(SAMPLES):
        ax, ay, az = sample_axis(big_d, u, v, k)
        samples.append((zenith_bin(az), cordic_azimuth(ax, ay), az))
    return samples


# crossbar

def group_updates(samples, group, weight, fold_function=fold):
    updates = []
    for lane, k in enumerate(group):
        zb, ab, _ = samples[k]
        bank, word, half = fold_function(zb, ab)
        updates.append(Update(lane, k, bin_index(zb, ab), bank, word, half, weight))
    return updates


def merge_updates(updates):
    """ECO 1: updates of one lane cycle in one bin become one update of their summed weight."""
    merged = {}
    for update in updates:
        place = (update.bank, update.word, update.half)
        if place in merged:
            first = merged[place]
            merged[place] = first._replace(weight=first.weight + update.weight, merged=True)
        else:
            merged[place] = update
    return list(merged.values())


def crossbar_rounds(updates):
    rounds = []
    pending = list(updates)
    while pending:
        taken = {}
        waiting = []
        for update in pending:
            if update.bank in taken:
                waiting.append(update)
            else:
                taken[update.bank] = update
        rounds.append(taken)
        pending = waiting
    return rounds


def stall_cycles(updates):
    per_bank = Counter(update.bank for update in updates)
    return max(per_bank.values()) - 1 if per_bank else 0


# banks

def add_half(word_value, half, weight):
    shift = 16 * half
    count = (word_value >> shift) & 0xFFFF
    total = min(count + weight, BIN_MAX)
    return (word_value & ~(0xFFFF << shift)) | total << shift, count + weight > BIN_MAX


# peak search

def rank_key(candidate):
    count, bin_number = candidate
    return -count, bin_number


def bank_top_four(memory, bank, places):
    best = []
    for word in range(WORDS):
        for half in (0, 1):
            candidate = ((memory[word] >> (16 * half)) & 0xFFFF, places[(bank, word, half)])
            if len(best) < 4 or rank_key(candidate) < rank_key(best[-1]):
                best = sorted(best + [candidate], key=rank_key)[:4]
    return best


def peak_search(banks, places):
    candidates = []
    for bank in range(BANKS):
        candidates += bank_top_four(banks[bank], bank, places)
    return sorted(candidates, key=rank_key)[:4]


# refinement

def peak_axis(bin_number):
    zb, ab = bin_number >> 7, bin_number & 127
    zs = tables.ZENITH_SIN[zb]
    return (zs * tables.AZIMUTH_COS[ab]) >> 10, (zs * tables.AZIMUTH_SIN[ab]) >> 10, tables.ZENITH_COS[zb]


def kernel_shift(e, width):
    if e < width >> 3:
        return 3
    if e < width >> 2:
        return 2
    if e < width >> 1:
        return 1
    if e < width:
        return 0
    return None


def peak_cosine(d, axis):
    return (d[0] * axis[0] + d[1] * axis[1] + d[2] * axis[2]) >> 10


def likelihoods(hits, bins, config):
    axes = [peak_axis(bin_number) for bin_number in bins]
    scores = [[0] * 16 for _ in bins]
    for hit in hits:
        if not hit.inwin:
            continue
        for p, axis in enumerate(axes):
            c = peak_cosine(hit.d, axis)
            for j, trial in enumerate(config.trials):
                shift = kernel_shift(abs(c - trial), config.kernel)
                if shift is not None:
                    scores[p][j] = (scores[p][j] + (config.charge(hit.q) << shift)) & ACCUMULATOR_MASK
    return scores


def best_angle(scores):
    best = 0
    for j in range(1, 16):
        if scores[j] > scores[best]:
            best = j
    return best


# results

def result_beat(bin_number, count, angle, likelihood, number):
    return (bin_number << 51 | count << 35 | angle << 31
            | likelihood << 7 | (number & 0x7F))


def result_fields(beat):
    return {
        "bin": beat >> 51,
        "count": (beat >> 35) & 0xFFFF,
        "angle": (beat >> 31) & 0xF,
        "likelihood": (beat >> 7) & ACCUMULATOR_MASK,
        "event": beat & 0x7F,
    }


# block

class Ophelia:
    """Bit-exact block, from accepted beats to result beats and counters.

    Same-word distances in a bank are counted only inside one hit, because the gap
    between two hits depends on the input unit's timing.
    """

    def __init__(self, lanes=4, writes=(), fold_function=fold, revision="base"):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2 to 4")
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        if revision != "base" and lanes != 2:
            raise ValueError("the ECO revisions are defined at two lanes")
        self.revision = revision
        self.merging = revision != "base"
        self.lanes = lanes
        self.groups = lane_groups(lanes)
        self.fold_function = fold_function
        self.places = bin_places(fold_function)
        self.config = Config(writes, revision)
        self.counters = dict.fromkeys(("EVENTS", "HITS", "DROPPED", "OUTWIN", "STALLS"), 0)
        self.stats = Counter()
        self.results = []
        self.events = []
        self.open = False
        self.number = 0
        self.hits = []
        self.banks = [[0] * WORDS for _ in range(BANKS)]
        self.event_hazards = []
        self.saturated = set()
        self.first_cycle = None
        self.last_cycle = None
        self.previous_last_cycle = None

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def take(self, beat):
        kind = beat_kind(beat)
        if kind == START and not self.open:
            self.open = True
            self.number = beat & 0xFFFFFFFF
            self.hits = []
        elif kind == HIT and self.open and len(self.hits) < MAX_HITS:
            self.store(beat)
        elif kind == END and self.open:
            self.open = False
            self.count("EVENTS")
            self.finish()
        else:
            self.count("DROPPED")
            if kind == HIT:
                self.stats["drop_overflow" if self.open else "drop_outside"] += 1
            elif kind == START:
                self.stats["drop_start"] += 1
            elif kind == END:
                self.stats["drop_end"] += 1
            else:
                self.stats["drop_reserved"] += 1

    def run(self, beats):
        for beat in beats:
            self.take(beat)
        return self

    # input and lanes

    def store(self, beat):
        d, q, t = hit_fields(beat)
        hit = Hit(d, q, t, self.config.in_window(t))
        self.hits.append(hit)
        self.count("HITS")
        if not hit.inwin:
            self.count("OUTWIN")
            return
        self.transform(hit)

    def transform(self, hit):
        samples = hit_samples(hit.d, self.config)
        self.stats["az_clamp"] += sum(1 for _, _, az in samples if not -1024 <= az <= 1023)

        timeline = []
        for group in self.groups:
            updates = group_updates(samples, group, self.config.charge(hit.q), self.fold_function)
            bins = [update.bin for update in updates]
            if self.merging:
                updates = merge_updates(updates)
                self.stats["merged_updates"] += sum(update.merged for update in updates)
            rounds = crossbar_rounds(updates)
            stalls = len(rounds) - 1
            self.stats["lane_cycles"] += 1
            self.stats["stall_lane_cycles"] += stalls > 0
            self.stats["same_bin_lane_cycles"] += len(set(bins)) < len(bins)
            for _ in range(stalls):
                self.count("STALLS")
            timeline += rounds

        if len({update.bank for cycle in timeline for update in cycle.values()}) == 1:
            self.stats["one_bank_hits"] += 1
        if self.first_cycle is None:
            self.first_cycle = timeline[0]
        self.last_cycle = timeline[-1]
        self.count_forwarding(timeline)
        self.write_banks(timeline)

    def write_banks(self, timeline):
        for cycle in timeline:
            for update in cycle.values():
                memory = self.banks[update.bank]
                memory[update.word], clipped = add_half(memory[update.word], update.half, update.weight)
                if clipped:
                    self.saturated.add(update.bin)

    def count_forwarding(self, timeline):
        for t, cycle in enumerate(timeline):
            for bank, update in cycle.items():
                for distance in (1, 2, 3):
                    if t < distance:
                        break
                    earlier = timeline[t - distance].get(bank)
                    if earlier is not None and earlier.word == update.word:
                        half = "same" if earlier.half == update.half else "other"
                        self.event_hazards.append((f"d{distance}_{half}", update.bin))
                        # a stale read here loses the merged weight, so the earlier bin is the one to watch
                        if earlier.merged:
                            self.event_hazards.append((f"d{distance}_{half}_merged", earlier.bin))
                        break

    # search, refinement and results

    def finish(self):
        peaks = peak_search(self.banks, self.places)
        bins = [bin_number for _, bin_number in peaks]
        scores = likelihoods(self.hits, bins, self.config)

        beats = []
        for (count, bin_number), row in zip(peaks, scores):
            angle = best_angle(row)
            beats.append(result_beat(bin_number, count, angle, row[angle], self.number))
        self.results += beats
        self.events.append({"number": self.number, "hits": list(self.hits), "peaks": peaks})

        for name, bin_number in self.event_hazards:
            self.stats[name] += 1
            if bin_number in bins:
                self.stats[name + "_seen"] += 1
        self.stats["saturated_bins"] += len(self.saturated)
        self.stats["saturated_peaks"] += len(self.saturated & set(bins))

        if self.last_cycle is not None:
            last_words = {update.bin for update in self.last_cycle.values() if update.word == 0}
            self.stats["last_word0"] += bool(last_words)
            self.stats["last_word0_seen"] += bool(last_words & set(bins))
        if self.previous_last_cycle is not None and self.first_cycle is not None:
            before = {update.bin for update in self.previous_last_cycle.values()}
            after = {update.bin for update in self.first_cycle.values()}
            if before & after:
                self.stats["cross_event_bin"] += 1
                if before & after & set(bins):
                    self.stats["cross_event_bin_seen"] += 1

        # the scan clears the map
        self.banks = [[0] * WORDS for _ in range(BANKS)]
        self.previous_last_cycle = self.last_cycle
        self.first_cycle = None
        self.last_cycle = None
        self.event_hazards = []
        self.saturated = set()
        self.hits = []

    def counter_values(self):
        return [self.counters[name] for name in ("EVENTS", "HITS", "DROPPED", "OUTWIN", "STALLS")]
