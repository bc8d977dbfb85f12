# Lane tests

import math

import numpy as np
import pytest

from channel import DATA, Carrier, Frame, LaneStream
from constellations import APSK16, APSK32, PSK8, QPSK
from cpr_model import (HEADER_SYMBOLS, MBOX_CMD, MBOX_GO, MBOX_STATUS,
                       MBOX_RDATA0, MBOX_RDATA1, MBOX_WDATA0, MBOX_WDATA1,
                       MBOX_WRITE, CTRL, ID, SLOT_MAP, Lane, MudskipperCpr,
                       cordic, learning_round, slot_map_word, statistics_word)

AMPLITUDE = 1000.0
QPSK_TAG = QPSK.tag
ENTRY_ANGLE = 8193


def control_word(kp=5, ki=14, learn=2, gate=0):
    return 1 | (kp << 1) | (ki << 5) | (learn << 9) | (gate << 24)


def seeded_lane(slots, control, gate_field=False):
    lane = Lane(gate_field)
    for slot, (word, seeds) in enumerate(slots):
        lane.slot_map[slot] = word
        lane.centroid.sram[32 * slot:32 * slot + 32] = seeds
    lane.configure(control)
    return lane


def sample(i, q, start=0, pilot=0, tag=None):
    return (1, start, pilot, int(tag is not None), tag or 0, i, q)


def bubble():
    return (0, 0, 0, 0, 0, 0, 0)


def exact_iq(angle, magnitude=1000):
    """Return I and Q whose CORDIC angle is exactly the given angle.

    The CORDIC angle is a sum of twelve signed steps, so only some angles
    are reached, and every one of them is odd.
    """
    turn = 2 * math.pi * angle / 65536
    i0 = round(magnitude * math.cos(turn))
    q0 = round(magnitude * math.sin(turn))
    for step in range(1, 8):
        for di in range(-step, step + 1):
            for dq in range(-step, step + 1):
                if cordic(i0 + di, q0 + dq)[1] == angle:
                    return i0 + di, q0 + dq
    raise ValueError(f"no exact input for angle {angle}")


def nearest_angle(angle, magnitude=1000):
    """Return the CORDIC angle nearest to the given one at this magnitude."""
    turn = 2 * math.pi * angle / 65536
    i = round(magnitude * math.cos(turn))
    q = round(magnitude * math.sin(turn))
    return cordic(i, q)[1]


def exact_qpsk_slot(magnitude=1000):
    """QPSK slot whose entries sit exactly on the CORDIC result of their inputs."""
    points = [exact_iq(ENTRY_ANGLE + 16384 * k, magnitude) for k in range(4)]
    radii = [cordic(i, q)[0] for i, q in points]
    seeds = [statistics_word(radii[k], ENTRY_ANGLE + 16384 * k, k,
                             radii[0] if k == 0 else 0)
             for k in range(4)] + [0] * 28
    return points, (slot_map_word(QPSK_TAG, [4]), seeds)


def run(lane, samples):
    return [lane.step(s) for s in samples]


def output_gap(samples, symbol, gap):
    """Put bubbles between symbol and symbol + 1 where they leave the delay."""
    release = symbol + 512
    return samples[:release + 1] + [bubble()] * gap + samples[release + 1:]


def run_with_errors(lane, samples):
    """Run and also return the phase error of each symbol leaving stage C."""
    outputs = []
    errors = []
    for s in samples:
        outputs.append(lane.step(s))
        symbol = lane.pipe[14]
        if symbol is not None:
            errors.append(symbol.error)
    return outputs, errors


def valid_outputs(outputs):
    return [o for o in outputs if o[0]]


