#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from pathlib import Path

from bpe_model import HYPOTHESES, TAGS, Block, Hit, Track, hit_depth, lane_and_slot, slots_per_hit, table_index

SEED = 1729
LANES = 8                   # --lanes sets it for the derivative
HEADER = "// model/gen_cases.py generates this file\n"

# Direction bins and the columns loaded for each.
COLUMNS = {
    0: (3, 12),
    2: (9,),
    3: (7, 20),
    5: (1, 30),
    7: (15,),
}
STEEP = (7, 15)  # lanes 4 to 7 get a factor of 240, so deep hits pass 2**24
TABLE_WRITES_PER_SLOT = 24  # the testbench holds 24 table writes for each slot of a hit
HIT_LIMIT = 1500

KIND_TRACK = 1
KIND_HIT = 2


# TABLE

def plan_table(rng):
    writes = []
    for dir_bin, columns in COLUMNS.items():
        for column in columns:
            for slot in range(slots_per_hit(LANES)):
                addr = table_index(dir_bin, column, slot, LANES)
                angle_lo = rng.choice((0, 0, 1, 2))
                angle_hi = rng.choice((3, 4, 6, 255))
                writes.append((0xFF, addr, angle_hi << 24 | angle_lo << 16 | rng.randrange(0x0080, 0x0300)))
                if rng.random() < 0.5:
                    mask = rng.randrange(1, 255)
                    writes.append((mask, addr, angle_hi << 24 | angle_lo << 16 | rng.randrange(0x0040, 0x0400)))

    # Rewrite one word so that the second write must win.
    _, addr, data = writes[0]
    writes.append((0x3C, addr, data ^ 0x0000_0155))

    for slot in range(slots_per_hit(LANES)):
        addr = table_index(STEEP[0], STEEP[1], slot, LANES)
        writes.append((0xF0, addr, 255 << 24 | 0xF000))

    limit = TABLE_WRITES_PER_SLOT * slots_per_hit(LANES)
    if len(writes) > limit:
        raise SystemExit(f"table plan has {len(writes)} writes, more than {limit}")
    return writes


# TRACKS

