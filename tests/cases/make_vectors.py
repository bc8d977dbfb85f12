#!/usr/bin/env python3
# Bench vector generator

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from channel import DATA, Carrier, Frame, LaneStream  # noqa: E402
from constellations import CONSTELLATIONS, QPSK  # noqa: E402
from cpr_model import (CTRL, LANE_STRIDE, LANES, MBOX_CMD, MBOX_GO,  # noqa: E402
                       MBOX_STATUS, MBOX_WDATA0, MBOX_WDATA1, MBOX_WRITE,
                       SLOT_MAP, MudskipperCpr)

COMMAND = "python3 tests/cases/make_vectors.py"
AMPLITUDE = 1000.0
KP = 5
KI = 14
LEARN = 2
UNMAPPED_TAG = 0x55
LATE_TAG_OFFSET = 530

# Carrier of each lane (frequency in cycles per symbol, phase and AM/PM in degrees)
CARRIERS = (
    dict(frequency=1.5e-4, phase=3.0, esn0_db=20.0, compression=0.030, conversion=3.0),
    dict(frequency=-1.0e-4, phase=-4.0, esn0_db=21.0, compression=0.020, conversion=2.0),
    dict(frequency=0.6e-4, phase=0.0, esn0_db=19.5, compression=0.040, conversion=4.0),
    dict(frequency=-2.0e-4, phase=2.0, esn0_db=20.5, compression=0.025, conversion=2.5),
    dict(frequency=2.5e-4, phase=-2.0, esn0_db=20.0, compression=0.035, conversion=3.5),
    dict(frequency=-0.4e-4, phase=5.0, esn0_db=22.0, compression=0.030, conversion=3.0),
)
PHASE_NOISE = 0.05

# Length, valid rate range and coasting frames of each set
SETS = {
    "workload": dict(cycles=20000, rates=(1.0, 1.0), coasting={}, seed=101),
    "gaps": dict(cycles=20000, rates=(0.55, 0.9), coasting={3: "unmapped", 6: "late"},
                 seed=202),
}

# Sets for the late change, with the update gate of each lane in CTRL[27:24]
GATE_SETS = {
    "gate": dict(cycles=12000, rates=(0.7, 0.95), coasting={}, seed=303, gates=(1, 3, 6, 15)),
}
SETS.update(GATE_SETS)


def configuration(gates=None):
    """Return the register writes that set up the slot map, seeds and lanes."""
    writes = []
    for slot, constellation in enumerate(CONSTELLATIONS):
        writes.append((SLOT_MAP + 4 * slot, constellation.slot_map_word()))

    # Seed every lane through the mailbox while it is disabled
    for lane in range(LANES):
        for slot, constellation in enumerate(CONSTELLATIONS):
            for entry, word in enumerate(constellation.seeds(AMPLITUDE)):
                writes.append((MBOX_WDATA0, word & 0xFFFFFFFF))
                writes.append((MBOX_WDATA1, word >> 32))
                writes.append((MBOX_CMD, MBOX_GO | MBOX_WRITE | (lane << 8)
                               | (32 * slot + entry)))

    control = 1 | (KP << 1) | (KI << 5) | (LEARN << 9)
    for lane in range(LANES):
        gate = gates[lane] if gates else 0
        writes.append((CTRL + LANE_STRIDE * lane, control | (gate << 24)))
    return writes


def build_stream(lane, settings, rng):
    """Return the stream of one lane and the frame numbers that must coast."""
    carrier = Carrier(rng, amplitude=AMPLITUDE, phase_noise=PHASE_NOISE,
                      **CARRIERS[lane])
    low, high = settings["rates"]
    stream = LaneStream(carrier, rng, valid_rate=rng.uniform(low, high))
    coasting = set()
    while len(stream.samples) < settings["cycles"]:
        number = len(stream.frames)
        if number == 0:
            constellation = QPSK
        else:
            constellation = CONSTELLATIONS[rng.integers(len(CONSTELLATIONS))]
        slots = int(rng.integers(9, 21))
        tag_offset = int(rng.integers(0, 400))
        kind = settings["coasting"].get(number)
        if kind == "unmapped":
            frame = Frame(constellation, slots, rng, tag=UNMAPPED_TAG)
            coasting.add(number)
        else:
            frame = Frame(constellation, slots, rng)
        if kind == "late":
            tag_offset = LATE_TAG_OFFSET
            coasting.add(number)
        stream.add_frame(frame, tag_offset=tag_offset)
    del stream.samples[settings["cycles"]:]
    return stream, coasting


