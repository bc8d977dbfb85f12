# CORDIC tests

import math

import numpy as np

from cpr_model import CORDIC_GAIN, TURN, cordic


def test_cordic_against_floating_point():
    rng = np.random.default_rng(7)
    samples = rng.integers(-2048, 2048, size=(40000, 2))
    worst_radius = 0.0
    worst_angle = {128: 0.0, 512: 0.0}
    for i, q in samples:
        i = int(i)
        q = int(q)
        magnitude = math.hypot(i, q)
        if magnitude < 128 or magnitude > 2047:
            continue
        radius, theta = cordic(i, q)
        worst_radius = max(worst_radius, abs(radius - 8 * CORDIC_GAIN * magnitude))
        ideal = math.atan2(q, i) * TURN / (2 * math.pi)
        error = abs((theta - ideal + TURN / 2) % TURN - TURN / 2)
        for floor in worst_angle:
            if magnitude >= floor:
                worst_angle[floor] = max(worst_angle[floor], error)
    print(f"\nCORDIC radius error {worst_radius:.2f} LSB of r, angle error "
          f"{worst_angle[512]:.2f} LSB above |iq| 512, "
          f"{worst_angle[128]:.2f} LSB above |iq| 128")
    assert worst_radius <= 8
    assert worst_angle[512] <= 12
    assert worst_angle[128] <= 32


def test_cordic_axes_and_extremes():
    # Check the quadrant pre-rotation on the axes
    assert cordic(1000, 0)[1] in range(TURN - 4, TURN)
    assert abs(cordic(0, 1000)[1] - 16384) <= 4
    assert abs(cordic(-1000, 0)[1] - 32768) <= 4
    assert abs(cordic(0, -1000)[1] - 49152) <= 4

    # Check that the largest input stays inside 16 bits of radius
    radius, theta = cordic(-2048, -2048)
    print(f"\nradius of (-2048, -2048) is {radius}")
    assert abs(radius - 8 * CORDIC_GAIN * 2048 * math.sqrt(2)) <= 8
    assert radius < 1 << 16
    assert abs(theta - 40960) <= 8