def test_delay_and_latency():
    points, slot = exact_qpsk_slot()
    lane = seeded_lane([slot], control_word())
    rng = np.random.default_rng(3)
    inputs = [(int(i), int(q)) for i, q in rng.integers(-1500, 1500, size=(700, 2))]

    # Symbols before the first frame start leave no output
    samples = [sample(*iq) for iq in inputs[:40]]
    samples += [sample(*inputs[40], start=1)] + [sample(*iq) for iq in inputs[41:]]
    samples += [bubble()] * 20
    outputs = run(lane, samples)
    first = next(t for t, o in enumerate(outputs) if o[0])
    print(f"\nfirst output on line {first}")
    assert first == 40 + 512 + 16

    # Each output is the header symbol 512 valid symbols earlier
    produced = valid_outputs(outputs)
    assert len(produced) == len(inputs) - 512 - 40
    for n, output in enumerate(produced[:HEADER_SYMBOLS]):
        radius, theta = cordic(*inputs[40 + n])
        assert output[1:4] == (0, radius >> 4, theta >> 4)

    # Outputs hold while dem_valid is low
    last = produced[-1]
    assert outputs[-1][1:4] == last[1:4] and outputs[-1][0] == 0


def qpsk_stream(rng, valid_rate=1.0, esn0_db=60.0):
    carrier = Carrier(rng, amplitude=AMPLITUDE, esn0_db=esn0_db)
    return LaneStream(carrier, rng, valid_rate=valid_rate)


def test_bubbles_change_no_state():
    points, slot = exact_qpsk_slot()
    rng = np.random.default_rng(5)
    labels = rng.integers(0, 4, 3000)
    symbols = [sample(*points[k]) for k in labels]
    symbols[0] = sample(*points[labels[0]], start=1, tag=QPSK_TAG)

    # Run the same symbols at full rate and with random bubbles
    results = []
    for rate in (1.0, 0.4):
        lane = seeded_lane([slot], control_word(learn=0))
        samples = []
        for s in symbols:
            while rng.random() > rate:
                samples.append((0, 1, 1, 0, 0, 1234, -777))
            samples.append(s)
        samples += [bubble()] * 20
        outputs = valid_outputs(run(lane, samples))
        results.append(([o[:4] for o in outputs], list(lane.centroid.radius),
                         list(lane.centroid.angle), lane.loop.phi))
        print(f"\nrate {rate}: {len(samples)} cycles, {len(outputs)} symbols out")
    assert results[0] == results[1]


def two_ring_lane(control):
    seeds = []
    for ring, ring_radius in enumerate((1000, 3000)):
        for k in range(4):
            seeds.append(statistics_word(ring_radius, ENTRY_ANGLE + 16384 * k,
                                         4 * ring + k, ring_radius if k == 0 else 0))
    seeds += [0] * 24
    return seeded_lane([(slot_map_word(QPSK_TAG, [4, 8]), seeds)], control)


@pytest.mark.parametrize("gap", [0, 3])
def test_ring_threshold_recurrence(gap):
    # Find inputs at 45 degrees whose radii straddle the thresholds
    i_n, q_n = exact_iq(ENTRY_ANGLE, 156)
    i_m, q_m = exact_iq(ENTRY_ANGLE, 151)
    r_n = cordic(i_n, q_n)[0]
    r_m = cordic(i_m, q_m)[0]
    print(f"\nradius of symbol n {r_n}, of symbol n + 1 {r_m}, threshold 2000")
    assert r_n >= 2000 > r_m

    results = {}
    for lead in ("ring 1", "ring 0"):
        lane = two_ring_lane(control_word(kp=15, ki=15, learn=0))
        samples = [sample(i_n, q_n, start=1, tag=QPSK_TAG)]
        samples += [sample(i_n, q_n)] * (HEADER_SYMBOLS - 1)
        lead_iq = (i_n, q_n) if lead == "ring 1" else exact_iq(ENTRY_ANGLE, 40)
        samples += [sample(*lead_iq), sample(i_m, q_m)]
        samples += [sample(i_n, q_n)] * 530
        samples = output_gap(samples, HEADER_SYMBOLS, gap) + [bubble()] * 20
        outputs = valid_outputs(run(lane, samples))
        results[lead] = outputs[HEADER_SYMBOLS + 1][1]
    print(f"gap {gap}: symbol n + 1 decides point {results['ring 1']} after a ring 1 "
          f"symbol and {results['ring 0']} after a ring 0 symbol")
    assert results == {"ring 1": 4, "ring 0": 0}


