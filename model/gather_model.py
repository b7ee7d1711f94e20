#!/usr/bin/env python3
# ------------------------------------------------------------------
# gather_model.py    Cycle-level gather scheduler and batch interval
# ------------------------------------------------------------------

import argparse
import random
import sys
from collections import deque

BANKS = 8
LANES = 4
ROWS = 512
COLUMNS = 4
WORDS = ROWS // LANES

# Latencies in cycles, counted from the cycle a request is picked.
# Picked in cycle p, the value sits in the reorder buffer in cycle p + 4
# and its beat is in the output register from cycle p + 5 at the earliest.
PICK_TO_REORDER = 4

# An index word read in cycle t can be inserted from cycle t + 2. Reads run
# up to three words ahead of the insert, so the index stages never starve
# the window.
INDEX_READ_TO_INSERT = 2
INDEX_AHEAD = 3

# Ingest takes one record a cycle. The merge emits one record a cycle and
# hands its index half over after the tree fill and the tie path.
RECORDS_PER_CYCLE = 1
MERGE_FILL = 12
RUN_HALF_RELEASE = 2
QUEUE_DEPTH = 3


class Ingest:
    """Run halves, merge and the descriptor queue at record level."""

    def __init__(self):
        self.batch = 0
        self.accepted = 0
        self.run_half_free = [True, True]
        self.run_half_ready = [None, None]
        self.index_half_free = [True, True]
        self.merge = None
        self.merge_batch = 0
        self.index_ready = {}
        self.queue = deque()

    def cycle(self, now, index_half_released, batches):
        for half in index_half_released:
            self.index_half_free[half] = True

        # merge
        if self.merge is not None:
            batch, start = self.merge
            if now == start + ROWS + RUN_HALF_RELEASE:
                self.run_half_free[batch % 2] = True
            if now == start + ROWS + MERGE_FILL:
                self.index_ready[batch] = now + 1
                self.merge = None
        if self.merge is None:
            half = self.merge_batch % 2
            if self.run_half_ready[half] is not None and self.index_half_free[half]:
                self.run_half_ready[half] = None
                self.index_half_free[half] = False
                self.merge = (self.merge_batch, now)
                self.merge_batch += 1

        # ingest
        half = self.batch % 2
        if self.batch == batches:
            return
        if self.accepted == 0:
            if not self.run_half_free[half] or len(self.queue) == QUEUE_DEPTH:
                return
            self.run_half_free[half] = False
            self.queue.append(self.batch)
        self.accepted += RECORDS_PER_CYCLE
        if self.accepted == ROWS:
            self.run_half_ready[half] = now
            self.batch += 1
            self.accepted = 0


class Gather:
    """Index walk, window, bank picks, reorder buffer and payload loads."""

    def __init__(self, slots, window_size, orders, pick_rule):
        self.slots = slots
        self.window_size = window_size
        self.pick_rule = pick_rule
        self.orders = orders

        # index walk, one word of four indices per read
        self.walk = [0, 0, 0]
        self.index_in_flight = deque()
        self.index_held = deque()

        # window entries: (batch, column, row, slot, bank)
        self.window = []

        # reorder slots hold the cycle their value arrives, or None
        self.slot_busy = [False] * slots
        self.slot_filled = [None] * slots
        self.slot_last = [False] * slots
        self.head = 0
        self.beats_allocated = 0
        self.beats_left = 0

        # column regions: batch loaded into each, or None while free
        self.region_batch = [None] * COLUMNS
        self.region_loaded = [False] * COLUMNS
        self.region_pending = {}

        # payload loader
        self.load = [0, 0, 0]
        self.write_banks = set()

        self.last_beat = {}
        self.stalls = {"window": 0, "slots": 0, "region": 0, "index": 0}
        self.reads = 0
        self.slot_occupancy = 0
        self.window_occupancy = 0

    def index_reads(self, now, ingest):
        batch, column, word = self.walk
        if batch not in ingest.index_ready or ingest.index_ready[batch] > now:
            return
        if len(self.index_in_flight) + len(self.index_held) >= INDEX_AHEAD:
            return
        self.index_in_flight.append((now + INDEX_READ_TO_INSERT, batch, column, word))
        word += 1
        if word == WORDS:
            word = 0
            column += 1
            if column == COLUMNS:
                column = 0
                batch += 1
        self.walk = [batch, column, word]

    def insert(self, now):
        while self.index_in_flight and self.index_in_flight[0][0] <= now:
            self.index_held.append(self.index_in_flight.popleft()[1:])
        if not self.index_held:
            self.stalls["index"] += 1
            return None
        batch, column, word = self.index_held[0]
        if len(self.window) + LANES > self.window_size:
            self.stalls["window"] += 1
            return None
        base = (self.beats_allocated * LANES) % self.slots
        if any(self.slot_busy[base + lane] for lane in range(LANES)):
            self.stalls["slots"] += 1
            return None
        if not self.region_loaded[column] or self.region_batch[column] != batch:
            self.stalls["region"] += 1
            return None

        self.index_held.popleft()
        rows = self.orders[batch][word * LANES:(word + 1) * LANES]
        last = word == WORDS - 1 and column == COLUMNS - 1
        for lane, row in enumerate(rows):
            slot = base + lane
            self.slot_busy[slot] = True
            self.slot_filled[slot] = None
            self.slot_last[slot] = last
            self.window.append((batch, column, row, slot, row % BANKS))
        self.beats_allocated += 1
        if word == WORDS - 1:
            self.region_pending[(batch, column)] = True
        return (batch, column, word)

    def pick(self, now):
        # oldest request per bank
        taken = set(self.write_banks)
        winners = []
        for entry in self.window:
            bank = entry[4]
            if bank not in taken:
                taken.add(bank)
                winners.append(entry)

        # oldest bank winner per lane
        if self.pick_rule == "lane":
            lanes = set()
            granted = []
            for entry in winners:
                lane = entry[3] % LANES
                if lane not in lanes:
                    lanes.add(lane)
                    granted.append(entry)
            winners = granted

        for entry in winners:
            batch, column = entry[0], entry[1]
            assert self.region_batch[column] == batch and self.region_loaded[column]
            self.slot_filled[entry[3]] = now + PICK_TO_REORDER
            self.reads += 1
        self.window = [entry for entry in self.window if entry not in winners]

    def release_regions(self):
        released = []
        for batch, column in list(self.region_pending):
            if any(entry[0] == batch and entry[1] == column for entry in self.window):
                continue
            del self.region_pending[(batch, column)]
            self.region_batch[column] = None
            self.region_loaded[column] = False
            released.append((batch, column))
        return released

    def leave(self, now):
        base = self.head
        filled = [self.slot_filled[base + lane] for lane in range(LANES)]
        if not self.slot_busy[base] or any(cycle is None or cycle > now for cycle in filled):
            return
        if self.slot_last[base]:
            batch = self.beats_left // (WORDS * COLUMNS)
            self.last_beat[batch] = now + 1
        for lane in range(LANES):
            self.slot_busy[base + lane] = False
            self.slot_filled[base + lane] = None
        self.head = (self.head + LANES) % self.slots
        self.beats_left += 1

    def load_beat(self, ingest):
        batch, column, beat = self.load
        self.write_banks = set()
        if batch not in ingest.queue:
            return
        if self.region_batch[column] is None:
            self.region_batch[column] = batch
        elif self.region_batch[column] != batch or self.region_loaded[column]:
            return

        first = (beat * LANES) % BANKS
        self.write_banks = set(range(first, first + LANES))
        beat += 1
        if beat == WORDS:
            self.region_loaded[column] = True
            beat = 0
            column += 1
            if column == COLUMNS:
                ingest.queue.popleft()
                column = 0
                batch += 1
        self.load = [batch, column, beat]

    def cycle(self, now, ingest):
        index_half_released = []

        self.insert(now)
        self.pick(now)
        self.leave(now)

        # The beat accepted now writes its banks ahead of reads next cycle.
        # A region freed in this cycle is seen by the loader in the next.
        self.load_beat(ingest)
        self.release_regions()

        before = self.walk[0]
        self.index_reads(now, ingest)
        if self.walk[0] != before:
            index_half_released.append(before % 2)

        self.slot_occupancy += sum(self.slot_busy)
        self.window_occupancy += len(self.window)
        return index_half_released


