#!/usr/bin/env python3
"""Compare the register copies of two builds of the top, by their replication records."""

import csv
import sys
from collections import Counter
from pathlib import Path

KEY = ("register", "copy", "tile", "edge", "pins")


def read_copies(path):
    with open(path, newline="") as records:
        rows = list(csv.DictReader((line for line in records if not line.startswith("#")), delimiter="\t"))
    if not rows or any(column not in rows[0] for column in (*KEY, "distance_um")):
        raise ValueError(f"{path} holds no replication record")
    copies = Counter(tuple(row[column] for column in KEY) for row in rows)
    distances = {tuple(row[column] for column in KEY): float(row["distance_um"]) for row in rows}
    return copies, distances


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_replication.py FIRST.tsv SECOND.tsv")
    first_path, second_path = sys.argv[1:]
    try:
        first, first_distances = read_copies(first_path)
        second, second_distances = read_copies(second_path)
    except (OSError, ValueError) as error:
        print(f"REPLICATION FAIL: {error}")
        sys.exit(1)

    only_first = sorted((first - second).elements())
    only_second = sorted((second - first).elements())
    common = first & second
    moved = max((abs(first_distances[key] - second_distances[key]) for key in common), default=0.0)
    print(f"copies: {first.total()} in {first_path}, {second.total()} in {second_path}, {common.total()} alike")
    print(f"largest change of a copy's distance to its pins: {moved:.2f} um")
    for label, rows in ((first_path, only_first), (second_path, only_second)):
        for row in rows[:5]:
            print(f"  only in {label}: {' '.join(row)}")
    if only_first or only_second:
        print(f"REPLICATION FAIL: the builds differ in {len(only_first) + len(only_second)} copies")
        sys.exit(1)
    print(f"REPLICATION PASS: both builds make the same {common.total()} copies")


if __name__ == "__main__":
    main()