def pilot_lane(control, gate_field=False):
    points, slot = exact_qpsk_slot()
    return seeded_lane([slot], control, gate_field), points


@pytest.mark.parametrize("gap, first_changed", [(0, 4), (1, 3), (2, 2)])
def test_loop_two_latency(gap, first_changed):
    # A frame without a tag coasts, so only its pilot symbol forms an error
    lane, points = pilot_lane(control_word(kp=0, ki=15))
    coast = exact_iq(ENTRY_ANGLE)
    kicked_angle = nearest_angle(ENTRY_ANGLE + 1024)
    kicked = exact_iq(kicked_angle)
    samples = [sample(*coast, start=1)] + [sample(*coast)] * (HEADER_SYMBOLS + 9)
    samples += [sample(*kicked, pilot=1)] + [sample(*coast)] * 600
    n = HEADER_SYMBOLS + 10
    samples = output_gap(samples, n, gap) + [bubble()] * 20
    outputs = valid_outputs(run(lane, samples))
    angles = [o[3] for o in outputs[n:n + 7]]
    print(f"\ngap {gap}: dem_angle of symbols n to n + 6: {angles}")
    step = kicked_angle - 8192
    assert angles[0] == kicked_angle >> 4
    assert angles[1:first_changed] == [ENTRY_ANGLE >> 4] * (first_changed - 1)
    assert angles[first_changed] == (ENTRY_ANGLE - step) >> 4


def test_late_and_unmapped_tags_coast_and_count():
    points, slot = exact_qpsk_slot()
    lane = seeded_lane([slot], control_word())
    rng = np.random.default_rng(9)
    stream = qpsk_stream(rng)

    # Frames: on time, unmapped, late, first late symbol, last symbol in time
    plan = [("on time", 100, QPSK_TAG), ("unmapped", 100, 0x55),
            ("late", 530, QPSK_TAG), ("first late", 516, QPSK_TAG),
            ("last in time", 515, QPSK_TAG), ("last", 0, QPSK_TAG)]
    for name, offset, tag in plan:
        frame = Frame(QPSK, 7, rng, pilots=False, tag=tag)
        stream.add_frame(frame, tag_offset=offset)
    samples = stream.samples + [sample(*points[0])] * 700

    outputs = valid_outputs(run(lane, samples))
    points_out = np.array([o[1] for o in outputs])
    frames = np.array(stream.frame_of_symbol + [len(plan) - 1] * 700)[:len(outputs)]
    kinds = np.array(stream.kinds + [DATA] * 700)[:len(outputs)]
    labels = np.array(stream.labels + [0] * 700)[:len(outputs)]
    learned = lane.frames_word() & 0xFFFF
    coasted = lane.frames_word() >> 16
    print(f"\nframes learned {learned}, coasted {coasted}")
    for number, (name, offset, tag) in enumerate(plan):
        data = (frames == number) & (kinds == DATA)
        right = np.mean(points_out[data] == labels[data])
        zero = np.all(points_out[data] == 0)
        print(f"  {name}: tag at symbol {offset}, {100 * right:.1f}% decided right, "
              f"{'all points 0' if zero else 'decided'}")
        if name in ("unmapped", "late", "first late"):
            assert zero
        else:
            assert right == 1.0
    assert (learned, coasted) == (3, 3)


def pilot_pattern_lane(pattern):
    points, slot = exact_qpsk_slot()
    lane = seeded_lane([slot], control_word())
    samples = [sample(*points[0], pilot=p) for p in pattern]
    run(lane, samples)
    return lane


