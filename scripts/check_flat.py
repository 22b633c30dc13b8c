#!/usr/bin/env python3
"""Verdict on flat timing: setup at SS, hold at SS and FF, and the paths into the tiles' control pins."""

import sys
from pathlib import Path

PIN_CLASSES = ("coefficient", "swap", "valid", "reset")
COLUMNS = (("SS", "setup"), ("SS", "hold"), ("FF", "hold"))


def read_summary(path):
    figures = {}
    paths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "pins":
            paths[(words[1], words[2])] = words[3:]
        elif len(words) == 2:
            figures[words[0]] = words[1]
    return figures, paths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_flat.py SS.txt FF.txt")
    problems = []
    corners = {}
    for corner, path in zip(("SS", "FF"), sys.argv[1:]):
        try:
            corners[corner] = read_summary(path)
        except (OSError, IndexError) as error:
            print(f"FLAT FAIL: no {corner} timing summary ({error})")
            sys.exit(1)
        mode = corners[corner][0].get("mode")
        if mode != "routed":
            problems.append(f"{corner} was timed on a {mode or 'unknown'} top, not the routed one")

    def slack(text):
        try:
            return float(text)
        except (TypeError, ValueError):
            return None

    # table of worst slacks
    rows = [("WNS", "wns"), ("TNS", "tns")]
    header = f"{'ps':<20}" + "".join(f"{check + ' ' + corner:>14}" for corner, check in COLUMNS)
    print(f"flat timing, top {corners['SS'][0].get('mode')}, clocks {corners['SS'][0].get('clocks')} "
          f"({sys.argv[1]}, {sys.argv[2]})")
    print(header)
    for label, key in rows:
        cells = []
        for corner, check in COLUMNS:
            value = slack(corners[corner][0].get(f"{check}_{key}_ps"))
            cells.append(f"{value:>14.1f}" if value is not None else f"{'missing':>14}")
            if value is None:
                problems.append(f"{check} {key.upper()} at {corner} is missing")
            elif value < 0 and key == "wns":
                problems.append(f"{check} WNS at {corner} is {value:.1f} ps")
        print(f"{label:<20}" + "".join(cells))
    for pin_class in PIN_CLASSES:
        cells = []
        for corner, check in COLUMNS:
            words = corners[corner][1].get((pin_class, check), ["none"])
            value = slack(words[0])
            cells.append(f"{value:>14.1f}" if value is not None else f"{'no path':>14}")
            if value is None:
                problems.append(f"no {check} path into the tiles' {pin_class} pins at {corner}")
            elif value < 0:
                problems.append(f"{check} into the tiles' {pin_class} pins at {corner} is {value:.1f} ps")
        print(f"{pin_class + ' pins':<20}" + "".join(cells))

    # the worst path of each pin class
    print("worst paths into the tiles:")
    for pin_class in PIN_CLASSES:
        for corner, check in COLUMNS:
            words = corners[corner][1].get((pin_class, check), ["none"])
            if len(words) == 3:
                print(f"  {pin_class} {check} {corner}: {words[0]} ps, {words[1]} -> {words[2]}")

    if problems:
        print("FLAT FAIL: " + "; ".join(problems))
        sys.exit(1)
    print("FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy")


if __name__ == "__main__":
    main()
