from collections import Counter
from dataclasses import dataclass
from typing import ClassVar

HYPOTHESES = 16
BINS = 64
TAGS = 4
TABLE_WORDS = 512
COUNT_LIMIT = 0xFFFF
PRODUCT_LIMIT = 1 << 24
LANE_CHOICES = (6, 7, 8)


# WORDS

class Word:
    LAYOUT: ClassVar[tuple] = ()

    @classmethod
    def from_word(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.LAYOUT})

    def word(self):
        value = 0
        for name, low, width in self.LAYOUT:
            field = getattr(self, name)
            if not 0 <= field < 1 << width:
                raise ValueError(f"{type(self).__name__}.{name} = {field} does not fit {width} bits")
            value |= field << low
        return value


@dataclass(frozen=True)
class Hit(Word):
    LAYOUT: ClassVar[tuple] = (
        ("time", 0, 16),
        ("row", 16, 8),
        ("column", 24, 5),
        ("tag", 29, 2),
        ("gen", 31, 1),
        ("last", 32, 1),
        ("empty", 33, 1),
    )
    time: int = 0
    row: int = 0
    column: int = 0
    tag: int = 0
    gen: int = 0
    last: int = 0
    empty: int = 0


@dataclass(frozen=True)
class Track(Word):
    LAYOUT: ClassVar[tuple] = (
        ("window_start", 0, 16),
        ("bin_shift", 16, 4),
        ("entry_y", 20, 16),
        ("depth_scale", 36, 16),
        ("dir_bin", 52, 3),
        ("tag", 55, 2),
        ("gen", 57, 1),
    )
    window_start: int = 0
    bin_shift: int = 0
    entry_y: int = 0
    depth_scale: int = 0
    dir_bin: int = 0
    tag: int = 0
    gen: int = 0


@dataclass(frozen=True)
class TableEntry(Word):
    LAYOUT: ClassVar[tuple] = (
        ("factor", 0, 16),
        ("angle_lo", 16, 8),
        ("angle_hi", 24, 8),
    )
    factor: int = 0
    angle_lo: int = 0
    angle_hi: int = 0


@dataclass(frozen=True)
class Result(Word):
    LAYOUT: ClassVar[tuple] = (
        ("track_time", 0, 16),
        ("peak_height", 16, 21),
        ("hit_count", 37, 16),
        ("peak_bin", 53, 6),
        ("tag", 59, 2),
        ("gen", 61, 1),
    )
    track_time: int = 0
    peak_height: int = 0
    hit_count: int = 0
    peak_bin: int = 0
    tag: int = 0
    gen: int = 0


# SIZING

def check_lanes(lanes):
    if lanes not in LANE_CHOICES:
        raise ValueError(f"LANES must be 6, 7 or 8, not {lanes}")


def slots_per_hit(lanes=8):
    check_lanes(lanes)
    return -(-HYPOTHESES // lanes)


def track_cycles(hits, lanes=8):
    return slots_per_hit(lanes) * hits + BINS


def lane_and_slot(hypothesis, lanes=8):
    check_lanes(lanes)
    return hypothesis % lanes, hypothesis // lanes


def table_index(dir_bin, column, slot, lanes=8):
    check_lanes(lanes)
    if lanes == 8:
        return (dir_bin & 7) << 6 | (column & 31) << 1 | (slot & 1)
    return (dir_bin & 3) << 7 | (column & 31) << 2 | (slot & 3)


# ARITHMETIC

def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def hit_depth(row, entry_y, depth_scale):
    dy = (row * 256 + 128) - entry_y
    return (min(abs(dy), 0xFFFF) * depth_scale) >> 16


def hypothesis_outcome(rel, depth, entry, bin_shift):
    """Return (outcome, bin), where bin is None unless the outcome is "counted"."""
    product = depth * entry.factor
    if product >= PRODUCT_LIMIT:
        return "product", None

    if not entry.angle_lo <= depth >> 8 <= entry.angle_hi:
        return "angle", None

    cand = rel - (product >> 8)
    if cand < 0:
        return "negative", None

    bin_number = cand >> bin_shift
    if bin_number >= BINS:
        return "beyond", None
    return "counted", bin_number


def find_peak(sums):
    """Peak bin, height and centroid fraction of a drained window."""
    padded = [0] + list(sums) + [0]
    peak_bin = 0
    peak_height = -1
    for b in range(BINS):
        height = padded[b] + padded[b + 1] + padded[b + 2]
        if height > peak_height:
            peak_bin = b
            peak_height = height

    if peak_height == 0:
        return peak_bin, 0, 0
    frac = divide_toward_zero((padded[peak_bin + 2] - padded[peak_bin]) * 256, peak_height)
    return peak_bin, peak_height, frac


def track_time(window_start, bin_shift, peak_bin, frac):
    return (window_start + (((peak_bin * 256 + frac + 128) << bin_shift) >> 8)) % 65536


# BLOCK

class Blocked(Exception):
    """A record that a sender waiting for each acceptance could never get in."""


class Block:
    def __init__(self, lanes=8):
        check_lanes(lanes)
        self.lanes = lanes
        self.table = [[None] * TABLE_WORDS for _ in range(lanes)]
        self.histogram = [[[0] * BINS for _ in range(TAGS)] for _ in range(lanes)]
        self.slots = [None] * TAGS
        self.hit_counts = [0] * TAGS
        self.waiting = None
        self.discards = 0
        self.results = []
        self.outcomes = Counter()

    # ring commands

    def write_table(self, lane_mask, addr, data):
        entry = TableEntry.from_word(data)
        for lane in range(self.lanes):
            if lane_mask >> lane & 1:
                self.table[lane][addr] = entry

    def read_table(self, lane, addr):
        entry = self.table[lane][addr]
        return None if entry is None else entry.word()

    def status(self):
        open_mask = sum(1 << tag for tag in range(TAGS) if self.slots[tag] is not None)
        return self.discards | open_mask << 16

    def clear(self):
        self.discards = 0

    # track link

    def send_track(self, record):
        track = Track.from_word(record) if isinstance(record, int) else record
        if self.waiting is not None:
            raise Blocked(f"record for tag {track.tag} offered while the record for tag "
                          f"{self.waiting.tag} still waits for its slot")

        if self.slots[track.tag] is None:
            self._open(track)
        else:
            self.waiting = track

    def _open(self, track):
        self.slots[track.tag] = track
        self.hit_counts[track.tag] = 0

    # hit link

    def send_hit(self, word):
        hit = Hit.from_word(word) if isinstance(word, int) else word
        track = self.slots[hit.tag]
        if track is None or track.gen != hit.gen:
            self.discards = min(self.discards + 1, COUNT_LIMIT)
            self.outcomes["discarded"] += 1
            return

        if not hit.empty:
            self.hit_counts[hit.tag] = min(self.hit_counts[hit.tag] + 1, COUNT_LIMIT)
            self._dispatch(track, hit)

        if hit.last:
            self._drain(hit.tag)

    def _dispatch(self, track, hit):
        depth = hit_depth(hit.row, track.entry_y, track.depth_scale)
        rel = hit.time - track.window_start
        for hypothesis in range(HYPOTHESES):
            lane, slot = lane_and_slot(hypothesis, self.lanes)
            addr = table_index(track.dir_bin, hit.column, slot, self.lanes)
            entry = self.table[lane][addr]
            if entry is None:
                raise LookupError(f"lane {lane} reads table word {addr}, which was never written")

            outcome, bin_number = hypothesis_outcome(rel, depth, entry, track.bin_shift)
            self.outcomes[outcome] += 1
            if bin_number is None:
                continue

            window = self.histogram[lane][track.tag]
            if window[bin_number] == COUNT_LIMIT:
                self.outcomes["saturated"] += 1
            window[bin_number] = min(window[bin_number] + 1, COUNT_LIMIT)
            if bin_number in (0, BINS - 1):
                self.outcomes[f"bin {bin_number}"] += 1

    # peak finder

    def _drain(self, tag):
        track = self.slots[tag]
        sums = [0] * BINS
        for lane in range(self.lanes):
            window = self.histogram[lane][tag]
            for b in range(BINS):
                sums[b] += window[b]
                window[b] = 0

        peak_bin, peak_height, frac = find_peak(sums)
        self.results.append(Result(
            track_time=track_time(track.window_start, track.bin_shift, peak_bin, frac),
            peak_height=peak_height,
            hit_count=self.hit_counts[tag],
            peak_bin=peak_bin,
            tag=tag,
            gen=track.gen,
        ))

        # The slot frees when the drain starts, and a waiting record takes it
        # before the next hit is looked up.
        self.slots[tag] = None
        if self.waiting is not None and self.waiting.tag == tag:
            self._open(self.waiting)
            self.waiting = None
