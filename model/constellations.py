# DVB-S2X style constellations

import math

import numpy as np

from cpr_model import (CORDIC_GAIN, TABLE_ENTRIES, TURN, slot_map_word,
                       statistics_word)


class Constellation:
    """Point set with its decision rings and ideal statistics seeds.

    Points are numbered ring by ring from the innermost physical ring, in
    rising angle from 0 degrees within each ring, and that number is the
    point's LABEL. Physical rings listed together in one decision ring are
    merged into one ring of the table in angular order.
    """

    def __init__(self, name, tag, rings, decision_rings=None):
        self.name = name
        self.tag = tag
        points = []
        physical = []
        for ring, (count, radius, offset) in enumerate(rings):
            angles = [(offset + 360.0 * k / count) % 360.0 for k in range(count)]
            for degrees in sorted(angles):
                points.append(radius * complex(math.cos(math.radians(degrees)),
                                               math.sin(math.radians(degrees))))
                physical.append(ring)
        points = np.array(points)
        self.points = points / math.sqrt(np.mean(np.abs(points) ** 2))
        self.physical_ring = np.array(physical)

        # Entries of each decision ring in rising angle
        if decision_rings is None:
            decision_rings = [[ring] for ring in range(len(rings))]
        self.decision_rings = []
        for members in decision_rings:
            numbers = [n for n in range(len(points)) if physical[n] in members]
            numbers.sort(key=lambda n: self.angle_lsb(n))
            self.decision_rings.append(numbers)
        self.entries = [n for ring in self.decision_rings for n in ring]
        assert len(self.entries) % 4 == 0 and len(self.entries) <= TABLE_ENTRIES

    def __len__(self):
        return len(self.points)

    def angle_lsb(self, number):
        angle = math.atan2(self.points[number].imag, self.points[number].real)
        return round(angle * TURN / (2 * math.pi)) % TURN

    def ends(self):
        ends = []
        total = 0
        for ring in self.decision_rings:
            total += len(ring)
            ends.append(total)
        return ends

    def slot_map_word(self):
        return slot_map_word(self.tag, self.ends())

    def ideal_radius(self, number, amplitude):
        """Table radius of a point for a unit-energy amplitude in input LSB."""
        return round(8 * CORDIC_GAIN * amplitude * abs(self.points[number]))

    def seeds(self, amplitude):
        """Return the 32 statistics words of the slot at the ideal points."""
        words = [0] * TABLE_ENTRIES
        entry = 0
        for ring in self.decision_rings:
            ring_radius = round(8 * CORDIC_GAIN * amplitude
                                * np.mean(np.abs(self.points[ring])))
            for position, number in enumerate(ring):
                words[entry] = statistics_word(
                    self.ideal_radius(number, amplitude),
                    self.angle_lsb(number),
                    number,
                    ring_radius if position == 0 else 0)
                entry += 1
        return words


QPSK = Constellation("QPSK", 0x07, [(4, 1.0, 45.0)])
PSK8 = Constellation("8PSK", 0x0E, [(8, 1.0, 0.0)])
APSK16 = Constellation("16APSK 4+12", 0x13, [(4, 1.0, 45.0), (12, 2.7, 15.0)])
APSK32 = Constellation("32APSK 4+12+16", 0x18,
                       [(4, 1.0, 45.0), (12, 2.84, 15.0), (16, 5.27, 0.0)])
APSK32_L = Constellation("32APSK 4+8+4+16", 0x40,
                         [(4, 1.0, 45.0), (8, 2.6, 22.5), (4, 3.0, 45.0),
                          (16, 5.0, 11.25)],
                         [[0], [1, 2], [3]])

CONSTELLATIONS = (QPSK, PSK8, APSK16, APSK32, APSK32_L)
