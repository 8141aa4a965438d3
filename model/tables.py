"""Constant tables shared by the reference model and the RTL ROMs."""

import math

POINT_RADIUS = 511
APSK_RING_RATIO = 2.85
SINE_ENTRIES = 128
SINE_AMPLITUDE = 1023


def round_half_up(value):
    return math.floor(value + 0.5)


# DVB-S2 labels: entry d holds the point whose bit label is d
QPSK_ANGLES = [1, -1, 3, -3]
PSK8_ANGLES = [1, 0, 4, 5, 2, 7, 3, 6]
APSK16_OUTER = [
    (0, 3), (1, -3), (2, 9), (3, -9),
    (4, 1), (5, -1), (6, 11), (7, -11),
    (8, 5), (9, -5), (10, 7), (11, -7),
]
APSK16_INNER = [(12, 3), (13, -3), (14, 9), (15, -9)]


def point(radius, angle):
    return (round_half_up(radius * math.cos(angle)), round_half_up(radius * math.sin(angle)))


def constellation(modcod):
    """Unit points as signed 10-bit (I, Q) pairs, indexed by label."""
    if modcod == 0:
        return [point(POINT_RADIUS, quarter * math.pi / 4) for quarter in QPSK_ANGLES]
    if modcod == 1:
        return [point(POINT_RADIUS, eighth * math.pi / 4) for eighth in PSK8_ANGLES]
    inner_radius = round_half_up(POINT_RADIUS / APSK_RING_RATIO)
    points = [None] * 16
    for label, twelfth in APSK16_OUTER:
        points[label] = point(POINT_RADIUS, twelfth * math.pi / 12)
    for label, twelfth in APSK16_INNER:
        points[label] = point(inner_radius, twelfth * math.pi / 12)
    return points


def bits_per_symbol(modcod):
    return {0: 2, 1: 3}.get(modcod, 4)


def sine_table():
    """Quarter-wave table sampled at the middle of each step."""
    step = math.pi / 2 / SINE_ENTRIES
    return [round_half_up(SINE_AMPLITUDE * math.sin((index + 0.5) * step)) for index in range(SINE_ENTRIES)]


SINE_TABLE = sine_table()


def cos_sin(phase):
    """Cosine and sine of a 16-bit phase, from the top nine bits."""
    quadrant = (phase >> 14) & 3
    index = (phase >> 7) & (SINE_ENTRIES - 1)
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[SINE_ENTRIES - 1 - index]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling
