import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from bpe_model import (  # noqa: E402
    Block,
    Blocked,
    Hit,
    Result,
    Track,
    find_peak,
    hit_depth,
    lane_and_slot,
    table_index,
    track_cycles,
    track_time,
)


# HELPERS

# Row 10 against entry_y 2000 gives dy = 2688 - 2000 = 688, and a depth scale
# of 0x8000 halves it, so depth = 344 and depth >> 8 = 1.
ROW = 10
ENTRY_Y = 2000
HALF = 0x8000
DEPTH = 344


def table_word(factor, angle_lo, angle_hi):
    return angle_hi << 24 | angle_lo << 16 | factor


def load(block, dir_bin, column, data, lane_mask=0xFF):
    for slot in range(3 if block.lanes < 8 else 2):
        block.write_table(lane_mask, table_index(dir_bin, column, slot, block.lanes), data)


def open_track(block, tag=0, gen=0, window_start=1000, bin_shift=2, dir_bin=0,
               entry_y=ENTRY_Y, depth_scale=HALF):
    block.send_track(Track(window_start=window_start, bin_shift=bin_shift, entry_y=entry_y,
                           depth_scale=depth_scale, dir_bin=dir_bin, tag=tag, gen=gen))


def hit(block, time, column=1, tag=0, gen=0, last=0, empty=0, row=ROW):
    block.send_hit(Hit(time=time, row=row, column=column, tag=tag, gen=gen, last=last, empty=empty))


def close(block, tag=0, gen=0):
    block.send_hit(Hit(column=31, tag=tag, gen=gen, last=1, empty=1))


@pytest.fixture
def block():
    # Column 1 counts every hypothesis with prop = 344 * 1.0 = 344.
    model = Block()
    load(model, 0, 1, table_word(0x0100, 0, 255))
    return model


# SIZING

def test_throughput():
    assert track_cycles(512) == 1088
    assert track_cycles(512, lanes=7) == 3 * 512 + 64
    assert track_cycles(512, lanes=6) == 1600
    assert track_cycles(0) == 64
    with pytest.raises(ValueError):
        track_cycles(1, lanes=5)


def test_table_index():
    # {dir_bin, column, s}: 5 * 64 + 17 * 2 + 1
    assert table_index(5, 17, 1) == 355
    # {dir_bin[1:0], column, s[1:0]}: 1 * 128 + 17 * 4 + 2
    assert table_index(5, 17, 2, lanes=6) == 198
    assert table_index(1, 17, 2, lanes=7) == 198
    assert table_index(7, 31, 1) == 511


def test_lane_and_slot():
    assert lane_and_slot(13) == (5, 1)
    assert lane_and_slot(13, lanes=6) == (1, 2)
    assert lane_and_slot(15, lanes=7) == (1, 2)


# WORDS

def test_hit_word():
    word = 0x3_0000_0000 | 1 << 31 | 2 << 29 | 17 << 24 | 200 << 16 | 0xBEEF
    assert Hit(time=0xBEEF, row=200, column=17, tag=2, gen=1, last=1, empty=1).word() == word
    assert Hit.from_word(word | 0xABC << 36) == Hit(0xBEEF, 200, 17, 2, 1, 1, 1)


def test_track_word():
    word = 1 << 57 | 3 << 55 | 6 << 52 | 0x1234 << 36 | 0xABCD << 20 | 9 << 16 | 0x0102
    track = Track(window_start=0x0102, bin_shift=9, entry_y=0xABCD, depth_scale=0x1234,
                  dir_bin=6, tag=3, gen=1)
    assert track.word() == word
    assert Track.from_word(word | 0x3F << 58) == track


def test_result_word():
    word = 1 << 61 | 2 << 59 | 13 << 53 | 1 << 37 | 16 << 16 | 1058
    result = Result(track_time=1058, peak_height=16, hit_count=1, peak_bin=13, tag=2, gen=1)
    assert result.word() == word
    assert Result.from_word(word) == result


