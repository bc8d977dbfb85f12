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
        centroid.decide(symbol, 6, 0)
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
        centroid.decide(symbol, 4, 0)
        assert symbol.point == 0
        centroid.commit()
        angles.append(centroid.angle[0])
    print(f"\nentry 0 angle after each symbol: {angles}")
    assert angles[0] == -1
    assert all(angle < 0 for angle in angles)
    assert angles == sorted(angles, reverse=True)

    # Check both sides of zero and the closing boundary with entry 7
    for theta, point in ((65535, 0), (0, 0), (8, 0), (4000, 0),
                         (61500, 0), (61380, 7), (57344, 7)):
        symbol = data_symbol(radius, theta)
        centroid.decide(symbol, 4, 0)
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


def edge_errors(gate):
    """Errors just below, at and just above a bound, on both sides of zero."""
    unit = 256 * gate
    return [unit - 1, unit, unit + 1, -(unit - 1), -unit, -(unit + 1)]


def gate_passes(error, gate):
    return gate == 0 or (min(abs(error), 32767) >> 8) < gate


@pytest.mark.parametrize("gate", [1, 3, 8, 15])
def test_gate_bound_edges_on_entry(gate):
    # Entry 0 of ring 0 sits at 8192; its upper boundary with entry 1 is 16384
    for error in edge_errors(gate):
        centroid = ring_centroid((1000, 3000))
        centroid.angle_learn = True
        control = Control(1 | (gate << 24), gate_field=True)
        anchor = data_symbol(1000, (8192 + error) % 65536)
        centroid.step(anchor, control, 1, None)
        assert anchor.point == 0 and anchor.error == error
        step = learning_round(error, 4)

        # The next symbol lies just past the old boundary on the side the step moves it
        probe = data_symbol(1000, 16384 + (1 if step > 0 else -1))
        centroid.step(probe, control, 2, None)
        moved = gate_passes(error, gate)
        expected = (0 if step > 0 else 1) if moved else (1 if step > 0 else 0)
        print(f"\nGATE={gate} error {error}: step {step}, "
              f"{'written' if moved else 'cancelled'}, next symbol point {probe.point}")
        assert probe.point == expected

        # The table took the write, or kept the old entry
        assert centroid.angle[0] == (8192 + step if moved else 8192)


@pytest.mark.parametrize("gate", [1, 3, 8, 15])
def test_gate_bound_edges_on_ring_radius(gate):
    # A symbol of radius 1 pulls ring 0 down by 62, so the threshold falls from 2000 to 1969
    for error in edge_errors(gate):
        centroid = ring_centroid((1000, 3000))
        control = Control(1 | (gate << 24), gate_field=True)
        anchor = data_symbol(1, (8192 + error) % 65536)
        centroid.step(anchor, control, 1, None)
        assert anchor.point == 0 and anchor.error == error

        probe = data_symbol(1980, 8192)
        centroid.step(probe, control, 2, None)
        moved = gate_passes(error, gate)
        print(f"\nGATE={gate} error {error}: {'written' if moved else 'cancelled'}, "
              f"symbol of radius 1980 decides point {probe.point}")
        assert probe.point == (4 if moved else 0)
        assert centroid.ring_radius[0] == (938 if moved else 1000)
        assert centroid.radius[0] == (938 if moved else 1000)


def shifted_ring_centroid():
    # Ring 1 lies more than half a turn past one turn, so a symbol below its window falls to
    # entry 4, the ring's first entry, whatever its distance
    seeds = []
    for k in range(4):
        seeds.append(statistics_word(1000, 8192 + 16384 * k, k, 1000 if k == 0 else 0))
    for k in range(4):
        seeds.append(statistics_word(3000, 100000 + 8192 * k, 4 + k, 3000 if k == 0 else 0))
    seeds += [0] * 24
    return loaded_centroid(slot_map_word(0x21, [4, 8]), seeds)


@pytest.mark.parametrize("gate", range(16))
def test_gate_fails_every_bound_at_minus_half_turn(gate):
    centroid = shifted_ring_centroid()
    centroid.angle_learn = True
    control = Control(1 | (gate << 24), gate_field=True)
    anchor = data_symbol(3000, 100000 - 98304)
    centroid.step(anchor, control, 1, None)
    assert anchor.point == 4 and anchor.error == -32768

    # Entry 4 would step down by 2048 and take the symbol below its old boundary with entry 5
    probe = data_symbol(3000, (100000 + 108192) // 2 - 65536 - 1)
    centroid.step(probe, control, 2, None)
    print(f"\nGATE={gate}: error -32768 {'written' if gate == 0 else 'cancelled'}, "
          f"next symbol point {probe.point}, error {probe.error}")
    assert probe.point == (5 if gate == 0 else 4)
    assert centroid.angle[4] == (100000 - 2048 if gate == 0 else 100000)


def test_gate_keeps_the_loop_error():
    # The error of a cancelled symbol still goes to the loop filter
    for gate in (0, 1):
        centroid = ring_centroid((1000, 3000))
        control = Control(1 | (gate << 24), gate_field=True)
        anchor = data_symbol(1000, 8192 + 3000)
        centroid.step(anchor, control, 1, None)
        assert anchor.error == 3000


def test_gate_is_judged_at_the_decision():
    # The bound in force in the decision cycle decides; a bound captured a cycle later does not
    for decided, committed, moved in ((0, 3, True), (3, 0, False)):
        centroid = ring_centroid((1000, 3000))
        centroid.angle_learn = True
        anchor = data_symbol(1000, 8192 + 1400)
        centroid.step(anchor, Control(1 | (decided << 24), gate_field=True), 1, None)
        centroid.step(None, Control(1 | (committed << 24), gate_field=True), 2, None)
        assert (centroid.angle[0] != 8192) == moved