def test_event_queue_overflow():
    # Eight pilot changes inside 512 symbols fill the queue exactly
    lane = pilot_pattern_lane([1, 0] * 4 + [0] * 600 + [1, 0] * 4)
    print(f"\neight events: status {lane.status_word() & 0xF:04b}")
    assert not lane.status_word() & 4

    # A ninth event is dropped and sets the sticky flag
    lane = pilot_pattern_lane([1, 0] * 4 + [1] + [1] * 600)
    print(f"nine events: status {lane.status_word() & 0xF:04b}")
    assert lane.status_word() & 4
    assert lane.delay.delayed_pilot is False

    # A frame start and a pilot change take two entries
    points, slot = exact_qpsk_slot()
    lane = seeded_lane([slot], control_word())
    run(lane, [sample(*points[0], start=1, pilot=p) for p in [1, 0, 1, 0]] + [bubble()])
    assert not lane.status_word() & 4
    run(lane, [sample(*points[0], start=1), bubble()])
    print(f"frame starts with pilot changes: status {lane.status_word() & 0xF:04b}")
    assert lane.status_word() & 4


@pytest.mark.parametrize("gate", [0, 3])
def test_update_gate(gate):
    lane, points = pilot_lane(control_word(kp=15, ki=15, learn=0, gate=gate),
                              gate_field=True)
    on_entry = exact_iq(ENTRY_ANGLE)
    off_angle = nearest_angle(ENTRY_ANGLE + 1400)
    off_entry = exact_iq(off_angle)
    offset = off_angle - ENTRY_ANGLE
    assert offset >> 8 == 5

    # A pilot turns angle learning on, then n and n + 1 decide point 0
    samples = [sample(*on_entry, start=1, tag=QPSK_TAG)]
    samples += [sample(*on_entry)] * (HEADER_SYMBOLS - 1)
    samples += [sample(*on_entry, pilot=1)]
    samples += [sample(*off_entry), sample(*on_entry)] + [sample(*on_entry)] * 600
    outputs, errors = run_with_errors(lane, samples)
    produced = valid_outputs(outputs)
    n = HEADER_SYMBOLS + 1
    print(f"\nGATE={gate}: errors of n and n + 1 are {errors[n]} and {errors[n + 1]}, "
          f"entry 0 angle {lane.centroid.angle[0]}")
    assert errors[HEADER_SYMBOLS] == ENTRY_ANGLE - 8192
    assert produced[n][1] == produced[n + 1][1] == 0
    assert errors[n] == offset

    # With the gate, n + 1 reads the old entry, else the one n updated
    expected = 0 if gate else -learning_round(offset, 4)
    assert errors[n + 1] == expected