def test_field_overflow():
    with pytest.raises(ValueError):
        Hit(column=32).word()


# GEOMETRY

def test_depth():
    assert hit_depth(ROW, ENTRY_Y, HALF) == DEPTH
    # dy = 128 - 1000 = -872, and 872 * 0.25 = 218
    assert hit_depth(0, 1000, 0x4000) == 218
    # dy = 65408 - 0, and 65408 * 0xFFFF >> 16 = 65407
    assert hit_depth(255, 0, 0xFFFF) == 65407


# PEAK FINDER

def test_peak_of_single_bin_is_the_lower_tie():
    sums = [0] * 64
    sums[14] = 16
    assert find_peak(sums) == (13, 16, 256)


def test_peak_fraction_truncates_toward_zero():
    sums = [0] * 64
    sums[9], sums[10], sums[11] = 7, 16, 2
    # T[10] = 25 beats T[9] = 23, and (2 - 7) * 256 / 25 = -51.2
    assert find_peak(sums) == (10, 25, -51)
    sums[9], sums[11] = 2, 7
    assert find_peak(sums) == (10, 25, 51)


def test_peak_tie_between_distant_bins():
    sums = [0] * 64
    sums[40] = 5
    sums[50] = 5
    sums[51] = 1
    # T[50] = T[51] = 6, and frac = 1 * 256 / 6
    assert find_peak(sums) == (50, 6, 42)
    sums[39] = 1
    # T[39] = T[40] = 6 now come first, and frac = 5 * 256 / 6
    assert find_peak(sums) == (39, 6, 213)


def test_track_time():
    assert track_time(1000, 2, 13, 256) == 1058
    assert track_time(500, 8, 10, -51) == 3137
    assert track_time(65530, 4, 0, 0) == 2


# HITS TO RESULTS

def test_single_hit(block):
    open_track(block, tag=2, gen=1)
    # rel = 400, cand = 400 - 344 = 56, bin = 56 >> 2 = 14
    hit(block, 1400, tag=2, gen=1, last=1)
    assert block.results == [Result(track_time=1058, peak_height=16, hit_count=1,
                                    peak_bin=13, tag=2, gen=1)]
    assert block.results[0].word() == 1 << 61 | 2 << 59 | 13 << 53 | 1 << 37 | 16 << 16 | 1058


def test_every_lane_counts_twice(block):
    open_track(block)
    hit(block, 1400)
    assert [block.histogram[lane][0][14] for lane in range(8)] == [2] * 8
    assert sum(map(sum, (block.histogram[lane][0] for lane in range(8)))) == 16


def test_adjacent_bins(block):
    open_track(block, bin_shift=0)
    hit(block, 1000 + 344 + 20)
    hit(block, 1000 + 344 + 21, last=1)
    # T[20] = T[21] = 32, frac = (16 - 0) * 256 / 32 = 128,
    # track_time = 1000 + (20 * 256 + 128 + 128) >> 8 = 1021
    assert block.results == [Result(1021, 32, 2, 20, 0, 0)]


def test_negative_fraction_end_to_end(block):
    # Column 3 counts lane 0 slot 0 alone, because the other words have an empty angle window.
    load(block, 0, 3, table_word(0x0100, 2, 0))
    block.write_table(0x01, table_index(0, 3, 0), table_word(0x0100, 0, 255))

    open_track(block, window_start=0, bin_shift=8)
    hit(block, 344 + 10 * 256)
    for _ in range(7):
        hit(block, 344 + 9 * 256 + 100, column=3)
    for _ in range(2):
        hit(block, 344 + 11 * 256 + 255, column=3)
    close(block)
    # frac = -51, track_time = (2560 - 51 + 128) << 8 >> 8 = 2637 (2636 if rounded down)
    assert block.results == [Result(2637, 25, 10, 10, 0, 0)]