def run(slots, window_size, batches, seed, pick_rule):
    # Traffic runs on past the measured batches, so the last of them still
    # shares the banks with the next batch's payload load.
    generator = random.Random(seed)
    orders = []
    for _ in range(batches + QUEUE_DEPTH + 1):
        order = list(range(ROWS))
        generator.shuffle(order)
        orders.append(order)

    ingest = Ingest()
    gather = Gather(slots, window_size, orders, pick_rule)

    now = 0
    released = []
    limit = batches * 4 * ROWS * COLUMNS
    while len(gather.last_beat) < batches and now < limit:
        ingest.cycle(now, released, len(orders))
        released = gather.cycle(now, ingest)
        now += 1

    if len(gather.last_beat) < batches:
        raise RuntimeError(f"only {len(gather.last_beat)} of {batches} batches left in {now} cycles")
    return gather, now


def main():
    parser = argparse.ArgumentParser(description="Gather scheduler batch interval")
    parser.add_argument("--slots", type=int, default=32)
    parser.add_argument("--window", type=int, default=16)
    parser.add_argument("--batches", type=int, default=12)
    parser.add_argument("--warmup", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pick", choices=["lane", "bank"], default="lane",
                        help="lane: one read per bank and per lane, bank: one read per bank")
    parser.add_argument("--limit", type=int, default=0,
                        help="fail when the longest interval exceeds this many cycles")
    arguments = parser.parse_args()

    if arguments.slots % LANES or arguments.slots < 2 * LANES:
        parser.error("slots must be a multiple of four and at least eight")
    if arguments.batches - arguments.warmup < 7:
        parser.error("need at least six steady-state intervals")

    gather, cycles = run(arguments.slots, arguments.window, arguments.batches, arguments.seed,
                         arguments.pick)

    ends = [gather.last_beat[batch] for batch in range(arguments.batches)]
    intervals = [ends[batch] - ends[batch - 1] for batch in range(arguments.warmup + 1, arguments.batches)]
    mean = sum(intervals) / len(intervals)

    print(f"pick {arguments.pick}  slots {arguments.slots}  window {arguments.window}  seed {arguments.seed}  "
          f"batches {arguments.batches}  cycles {cycles}")
    print("batch  last_beat  interval")
    for batch in range(arguments.batches):
        interval = ends[batch] - ends[batch - 1] if batch else 0
        steady = "" if batch > arguments.warmup else "  (warm-up)"
        print(f"{batch:5d}  {ends[batch]:9d}  {interval:8d}{steady}")
    print(f"batch interval mean {mean:.1f}  max {max(intervals)}  min {min(intervals)}  "
          f"over {len(intervals)} steady-state batches")
    print(f"reads per cycle {gather.reads / cycles:.2f}  "
          f"slots held {gather.slot_occupancy / cycles:.1f}  "
          f"window held {gather.window_occupancy / cycles:.1f}")
    print("insert stalls  " + "  ".join(f"{cause} {count}" for cause, count in gather.stalls.items()))

    if arguments.limit and max(intervals) > arguments.limit:
        print(f"FAIL longest interval {max(intervals)} above {arguments.limit}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
