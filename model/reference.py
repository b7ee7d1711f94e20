#!/usr/bin/env python3
# ------------------------------------------------------------------
# reference.py    Reference model of one sorted and gathered batch
# ------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass

LANES = 4
GROUP_LIMIT = 8
MAX_ROWS = 512
MAX_COLUMNS = 4
PREFIX_MASK = (1 << 48) - 1
ROW_MASK = (1 << 16) - 1


@dataclass(frozen=True)
class Beat:
    column: int
    values: tuple      # four lanes, 0 without keep, None where not specified
    keep: int          # bit k set when lane k holds a value
    tie: int           # bit k set when lane k's row is in an unresolved group
    last: bool         # last beat of its column


@dataclass(frozen=True)
class Report:
    long_groups: int
    row_errors: int


@dataclass(frozen=True)
class Entry:
    prefix: int
    row: int
    tie: bool


def merge_order(runs):
    """Records in the order the merge tree emits them."""
    keyed = []
    for run_number, run in enumerate(runs):
        previous = None
        for position, (prefix, row) in enumerate(run):
            if prefix & ~PREFIX_MASK or row & ~ROW_MASK:
                raise ValueError(f"record ({prefix:#x}, {row:#x}) is out of range")
            if previous is not None and prefix < previous:
                raise ValueError(f"run {run_number} is not in order at position {position}")
            previous = prefix
            keyed.append((prefix, run_number, position, row))

    # Equal prefixes leave in run order and then in arrival order.
    keyed.sort()
    return [(prefix, row) for prefix, _, _, row in keyed]


def sorted_entries(runs, suffixes):
    """Sorted index entries of the batch and its count of long groups."""
    merged = merge_order(runs)
    rows = [row for _, row in merged]
    if len(set(rows)) != len(rows):
        raise ValueError("a row is repeated within the batch")

    entries = []
    long_groups = 0
    start = 0
    while start < len(merged):
        end = start + 1
        while end < len(merged) and merged[end][0] == merged[start][0]:
            end += 1
        group = merged[start:end]

        if len(group) > GROUP_LIMIT:
            long_groups += 1
            entries += [Entry(prefix, row, True) for prefix, row in group]
        else:
            if len(group) > 1:
                group = sorted(group, key=lambda record: (suffixes[record[1]], record[1]))
            entries += [Entry(prefix, row, False) for prefix, row in group]
        start = end

    return entries, long_groups


def gather(runs, suffixes, columns, fan_in=8):
    """Gathered beats and report of one batch.

    runs      list of runs, each a list of (prefix48, row16) records
    suffixes  mapping from row to its 64-bit suffix
    columns   list of payload columns, each indexed by row
    """
    size = sum(len(run) for run in runs)
    if not 1 <= len(runs) <= fan_in:
        raise ValueError(f"a batch has 1 to {fan_in} runs, not {len(runs)}")
    if not 1 <= size <= MAX_ROWS:
        raise ValueError(f"a batch has 1 to {MAX_ROWS} rows, not {size}")
    if not 1 <= len(columns) <= MAX_COLUMNS:
        raise ValueError(f"a batch has 1 to {MAX_COLUMNS} columns, not {len(columns)}")
    for number, column in enumerate(columns):
        if len(column) != size:
            raise ValueError(f"column {number} has {len(column)} values for {size} rows")

    entries, long_groups = sorted_entries(runs, suffixes)
    row_errors = sum(1 for entry in entries if entry.row >= size)

    beats = []
    beat_count = (size + LANES - 1) // LANES
    for number, column in enumerate(columns):
        for beat in range(beat_count):
            values = []
            keep = 0
            tie = 0
            for lane in range(LANES):
                position = beat * LANES + lane
                if position >= size:
                    values.append(0)
                    continue
                entry = entries[position]
                keep |= 1 << lane
                tie |= int(entry.tie) << lane
                # A row at or above the batch size reads a value that is
                # not specified, so the checker must skip it.
                values.append(column[entry.row] if entry.row < size else None)
            beats.append(Beat(number, tuple(values), keep, tie, beat == beat_count - 1))

    return beats, Report(long_groups, row_errors)


# ------------------------------------------------------------------
# Self-checks
# ------------------------------------------------------------------

def payload(size, count=1):
    return [[(column << 32) | row for row in range(size)] for column in range(count)]


def rows_of(beats, column=0):
    return [value & 0xFFFF for beat in beats if beat.column == column
            for value, lane in zip(beat.values, range(LANES)) if beat.keep >> lane & 1]


def check_distinct_prefixes():
    runs = [[(1, 0), (4, 1), (9, 2)], [(2, 3), (3, 4), (8, 5)]]
    beats, report = gather(runs, {}, payload(6, 2))
    assert rows_of(beats, 0) == [0, 3, 4, 1, 5, 2]
    assert rows_of(beats, 1) == [0, 3, 4, 1, 5, 2]
    assert [beat.last for beat in beats] == [False, True, False, True]
    assert beats[1].keep == 0b0011 and beats[1].values[2:] == (0, 0)
    assert report == Report(0, 0)


def check_resolved_group():
    # rows 2, 0 and 1 share a prefix, and rows 0 and 1 share a suffix
    runs = [[(5, 2), (7, 3)], [(5, 0), (5, 1)]]
    suffixes = {0: 40, 1: 40, 2: 10, 3: 0}
    beats, report = gather(runs, suffixes, payload(4))
    assert rows_of(beats) == [2, 0, 1, 3]
    assert beats[0].tie == 0
    assert report == Report(0, 0)


def check_long_group():
    # nine equal prefixes over two runs stay in merge order, all marked
    runs = [[(3, 8), (3, 6), (3, 4), (3, 2)], [(1, 9), (3, 7), (3, 5), (3, 3), (3, 1), (3, 0)]]
    suffixes = {row: 100 - row for row in range(10)}
    beats, report = gather(runs, suffixes, payload(10))
    assert rows_of(beats) == [9, 8, 6, 4, 2, 7, 5, 3, 1, 0]
    assert [beat.tie for beat in beats] == [0b1110, 0b1111, 0b0011]
    assert report == Report(1, 0)


def check_two_long_groups():
    runs = [[(10, row) for row in range(9)], [(20, row) for row in range(9, 18)]]
    beats, report = gather(runs, {}, payload(18))
    assert rows_of(beats) == list(range(18))
    assert all(beat.tie == beat.keep for beat in beats)
    assert report == Report(2, 0)


def check_group_of_eight():
    runs = [[(6, row) for row in range(8)]]
    suffixes = {row: row % 3 for row in range(8)}
    beats, report = gather(runs, suffixes, payload(8))
    assert rows_of(beats) == [0, 3, 6, 1, 4, 7, 2, 5]
    assert report == Report(0, 0)


def check_single_row():
    beats, report = gather([[(0, 0)]], {}, payload(1, 4))
    assert len(beats) == 4
    assert all(beat.keep == 0b0001 and beat.last for beat in beats)
    assert report == Report(0, 0)


def check_row_error():
    runs = [[(1, 0), (2, 700), (3, 1)]]
    beats, report = gather(runs, {}, payload(3))
    assert beats[0].values[1] is None and beats[0].keep == 0b0111
    assert report == Report(0, 1)


def check_bad_run_refused():
    try:
        gather([[(2, 0), (1, 1)]], {}, payload(2))
    except ValueError:
        return
    raise AssertionError("a run out of order was accepted")


def check_long_group_sorted_by_suffix():
    # Wrong on purpose: a group of more than eight is not ordered by suffix.
    runs = [[(3, row) for row in range(9)]]
    suffixes = {row: 9 - row for row in range(9)}
    beats, _ = gather(runs, suffixes, payload(9))
    assert rows_of(beats) == list(reversed(range(9)))


CHECKS = [
    check_distinct_prefixes,
    check_resolved_group,
    check_long_group,
    check_two_long_groups,
    check_group_of_eight,
    check_single_row,
    check_row_error,
    check_bad_run_refused,
]


def main():
    parser = argparse.ArgumentParser(description="Reference model self-checks")
    parser.add_argument("--bad-expectation", action="store_true",
                        help="add a check whose expectation is wrong, which must fail")
    arguments = parser.parse_args()

    checks = list(CHECKS)
    if arguments.bad_expectation:
        checks.append(check_long_group_sorted_by_suffix)

    failed = 0
    for check in checks:
        try:
            check()
        except Exception as error:
            failed += 1
            print(f"FAIL {check.__name__} {type(error).__name__} {error}")
        else:
            print(f"PASS {check.__name__}")

    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
