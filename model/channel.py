# Lane stimulus: frames, carrier and port samples

import math

import numpy as np

from cpr_model import HEADER_SYMBOLS

SLOT_SYMBOLS = 90
PILOT_SYMBOLS = 36
PILOT_POINT = complex(math.sqrt(0.5), math.sqrt(0.5))

# Symbol kinds of the generated stream
HEADER = 0
PILOT = 1
DATA = 2


class Frame:
    """One PLFRAME: header, data slots and pilot blocks, with its MODCOD tag."""

    def __init__(self, constellation, slots, rng, pilot_period=8, pilots=True,
                 tag=None):
        self.constellation = constellation
        self.tag = constellation.tag if tag is None else tag
        header = rng.integers(0, 2, HEADER_SYMBOLS)

        # Build the header as pi/2-BPSK
        points = []
        kinds = []
        labels = []
        for n, bit in enumerate(header):
            angle = math.pi / 4 + (math.pi / 2) * (n % 2) + math.pi * bit
            points.append(complex(math.cos(angle), math.sin(angle)))
            kinds.append(HEADER)
            labels.append(-1)

        # Add data slots with a pilot block after every pilot_period slots
        for slot in range(slots):
            numbers = rng.integers(0, len(constellation), SLOT_SYMBOLS)
            points.extend(constellation.points[numbers])
            kinds.extend([DATA] * SLOT_SYMBOLS)
            labels.extend(numbers)
            if pilots and (slot + 1) % pilot_period == 0 and slot + 1 < slots:
                points.extend([PILOT_POINT] * PILOT_SYMBOLS)
                kinds.extend([PILOT] * PILOT_SYMBOLS)
                labels.extend([-1] * PILOT_SYMBOLS)

        self.points = np.array(points)
        self.kinds = np.array(kinds)
        self.labels = np.array(labels)

    def __len__(self):
        return len(self.points)


class Carrier:
    """Transponder and carrier impairments of one lane."""

    def __init__(self, rng, amplitude=1000.0, esn0_db=20.0, frequency=0.0,
                 phase=0.0, phase_noise=0.0, compression=0.0, conversion=0.0):
        self.rng = rng
        self.amplitude = amplitude
        self.sigma = math.sqrt(10.0 ** (-esn0_db / 10.0) / 2.0)
        self.frequency = frequency
        self.phase = math.radians(phase)
        self.phase_noise = math.radians(phase_noise)
        self.compression = compression
        self.conversion = math.radians(conversion)
        self.index = 0

    def transmit(self, points):
        """Return 12-bit I and Q of the received points."""
        count = len(points)

        # Compress each ring and rotate it by its AM/PM
        magnitude = np.abs(points)
        points = points / (1.0 + self.compression * magnitude ** 2)
        points = points * np.exp(1j * self.conversion * magnitude ** 2)

        # Turn by the carrier offset and the phase noise
        steps = self.rng.standard_normal(count) * self.phase_noise
        walk = self.phase + np.cumsum(steps)
        self.phase = float(walk[-1])
        symbols = self.index + np.arange(count)
        self.index += count
        points = points * np.exp(1j * (2 * math.pi * self.frequency * symbols + walk))

        # Add noise and quantize
        noise = self.sigma * (self.rng.standard_normal(count)
                              + 1j * self.rng.standard_normal(count))
        received = (points + noise) * self.amplitude
        i = np.clip(np.round(received.real), -2048, 2047).astype(int)
        q = np.clip(np.round(received.imag), -2048, 2047).astype(int)
        return i, q


class LaneStream:
    """Port samples of one lane, cycle by cycle, with the symbols they carry."""

    def __init__(self, carrier, rng, valid_rate=1.0):
        self.carrier = carrier
        self.rng = rng
        self.valid_rate = valid_rate
        self.samples = []
        self.kinds = []
        self.labels = []
        self.frame_of_symbol = []
        self.frames = []
        self.modcod = 0

    def symbol_count(self):
        return len(self.kinds)

    def bubble(self):
        i, q = (int(v) for v in self.rng.integers(-2048, 2048, 2))
        pilot = self.samples[-1][2] if self.samples else 0
        return (0, 0, pilot, 0, self.modcod, i, q)

    def add_frame(self, frame, tag_offset=120):
        """Append a frame whose tag comes with symbol tag_offset of the frame."""
        i, q = self.carrier.transmit(frame.points)
        i = i.tolist()
        q = q.tolist()
        pilots = (frame.kinds == PILOT).tolist()
        self.frames.append(frame)
        number = len(self.frames) - 1
        for n in range(len(frame)):
            # Insert bubbles at the lane's rate
            while self.valid_rate < 1.0 and self.rng.random() > self.valid_rate:
                self.samples.append(self.bubble())

            modcod_valid = 0
            if n == tag_offset:
                self.modcod = frame.tag
                modcod_valid = 1
                # Move the tag to the bubble before its symbol, where there is
                # one inside the frame, since a tag ahead of the frame start
                # belongs to the frame before
                last = self.samples[-1] if n > 0 else None
                if last is not None and not last[0] and self.rng.random() < 0.5:
                    self.samples[-1] = last[:3] + (1, self.modcod) + last[5:]
                    modcod_valid = 0

            self.samples.append((1, int(n == 0), int(pilots[n]), modcod_valid,
                                 self.modcod, i[n], q[n]))
        self.kinds.extend(frame.kinds.tolist())
        self.labels.extend(frame.labels.tolist())
        self.frame_of_symbol.extend([number] * len(frame))