def test_window_edge_bin_0(block):
    open_track(block)
    hit(block, 1000 + 344)
    hit(block, 1000 + 344 - 1)
    assert block.histogram[0][0][0] == 2
    assert sum(sum(block.histogram[lane][0]) for lane in range(8)) == 16
    close(block)
    # T[0] = T[1] = 16, frac = 0, track_time = 1000 + (128 << 2 >> 8) = 1002
    assert block.results == [Result(1002, 16, 2, 0, 0, 0)]


def test_window_edge_bin_63(block):
    open_track(block)
    hit(block, 1000 + 344 + 255)
    hit(block, 1000 + 344 + 256, last=1)
    # T[62] = T[63] = 16, frac = 256, track_time = 1000 + (16256 << 2 >> 8) = 1254
    assert block.results == [Result(1254, 16, 2, 62, 0, 0)]


def test_negative_rel():
    block = Block()
    load(block, 0, 2, table_word(0x0000, 0, 255))

    # Factor 0 makes cand = rel.
    open_track(block, window_start=1, bin_shift=15)
    hit(block, 0, column=2)
    hit(block, 1, column=2, last=1)
    # Only time 1 counts (bin 0), and track_time = 1 + (128 << 15 >> 8) = 16385.
    # A 16-bit rel of time 0 would wrap to 65535 and count in bin 1.
    assert block.results == [Result(16385, 16, 2, 0, 0, 0)]

    open_track(block, gen=1, window_start=65535, bin_shift=0)
    hit(block, 0, column=2, gen=1)
    hit(block, 65534, column=2, gen=1, last=1)
    assert block.results[1] == Result(65535, 0, 2, 0, 0, 1)


def test_product_limit():
    # Row 32 against entry_y 128 gives dy = 8192 and depth = 4096, depth >> 8 = 16.
    block = Block()
    load(block, 0, 4, table_word(4095, 16, 16))
    load(block, 0, 5, table_word(4096, 16, 16))

    open_track(block, window_start=0, bin_shift=0, entry_y=128)
    # 4096 * 4095 = 16773120, prop = 65520, cand = 15
    hit(block, 65535, column=4, row=32)
    # 4096 * 4096 = 2**24 does not count. A prop cut to 16 bits would be 0 and count bin 10.
    hit(block, 10, column=5, row=32, last=1)
    # T[14] = T[15] = 16, track_time = (14 * 256 + 256 + 128) >> 8 = 15
    assert block.results == [Result(15, 16, 2, 14, 0, 0)]


def test_angle_window_edges():
    block = Block()
    load(block, 0, 6, table_word(0x0100, 1, 1))
    load(block, 0, 7, table_word(0x0100, 2, 9))
    load(block, 0, 8, table_word(0x0100, 0, 0))

    open_track(block, bin_shift=0)
    hit(block, 1000 + 344 + 5, column=6)
    hit(block, 1000 + 344 + 20, column=7)
    hit(block, 1000 + 344 + 40, column=8, last=1)
    # Only depth >> 8 = 1 inside [1, 1] counts, track_time = 1000 + (1408 >> 8) = 1005
    assert block.results == [Result(1005, 16, 3, 4, 0, 0)]


def test_empty_track():
    block = Block()
    open_track(block, tag=3, gen=1, window_start=65530, bin_shift=4)
    # The close-only word names column 31, whose table words were never written.
    close(block, tag=3, gen=1)
    # track_time = 65530 + (128 << 4 >> 8) = 65538, which wraps to 2
    assert block.results == [Result(2, 0, 0, 0, 3, 1)]


def test_close_only_word_after_hits(block):
    open_track(block)
    hit(block, 1400)
    hit(block, 1400)
    hit(block, 1400, empty=1)
    assert block.results == []
    assert block.status() == 1 << 16
    close(block)
    assert block.results == [Result(1058, 32, 2, 13, 0, 0)]
    assert block.status() == 0