def test_statistics_write_back_and_mailbox():
    model = MudskipperCpr(3)
    ok, identity = model.read(ID)
    assert ok and identity == 0x4D430103
    assert not model.write(MBOX_CMD, MBOX_GO | (3 << 8))

    # Seed slot 0 of lane 1 while it is disabled
    model.write(SLOT_MAP, QPSK.slot_map_word())
    seeds = QPSK.seeds(AMPLITUDE)
    for entry, word in enumerate(seeds):
        model.write(MBOX_WDATA0, word & 0xFFFFFFFF)
        model.write(MBOX_WDATA1, word >> 32)
        assert model.write(MBOX_CMD, MBOX_GO | MBOX_WRITE | (1 << 8) | entry)
        assert model.read(MBOX_STATUS)[1] == 2
    model.write(CTRL + 0x20, control_word())

    # A write to an enabled lane ends with ERROR and changes nothing
    model.write(MBOX_WDATA0, 0x12345678)
    model.write(MBOX_CMD, MBOX_GO | MBOX_WRITE | (1 << 8))
    assert model.read(MBOX_STATUS)[1] == 6
    assert model.lanes[1].centroid.sram[0] == seeds[0]

    # Two frames, so the first is written back when the second starts
    rng = np.random.default_rng(4)
    stream = qpsk_stream(rng, esn0_db=20.0)
    for _ in range(2):
        stream.add_frame(Frame(QPSK, 7, rng, pilots=False))
    samples = stream.samples + [sample(800, 800)] * 600
    lane = model.lanes[1]
    for s in samples:
        model.step([(0,) * 7, s, (0,) * 7])
    assert lane.frames_word() == 2

    words = []
    for entry in range(32):
        model.write(MBOX_CMD, MBOX_GO | (1 << 8) | entry)
        words.append(model.read(MBOX_RDATA0)[1] | (model.read(MBOX_RDATA1)[1] << 32))
    ring_radius = (words[0] >> 39) & 0xFFFF
    print(f"\nwritten back radii {[w & 0xFFFF for w in words[:4]]}, "
          f"ring radius {ring_radius}, seeds {[w & 0xFFFF for w in seeds[:4]]}")
    assert words[:4] != seeds[:4]
    assert all((w >> 39) & 0xFFFF == ring_radius for w in words[:4])
    assert all(w >> 55 == 0 for w in words)
    angles = [(w >> 16) & 0x3FFFF for w in words[:4]]
    assert angles == [8192 + 16384 * k for k in range(4)]
    assert words[4:] == [ring_radius << 39] * 28


def test_disable_clears_and_enable_waits_for_frame_start():
    points, slot = exact_qpsk_slot()
    lane = seeded_lane([slot], control_word())
    seeds = list(lane.centroid.sram[:32])
    rng = np.random.default_rng(6)
    stream = qpsk_stream(rng, esn0_db=20.0)
    stream.add_frame(Frame(QPSK, 7, rng, pilots=False))
    stream.add_frame(Frame(QPSK, 7, rng, pilots=False))

    # Disable in the second frame, with symbols in flight
    split = len(stream.samples) - 100
    outputs = run(lane, stream.samples[:split])
    assert outputs[-1][0] == 1 and lane.centroid.frame_slot == 0
    lane.configure(control_word() & ~1)
    disabled = run(lane, [sample(*points[0])] * 5)
    print(f"\noutputs while disabled: {disabled[-1]}")
    assert disabled == [(0, 0, 0, 0, 0)] * 5

    # The interrupted frame is not written back, the first frame was
    assert lane.centroid.sram[:32] != seeds
    written = list(lane.centroid.sram[:32])

    # Enabled again, the lane waits for the next frame start
    lane.configure(control_word())
    tail = [sample(*points[k]) for k in rng.integers(0, 4, 700)]
    assert valid_outputs(run(lane, tail)) == []
    frame = [sample(*points[0], start=1, tag=QPSK_TAG)] + tail
    outputs = run(lane, frame + [bubble()] * 20)
    first = next(t for t, o in enumerate(outputs) if o[0])
    print(f"first output {first} cycles after the frame start")
    assert first == 512 + 16
    assert lane.centroid.sram[:32] == written


