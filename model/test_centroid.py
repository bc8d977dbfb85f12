# Decision and centroid learning tests

import math

import numpy as np
import pytest

from constellations import APSK32, APSK32_L, PSK8
from cpr_model import (DATA, Centroid, Control, Symbol, cordic, learning_round,
                       slot_map_word, statistics_word)

AMPLITUDE = 1000.0


def loaded_centroid(slot_word, seeds):
    centroid = Centroid()
    slot_map = [slot_word] + [0] * 7
    centroid.sram[0:32] = seeds
    centroid.frame_boundary(0, 0, slot_map)
    return centroid


def data_symbol(radius, theta):
    symbol = Symbol(0, 0, False, False)
    symbol.kind = DATA
    symbol.radius = radius
    symbol.theta_c = theta
    return symbol


def test_learning_round_is_half_up():
    cases = {8: 1, -8: 0, 24: 2, -24: -1, 7: 0, -9: -1, 1400: 88, -88: -5}
    results = {d: learning_round(d, 4) for d in cases}
    print(f"\nround(d / 16) for d in {list(cases)}: {list(results.values())}")
    assert results == cases


@pytest.mark.parametrize("constellation", [APSK32, APSK32_L], ids=lambda c: c.name)
def test_decision_against_nearest_point(constellation):
    centroid = loaded_centroid(constellation.slot_map_word(),
                               constellation.seeds(AMPLITUDE))
    rng = np.random.default_rng(11)
    count = 20000
    sent = rng.integers(0, len(constellation), count)
    sigma = math.sqrt(10 ** (-20 / 10) / 2)
    received = constellation.points[sent] + sigma * (rng.standard_normal(count)
                                                     + 1j * rng.standard_normal(count))
    i = np.clip(np.round(received.real * AMPLITUDE), -2048, 2047).astype(int)
    q = np.clip(np.round(received.imag * AMPLITUDE), -2048, 2047).astype(int)
    distance = np.abs((i + 1j * q)[:, None] / AMPLITUDE - constellation.points[None, :])
    nearest = np.argmin(distance, axis=1)

    # Decide against the ideal table, dropping every update
    agree = 0
    for n in range(count):
        radius, theta = cordic(int(i[n]), int(q[n]))
        symbol = data_symbol(radius, theta)
        centroid.decide(symbol, 6)
        centroid.pending = None
        agree += symbol.point == nearest[n]
    print(f"\n{constellation.name} at 20 dB: decision agrees with the nearest "
          f"point for {100 * agree / count:.2f}% of {count} symbols")
    assert agree >= 0.99 * count


def test_zero_angle_entry_learns_below_zero():
    centroid = loaded_centroid(PSK8.slot_map_word(), PSK8.seeds(AMPLITUDE))
    centroid.angle_learn = True
    radius = centroid.radius[0]
    assert centroid.angle[0] == 0 and centroid.label[0] == 0

    # Pull entry 0 below zero with symbols just under one turn
    angles = []
    for _ in range(20):
        symbol = data_symbol(radius, 65520)
        centroid.decide(symbol, 4)
        assert symbol.point == 0
        centroid.commit(0)
        angles.append(centroid.angle[0])
    print(f"\nentry 0 angle after each symbol: {angles}")
    assert angles[0] == -1
    assert all(angle < 0 for angle in angles)
    assert angles == sorted(angles, reverse=True)

    # Check both sides of zero and the closing boundary with entry 7
    for theta, point in ((65535, 0), (0, 0), (8, 0), (4000, 0),
                         (61500, 0), (61380, 7), (57344, 7)):
        symbol = data_symbol(radius, theta)
        centroid.decide(symbol, 4)
        centroid.pending = None
        assert symbol.point == point, theta


def ring_centroid(ring_radii):
    # Two rings of four entries at 45 + 90k degrees
    seeds = []
    for ring, ring_radius in enumerate(ring_radii):
        for k in range(4):
            seeds.append(statistics_word(ring_radius, 8192 + 16384 * k, 4 * ring + k,
                                         ring_radius if k == 0 else 0))
    seeds += [0] * 24
    return loaded_centroid(slot_map_word(0x21, [4, 8]), seeds)


def test_ring_threshold_follows_previous_update():
    centroid = ring_centroid((1000, 3000))
    control = Control(1)

    # Symbol n lands in ring 1 and pulls its radius down
    first = data_symbol(2010, 8192)
    centroid.step(first, control, 1, None)
    assert first.point == 4
    assert centroid.ring_radius[1] == 3000
    assert centroid.pending[3:5] == (1, 3000 - 62)

    # Symbol n + 1 sees the lowered threshold through the bypass
    second = data_symbol(1980, 8192)
    centroid.step(second, control, 2, None)
    print(f"\nthreshold after symbol n: {(1000 + centroid.ring_radius[1]) / 2}")
    assert second.point == 4

    # Without symbol n, the same symbol falls in ring 0
    fresh = ring_centroid((1000, 3000))
    third = data_symbol(1980, 8192)
    fresh.step(third, control, 1, None)
    assert third.point == 0


@pytest.mark.parametrize("gate, expected", [(0, -88), (3, 0), (6, -88)])
def test_gate_cancels_pending_write(gate, expected):
    centroid = ring_centroid((1000, 3000))
    centroid.angle_learn = True
    control = Control(1 | (gate << 24), gate_field=True)

    # Symbol n is 1400 LSB off its entry, 5 LSB of the gate's unit
    first = data_symbol(1000, 8192 + 1400)
    centroid.step(first, control, 1, None)
    assert first.error == 1400 and centroid.pending[2] == 8192 + 88

    # Symbol n + 1 on the old entry angle
    second = data_symbol(1000, 8192)
    centroid.step(second, control, 2, None)
    print(f"\nGATE={gate}: symbol n + 1 error {second.error}")
    assert second.point == first.point == 0
    assert second.error == expected