def stim_line(samples):
    line = 0
    for lane, (valid, start, pilot, modcod_valid, modcod, i, q) in enumerate(samples):
        field = ((valid << 35) | (start << 34) | (pilot << 33) | (modcod_valid << 32)
                 | (modcod << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF))
        line |= field << (36 * lane)
    return f"{line:054x}"


def expect_line(outputs):
    line = 0
    for lane, (valid, point, radius, angle, freq) in enumerate(outputs):
        field = (valid << 45) | (point << 40) | (radius << 28) | (angle << 16) | freq
        line |= field << (48 * lane)
    return f"{line:072x}"


def check_lanes(model, streams, coasting, points):
    """Print decision rates and fail where a lane did not lock."""
    failed = False
    for lane, stream in enumerate(streams):
        decided = np.array(points[lane])
        count = len(decided)
        kinds = np.array(stream.kinds[:count])
        labels = np.array(stream.labels[:count])
        frames = np.array(stream.frame_of_symbol[:count])
        data = kinds == DATA
        coast = np.isin(frames, list(coasting[lane]))
        learn = data & ~coast & (frames > 0)
        rate = np.mean(decided[learn] == labels[learn]) if learn.any() else 0.0
        coast_ok = bool(np.all(decided[data & coast] == 0))
        status = model.lanes[lane].status_word()
        frames_word = model.lanes[lane].frames_word()
        learned = frames_word & 0xFFFF
        coasted = frames_word >> 16
        gated = model.lanes[lane].centroid.gated_writes
        print(f"  lane {lane}: {count} symbols out, {learned} frames learned, "
              f"{coasted} coasted, data decided right {100 * rate:.2f}%, "
              f"{gated} updates gated, overflow {status >> 2 & 1}")
        if rate < 0.97 or not coast_ok or status & 4:
            failed = True
    return not failed


def generate(name, settings, folder):
    print(f"{name}: building streams")
    rng = np.random.default_rng(settings["seed"])
    gates = settings.get("gates")
    model = MudskipperCpr(LANES, gate_field=gates is not None)
    writes = configuration(gates)
    for address, data in writes:
        if not model.write(address, data):
            raise SystemExit(f"{name}: write {address:03x} got an ERROR response")
        if address == MBOX_CMD and model.read(MBOX_STATUS)[1] != 2:
            raise SystemExit(f"{name}: mailbox write did not end with DONE alone")

    streams = []
    coasting = []
    for lane in range(LANES):
        stream, frames = build_stream(lane, settings, rng)
        streams.append(stream)
        coasting.append(frames)

    print(f"{name}: running the model for {settings['cycles']} cycles")
    header = f"// Generated by {COMMAND}\n"
    points = [[] for _ in range(LANES)]
    with open(os.path.join(folder, f"{name}.cfg.hex"), "w") as cfg:
        cfg.write(header)
        cfg.write("// {addr[11:0], data[31:0]}\n")
        for address, data in writes:
            cfg.write(f"{address:03x}{data:08x}\n")
    with open(os.path.join(folder, f"{name}.stim.hex"), "w") as stim, \
            open(os.path.join(folder, f"{name}.expect.hex"), "w") as expect:
        stim.write(header)
        stim.write("// lane n in [36n +: 36] = {valid, frame_start, pilot, "
                   "modcod_valid, modcod[7:0], i[11:0], q[11:0]}\n")
        expect.write(header)
        expect.write("// lane n in [48n +: 48] = {2'b00, dem_valid, dem_point[4:0], "
                     "dem_radius[11:0], dem_angle[11:0], freq_estimate[15:0]}\n")
        for cycle in range(settings["cycles"]):
            samples = [stream.samples[cycle] for stream in streams]
            outputs = model.step(samples)
            stim.write(stim_line(samples) + "\n")
            expect.write(expect_line(outputs) + "\n")
            for lane, output in enumerate(outputs):
                if output[0]:
                    points[lane].append(output[1])
            if cycle % 5000 == 4999:
                print(f"{name}: {cycle + 1} cycles")

    ok = check_lanes(model, streams, coasting, points)
    print(f"{name}: {'locked' if ok else 'FAILED'}")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=HERE, help="folder for the vector files")
    parser.add_argument("sets", nargs="*", default=list(SETS), help="sets to write")
    args = parser.parse_args()
    ok = True
    for name in args.sets:
        ok &= generate(name, SETS[name], args.out)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