def test_pilotless_qpsk_holds_its_angle():
    seeds = QPSK.seeds(AMPLITUDE)
    lane = seeded_lane([(QPSK.slot_map_word(), seeds)], control_word())
    rng = np.random.default_rng(12)
    carrier = Carrier(rng, amplitude=AMPLITUDE, esn0_db=20.0, frequency=2e-5,
                      phase=10.0, phase_noise=0.05)
    stream = LaneStream(carrier, rng)
    while stream.symbol_count() < 200000 + 512:
        stream.add_frame(Frame(QPSK, 90, rng, pilots=False))
    print(f"\nrunning {len(stream.samples)} cycles of pilotless QPSK")

    angles = []
    for cycle, s in enumerate(stream.samples):
        output = lane.step(s)
        if output[0]:
            angles.append(output[3])
        if cycle % 50000 == 49999:
            print(f"  {cycle + 1} cycles")

    # Compare each data symbol's angle with its sent point
    count = len(angles)
    kinds = np.array(stream.kinds[:count])
    labels = np.array(stream.labels[:count])
    data = kinds == DATA
    ideal = (512 + 1024 * labels[data]) % 4096
    error = (np.array(angles)[data] - ideal + 2048) % 4096 - 2048
    windows = [error[k:k + 50000].mean() for k in range(0, len(error) - 49999, 50000)]
    slope = np.polyfit(np.arange(len(error)), error, 1)[0]
    drift = slope * len(error)
    print("  mean dem_angle error by window of 50000 symbols: "
          + " ".join(f"{w:.2f}" for w in windows)
          + f", drift over the run {drift:.2f} LSB")
    assert count >= 200000

    # The integrator's floor shift settles the loop about 2 LSB high, so the
    # bound is on the offset and on its change along the run
    assert max(abs(w) for w in windows) < 3.0
    assert max(windows) - min(windows) < 1.0
    assert abs(drift) < 2.0
    assert lane.centroid.angle[:4] == [8192 + 16384 * k for k in range(4)]


@pytest.mark.parametrize("constellation, esn0_db", [
    (QPSK, 6.0), (QPSK, 30.0), (PSK8, 20.0), (APSK16, 16.0), (APSK32, 24.0)])
def test_frequency_estimate_settles_low(constellation, esn0_db):
    symbols = 80000
    settle = 30000
    for seed, offset in enumerate((-31.7, 2.6, 18.3)):
        lane = seeded_lane([(constellation.slot_map_word(), constellation.seeds(AMPLITUDE))],
                           control_word())
        rng = np.random.default_rng(40 + seed)
        carrier = Carrier(rng, amplitude=AMPLITUDE, esn0_db=esn0_db,
                          frequency=offset / 65536, phase=25.0)
        stream = LaneStream(carrier, rng)
        while stream.symbol_count() < symbols + 512:
            stream.add_frame(Frame(constellation, 16, rng))

        # Read freq_estimate as signed LSB a symbol once the loop has settled
        estimates = []
        for s in stream.samples[:symbols + 512]:
            output = lane.step(s)
            if output[0]:
                estimates.append(output[4] - 65536 if output[4] & 0x8000 else output[4])
        below = offset - np.mean(estimates[settle:])
        print(f"\n{constellation.name} at {esn0_db:.0f} dB, offset {offset} LSB a symbol: "
              f"freq_estimate settles {below:.3f} LSB below")

        # Both the integrator's shift and the cut to acc[23:8] round down
        assert 1.1 <= below <= 1.8


def noisy_qpsk_samples(seed, frames=3):
    rng = np.random.default_rng(seed)
    stream = qpsk_stream(rng, esn0_db=14.0)
    for _ in range(frames):
        stream.add_frame(Frame(QPSK, 7, rng))
    return stream.samples + [bubble()] * 600


def final_lane_state(lane):
    centroid = lane.centroid
    return (list(centroid.radius), list(centroid.angle), list(centroid.ring_radius),
            list(centroid.sram), lane.loop.phi, lane.loop.acc)


def test_gate_zero_keeps_the_base():
    points, slot = exact_qpsk_slot()
    samples = noisy_qpsk_samples(21)
    results = {}
    for name, gate_field, gate in (("base", False, 0), ("base, GATE bits written", False, 5),
                                   ("late change, GATE=0", True, 0), ("late change, GATE=5", True, 5)):
        lane = seeded_lane([slot], control_word(kp=4, ki=12, learn=1, gate=gate), gate_field)
        outputs = run(lane, samples)
        results[name] = (outputs, final_lane_state(lane))
        print(f"\n{name}: control gate {lane.control.gate}, "
              f"{sum(o[0] for o in outputs)} symbols out")
    base = results["base"]
    assert results["base, GATE bits written"] == base
    assert results["late change, GATE=0"] == base

    # The stream has errors past 5 units, so a bound of 5 changes the outcome
    assert results["late change, GATE=5"] != base


