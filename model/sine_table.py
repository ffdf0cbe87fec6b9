"""Coarse quarter-wave tables of the sine lane."""

import math


def round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def sin_table(entries):
    step = math.pi / (2 * entries)
    return [min(round_away(math.sin((index + 0.5) * step) * 2**16), 65535) for index in range(entries)]


def cos_table(entries):
    step = math.pi / (2 * entries)
    return [round_away(math.cos((index + 0.5) * step) * step * 2**20) for index in range(entries)]
