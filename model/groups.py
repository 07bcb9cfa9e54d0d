# Lane maps and groups

from registers import OKAY, SLVERR

LANES = 4
START_MARGIN = 8
WORDS_PER_BLOCK = 12
BLOCKS_BEFORE_IDLE = 13

LANE_MAPS = {
    0: ((0, 1), (2, 3)),
    1: ((0, 1, 2), (3,)),
    2: ((0,), (1, 2, 3)),
}
RESET_LANE_MAP = 0


def groups(lane_map):
    return LANE_MAPS[lane_map]


def group_of(lane_map, lane):
    for index, members in enumerate(LANE_MAPS[lane_map]):
        if lane in members:
            return index
    raise ValueError("lane %d is in no group" % lane)


def write_lane_map(current, value):
    # Refuse a write of 3, which stores nothing and is no mode change
    value &= 3
    if value in LANE_MAPS:
        return value, True, OKAY
    return current, False, SLVERR


def first_start_word(counts):
    return max(counts) + START_MARGIN


def next_start_word(previous, blocks_in_row, counts):
    step = WORDS_PER_BLOCK
    if blocks_in_row == BLOCKS_BEFORE_IDLE:
        step += 1
    return max(previous + step, max(counts) + START_MARGIN)