class Plan:
    def __init__(self, rng, block, track, hits):
        self.rng = rng
        self.block = block
        self.track = track
        self.remaining = hits
        self.close_only = rng.random() < 0.4
        self.centre = rng.randrange(8, 56)
        self.entry_row = track.entry_y >> 8
        self.repeat = None

    def prop(self, row, column, hypothesis):
        track = self.track
        lane, slot = lane_and_slot(hypothesis, LANES)
        entry = self.block.read_table(lane, table_index(track.dir_bin, column, slot, LANES))
        depth = hit_depth(row, track.entry_y, track.depth_scale)
        return (depth * (entry & 0xFFFF)) >> 8

    def next_word(self):
        """The next hit word of the track, and whether it closed the track."""
        track = self.track
        if self.remaining == 0:
            return Hit(column=self.rng.randrange(32), tag=track.tag, gen=track.gen, last=1, empty=1).word(), True

        self.remaining -= 1
        last = int(self.remaining == 0 and not self.close_only)
        if self.repeat is not None and self.rng.random() < 0.5:
            return self.repeat | last << 32, bool(last)

        width = 64 << track.bin_shift
        choice = self.rng.random()
        if choice < 0.15:
            cand = self.rng.choice((0, -1, width - 1, width, 1, width - 2))
        elif choice < 0.22:
            cand = None
        else:
            spread = max(1, width // 16)
            cand = (self.centre << track.bin_shift) + int(self.rng.gauss(0, spread))

        for _ in range(100):
            row = min(255, max(0, self.entry_row + self.rng.randrange(-40, 41)))
            column = self.rng.choice(COLUMNS[track.dir_bin])
            if cand is None:
                time = track.window_start - self.rng.randrange(1, 400)
            else:
                time = track.window_start + self.prop(row, column, self.rng.randrange(HYPOTHESES)) + cand
            if 0 <= time <= 0xFFFF:
                break
        else:
            raise SystemExit(f"no hit time fits for tag {track.tag}")

        word = Hit(time=time, row=row, column=column, tag=track.tag, gen=track.gen).word()
        self.repeat = word
        return word | last << 32, bool(last)


def plan_tracks(rng):
    """Three tracks for each tag, with gen toggled between them."""
    tracks = []
    for tag in range(TAGS):
        gen = tag & 1
        for turn in range(3):
            dir_bin = rng.choice(sorted(COLUMNS))
            close_only = tag == 3 and turn == 1
            track = Track(
                window_start=65530 if close_only else rng.randrange(1000, 50000),
                bin_shift=4 if close_only else rng.randrange(2, 6),
                entry_y=rng.randrange(60 * 256, 200 * 256),
                depth_scale=rng.randrange(0x0800, 0x1800),
                dir_bin=dir_bin,
                tag=tag,
                gen=gen,
            )
            tracks.append((track, 0 if close_only else rng.randrange(5, 61)))
            gen ^= 1
    return tracks


# SEQUENCE

def build(rng, block):
    queues = {tag: [] for tag in range(TAGS)}
    for track, hits in plan_tracks(rng):
        queues[track.tag].append((track, hits))

    items = []
    events = Counter()
    active = {}
    waiting = None
    early_done = False

    def send_track(track, hits):
        block.send_track(track)
        items.append((KIND_TRACK, track.word()))
        events[f"direction {track.dir_bin}"] += 1
        return Plan(rng, block, track, hits)

    def send_hit(word):
        block.send_hit(word)
        items.append((KIND_HIT, word))

    while any(queues.values()) or active:
        free = [tag for tag in range(TAGS) if tag not in active and queues[tag]]
        if waiting is None and free and (not active or rng.random() < 0.3):
            tag = rng.choice(free)
            active[tag] = send_track(*queues[tag].pop(0))
            continue

        if not active:
            break

        # Offer the next record of a busy tag once, so that it waits in the
        # record register while the old track finishes.
        busy = [tag for tag, plan in active.items() if plan.remaining >= 4 and queues[tag]]
        if not early_done and waiting is None and busy and rng.random() < 0.1:
            tag = rng.choice(busy)
            waiting = send_track(*queues[tag].pop(0))
            early_done = True
            events["waiting record"] += 1
            send_hit(Hit(time=1234, row=10, column=1, tag=tag, gen=waiting.track.gen).word())
            continue

        # Hits for free tags and for the other gen are discarded.
        if rng.random() < 0.02:
            tag = rng.randrange(TAGS)
            gen = rng.randrange(2) if tag not in active else active[tag].track.gen ^ 1
            if waiting is None or waiting.track.tag != tag:
                events["other gen" if tag in active else "free tag"] += 1
                send_hit(Hit(time=rng.randrange(65536), row=rng.randrange(256), column=rng.randrange(32),
                             tag=tag, gen=gen, last=rng.randrange(2)).word())
                continue

        tag = rng.choice(sorted(active))
        word, closed = active[tag].next_word()
        events["repeated word"] += bool(items) and items[-1] == (KIND_HIT, word)
        send_hit(word)
        if closed:
            del active[tag]
            if waiting is not None and waiting.track.tag == tag:
                active[tag] = waiting
                waiting = None

    for tag in range(TAGS):
        send_hit(Hit(time=rng.randrange(65536), row=rng.randrange(256), column=rng.randrange(32),
                     tag=tag, gen=rng.randrange(2), last=1).word())
    return items, events


# CHECKS

def check(block, items, events):
    hits = sum(1 for kind, _ in items if kind == KIND_HIT)
    problems = []
    if hits >= HIT_LIMIT:
        problems.append(f"{hits} hit words, limit {HIT_LIMIT}")
    if len(block.results) != 12:
        problems.append(f"{len(block.results)} results, expected 12")
    if block.status() >> 16:
        problems.append(f"slots still open at the end: status {block.status():08x}")
    if block.waiting is not None:
        problems.append("a record still waits at the end")
    if not any(result.hit_count == 0 for result in block.results):
        problems.append("no close-only track")
    if block.outcomes["saturated"]:
        problems.append("a histogram bin saturated")
    for outcome in ("counted", "product", "angle", "negative", "beyond", "bin 0", "bin 63"):
        if block.outcomes[outcome] == 0:
            problems.append(f"no hypothesis with outcome '{outcome}'")
    if block.outcomes["discarded"] < 3:
        problems.append(f"only {block.outcomes['discarded']} discarded hit words")
    for event in ("waiting record", "other gen", "free tag", "repeated word"):
        if events[event] == 0:
            problems.append(f"no {event}")
    if sum(1 for event in events if event.startswith("direction")) < 3:
        problems.append("fewer than three direction bins")
    if problems:
        raise SystemExit("case check failed:\n  " + "\n  ".join(problems))
    return hits


# FILES

def write_hex(path, digits, words):
    lines = [f"{word:0{digits}x}\n" for word in words] + ["f" * digits + "\n"]
    path.write_text(HEADER + "".join(lines))


def main():
    global LANES
    parser = argparse.ArgumentParser(description="Write the replay case for the testbench.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--lanes", type=int, choices=(6, 7, 8), default=LANES)
    args = parser.parse_args()
    LANES = args.lanes

    rng = random.Random(args.seed)
    block = Block(LANES)
    writes = plan_table(rng)
    for lane_mask, addr, data in writes:
        block.write_table(lane_mask, addr, data)
    items, events = build(rng, block)
    hits = check(block, items, events)

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "model_table.hex", 16, (mask << 48 | addr << 32 | data for mask, addr, data in writes))
    write_hex(args.out / "model_in.hex", 18, (kind << 64 | payload for kind, payload in items))
    write_hex(args.out / "model_res.hex", 16, (result.word() for result in block.results))
    write_hex(args.out / "model_status.hex", 8, [block.status()])

    print(f"{len(writes)} table writes, {len(items) - hits} records, {hits} hit words, "
          f"{len(block.results)} results, {block.discards} discarded")
    print("hypotheses: " + ", ".join(f"{key} {value}" for key, value in sorted(block.outcomes.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