def test_gate_register_field():
    for gate_field, expected in ((False, 0x00000FFE), (True, 0x0F000FFE)):
        model = MudskipperCpr(2, gate_field=gate_field)
        assert model.write(CTRL + 0x20, 0xFFFFFFFE)
        ok, value = model.read(CTRL + 0x20)
        print(f"\ngate field {gate_field}: CTRL[1] reads 0x{value:08x}")
        assert ok and value == expected
        assert model.lanes[1].control.gate == (expected >> 24)


@pytest.mark.parametrize("carried", ["with the disable", "while disabled"])
def test_gate_changed_while_disabled(carried):
    lane, points = pilot_lane(control_word(kp=15, ki=15, learn=0, gate=15), gate_field=True)
    on_entry = exact_iq(ENTRY_ANGLE)
    off_angle = nearest_angle(ENTRY_ANGLE + 1400)
    off_entry = exact_iq(off_angle)
    offset = off_angle - ENTRY_ANGLE

    # Disable, bring the bound from 15 down to 2, and enable again
    run(lane, [sample(*on_entry)] * 50)
    if carried == "with the disable":
        lane.configure(control_word(kp=15, ki=15, learn=0, gate=2) & ~1)
    else:
        lane.configure(control_word(kp=15, ki=15, learn=0, gate=15) & ~1)
        lane.configure(control_word(kp=15, ki=15, learn=0, gate=2) & ~1)
    lane.configure(control_word(kp=15, ki=15, learn=0, gate=2))
    assert lane.control.gate == 2

    # An error of 5 units now is cancelled, so n + 1 reads the old entry
    samples = [sample(*on_entry, start=1, tag=QPSK_TAG)]
    samples += [sample(*on_entry)] * (HEADER_SYMBOLS - 1)
    samples += [sample(*on_entry, pilot=1)]
    samples += [sample(*off_entry), sample(*on_entry)] + [sample(*on_entry)] * 600
    outputs, errors = run_with_errors(lane, samples)
    n = HEADER_SYMBOLS + 1
    print(f"\nbound changed {carried}: errors of n and n + 1 are {errors[n]} and {errors[n + 1]}")
    assert errors[n] == offset and offset >> 8 == 5
    assert errors[n + 1] == 0


@pytest.mark.parametrize("gate_field", [False, True])
def test_transfers_carry_only_the_written_part(gate_field):
    model = MudskipperCpr(4, gate_field=gate_field)
    word = control_word(gate=5 if gate_field else 0)
    map_word = slot_map_word(0xC8, [4])
    assert model.write(SLOT_MAP, map_word)
    for lane in range(4):
        assert model.write(CTRL + 0x20 * lane, word)

    # A fabric reset clears the registers, and the lanes keep what they hold
    model.fabric_reset()
    assert model.read(CTRL)[1] == 0 and model.read(SLOT_MAP)[1] == 0
    assert all(lane.control.enable and lane.slot_map[0] == map_word for lane in model.lanes)

    # A SLOT_MAP write carries its own entry alone
    assert model.write(SLOT_MAP + 4 * 5, slot_map_word(0xC9, [4]))
    for lane in model.lanes:
        assert lane.control.enable and lane.control.gate == (5 if gate_field else 0)
        assert lane.slot_map[0] == map_word and lane.slot_map[5] == slot_map_word(0xC9, [4])

    # A CTRL write carries its lane's control word alone
    assert model.write(CTRL + 0x20, word & ~1)
    assert not model.lanes[1].control.enable and model.lanes[1].slot_map[0] == map_word
    assert model.lanes[0].control.enable

    # A core reset resends what the registers hold, the cleared entries too
    model.core_reset()
    assert all(lane.slot_map[0] == 0 and lane.slot_map[5] == slot_map_word(0xC9, [4]) for lane in model.lanes)
    assert not any(lane.control.enable for lane in model.lanes)
