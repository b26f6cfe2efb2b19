#!/usr/bin/env python3
"""Synthetic water-Cherenkov events for the sustained workload."""

import math
import random

from ophelia_model import clamp, end_beat, hit_beat, start_beat

CHERENKOV_DEGREES = 42.0
GAIN = 160
GAIN_WIDTH = 45
WINDOW = (-40, 120)


def q10(vector):
    return tuple(math.floor(1024 * c + 0.5) for c in vector)


def isotropic(rng):
    z = rng.uniform(-1.0, 1.0)
    phi = rng.uniform(0.0, 2 * math.pi)
    r = math.sqrt(1.0 - z * z)
    return r * math.cos(phi), r * math.sin(phi), z


def downward(rng, spread_degrees):
    zenith = math.radians(180.0 - abs(rng.gauss(0.0, spread_degrees)))
    phi = rng.uniform(0.0, 2 * math.pi)
    return math.sin(zenith) * math.cos(phi), math.sin(zenith) * math.sin(phi), math.cos(zenith)


def on_cone(axis, opening, phi):
    ax, ay, az = axis
    reference = (1.0, 0.0, 0.0) if abs(ax) < 0.9 else (0.0, 1.0, 0.0)
    e1 = (ay * reference[2] - az * reference[1], az * reference[0] - ax * reference[2], ax * reference[1] - ay * reference[0])
    norm = math.sqrt(sum(c * c for c in e1))
    e1 = tuple(c / norm for c in e1)
    e2 = (ay * e1[2] - az * e1[1], az * e1[0] - ax * e1[2], ax * e1[1] - ay * e1[0])
    c, s = math.cos(opening), math.sin(opening)
    return tuple(c * axis[i] + s * (math.cos(phi) * e1[i] + math.sin(phi) * e2[i]) for i in range(3))


def poisson(rng, mean):
    limit = math.exp(-mean)
    n = 0
    p = rng.random()
    while p > limit:
        n += 1
        p *= rng.random()
    return n


def charge(rng, mean_pe):
    pe = 1 + poisson(rng, mean_pe)
    return clamp(int(rng.gauss(pe * GAIN, GAIN_WIDTH * math.sqrt(pe))), 1, 4095)


def ring_time(rng):
    # late tail from scattered and reflected light
    if rng.random() < 0.15:
        return int(rng.expovariate(1 / 35.0))
    return int(round(rng.gauss(0.0, 3.0)))


def noise_time(rng, window=None):
    if window is None:
        return rng.randint(-512, 511)
    return rng.randint(window[0], window[1])


def make_event(rng, hits, rings, noise_fraction, all_in_window=False, window=WINDOW):
    """rings: list of (axis, opening angle in degrees, spread in degrees, mean pe, share)."""
    shares = [ring[4] for ring in rings]
    event = []
    for _ in range(hits):
        if rng.random() < noise_fraction:
            direction = isotropic(rng)
            q = charge(rng, 0.1)
            t = noise_time(rng, window if all_in_window else None)
        else:
            axis, opening, spread, mean_pe, _ = rng.choices(rings, weights=shares)[0]
            theta = math.radians(rng.gauss(opening, spread))
            direction = on_cone(axis, theta, rng.uniform(0.0, 2 * math.pi))
            q = charge(rng, mean_pe)
            t = ring_time(rng)
            while all_in_window and not window[0] <= t <= window[1]:
                t = ring_time(rng)
        event.append((q10(direction), q, clamp(t, -512, 511)))
    return event


def event_kinds(rng, index):
    kind = index % 4
    if kind == 0:
        return [(downward(rng, 30.0), CHERENKOV_DEGREES, 1.5, 1.5, 1.0)], 0.08
    if kind == 1:
        return [(isotropic(rng), CHERENKOV_DEGREES, 4.0, 1.0, 1.0)], 0.10
    if kind == 2:
        return [(isotropic(rng), CHERENKOV_DEGREES, 2.0, 1.5, 0.6),
                (isotropic(rng), 38.0, 3.0, 1.0, 0.4)], 0.10
    return [(isotropic(rng), CHERENKOV_DEGREES, 1.5, 1.8, 1.0)], 0.05


def events(seed, count, hits=512, first_in_window=True):
    """Event list of (event number, [(d, q, t), ...])."""
    rng = random.Random(seed)
    result = []
    for index in range(count):
        rings, noise = event_kinds(rng, index)
        all_in_window = first_in_window and index == 0
        result.append((0x1000 + 37 * index, make_event(rng, hits, rings, noise, all_in_window)))
    return result


def beats(event_list):
    stream = []
    for number, hits in event_list:
        stream.append(start_beat(number))
        stream += [hit_beat(d, q, t) for d, q, t in hits]
        stream.append(end_beat())
    return stream