def test_generation_mismatch(block):
    open_track(block, tag=1, gen=0)
    hit(block, 1400, tag=1, gen=1)
    hit(block, 1400, tag=1, gen=1, last=1)
    hit(block, 1400, tag=3, gen=0)
    assert block.results == []
    assert block.status() == 0x2_0003

    hit(block, 1400, tag=1, gen=0, last=1)
    assert block.results == [Result(1058, 16, 1, 13, 1, 0)]
    assert block.status() == 3


def test_discarded_close_only_word(block):
    open_track(block, tag=1, gen=1)
    close(block, tag=1, gen=0)
    close(block, tag=2, gen=1)
    assert block.results == []
    assert block.status() == 0x2_0002


def test_saturation(block):
    open_track(block)
    for _ in range(65540):
        hit(block, 1400)
    close(block)
    # Every lane's bin 14 stops at 65535 and the sum is 8 * 65535.
    assert block.results == [Result(1058, 524280, 65535, 13, 0, 0)]


def test_discard_counter_saturates(block):
    for _ in range(65540):
        hit(block, 1400, tag=2)
    assert block.status() == 0xFFFF
    block.clear()
    assert block.status() == 0


def test_slot_reuse_starts_from_zero(block):
    open_track(block, gen=0)
    for _ in range(3):
        hit(block, 1400)
    close(block, gen=0)
    open_track(block, gen=1)
    # rel = 464, cand = 120, bin 30, track_time = 1000 + (7808 << 2 >> 8) = 1122
    hit(block, 1464, gen=1, last=1)
    assert block.results[1] == Result(1122, 16, 1, 29, 0, 1)
    assert all(block.histogram[lane][0] == [0] * 64 for lane in range(8))


def test_record_waits_for_its_slot(block):
    open_track(block, tag=2, gen=0, window_start=1000)
    hit(block, 1400, tag=2, gen=0)
    open_track(block, tag=2, gen=1, window_start=1100)
    assert block.status() == 1 << 18

    hit(block, 1400, tag=2, gen=1)
    hit(block, 1400, tag=2, gen=0, last=1)
    # The new track starts at 1100, so time 1500 gives cand 56 and bin 14 again.
    hit(block, 1500, tag=2, gen=1, last=1)
    assert block.results == [Result(1058, 32, 2, 13, 2, 0), Result(1158, 16, 1, 13, 2, 1)]
    assert block.status() == 1


def test_second_record_behind_a_waiting_one(block):
    open_track(block, tag=0, gen=0)
    open_track(block, tag=0, gen=1)
    with pytest.raises(Blocked):
        open_track(block, tag=1, gen=0)


def test_results_in_closing_order(block):
    open_track(block, tag=0)
    open_track(block, tag=1, window_start=1004)
    hit(block, 1400, tag=0)
    hit(block, 1404, tag=1, last=1)
    close(block, tag=0)
    assert [(result.tag, result.track_time) for result in block.results] == [(1, 1062), (0, 1058)]


def test_unwritten_table_word(block):
    open_track(block)
    with pytest.raises(LookupError):
        hit(block, 1400, column=2)


def test_table_lane_mask_and_order():
    block = Block()
    block.write_table(0xFF, 300, 0x11111111)
    block.write_table(0x05, 300, 0x22222222)
    assert [block.read_table(lane, 300) for lane in range(4)] == [0x22222222, 0x11111111, 0x22222222, 0x11111111]
    assert block.read_table(0, 301) is None


@pytest.mark.parametrize("lanes, per_lane", [
    (6, [3, 3, 3, 3, 2, 2]),
    (7, [3, 3, 2, 2, 2, 2, 2]),
])
def test_fewer_lanes(lanes, per_lane):
    block = Block(lanes)
    # Direction bin 5 reads the words of direction bin 1 below 8 lanes.
    for slot in range(3):
        block.write_table(0xFF, 1 << 7 | 1 << 2 | slot, table_word(0x0100, 0, 255))

    open_track(block, dir_bin=5)
    hit(block, 1400)
    assert [block.histogram[lane][0][14] for lane in range(lanes)] == per_lane
    close(block)
    assert block.results == [Result(1058, 16, 1, 13, 0, 0)]
