#!/usr/bin/env python3
"""Table of the layout metrics of both levels and the bench latency, with their bars."""

import argparse
import json
import sys
from pathlib import Path

LEVELS = ("eq_tile", "blackthorn")
SLVT_MAX_PCT = 35.0
LATENCY_MAX_CYCLES = 14


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, required=True, metavar=("TILE", "TOP"), help="metrics of each level")
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("TILE", "TOP"), help="report.json of each run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    layouts = {}
    for level, path in zip(LEVELS, args.layout):
        try:
            layouts[level] = read_figures(path)
        except OSError as error:
            problems.append(f"no layout metrics of {level} ({error.strerror}: {path})")
            layouts[level] = {}

    latencies = {}
    for level, path in zip(LEVELS, args.signoff):
        try:
            latencies[level] = json.loads(Path(path).read_text())["figures"].get("bench_latency_cycles")
        except (OSError, ValueError, KeyError) as error:
            latencies[level] = None
            problems.append(f"no sign-off figures of {level} ({path}: {error})")
            continue
        if latencies[level] is None:
            problems.append(f"the {level} sign-off run has no bench_latency_cycles")
        elif latencies[level] > LATENCY_MAX_CYCLES:
            problems.append(f"the bench latency of the {level} run is {latencies[level]:g} cycles")

    rows = [("layout database", "database", "")]
    rows += [("cells, taps and fill apart", "cells", ""), ("SLVT share (%)", "slvt_pct", f"<= {SLVT_MAX_PCT:g}"),
             ("utilization, core / rows (%)", "utilization_pct", "")]
    clocks = sorted({key[:-len("_skew_ps")] for figures in layouts.values() for key in figures if key.endswith("_skew_ps")})
    for clock in clocks:
        rows += [(f"{clock} registers", f"{clock}_registers", ""),
                 (f"{clock} insertion min (ps)", f"{clock}_latency_min_ps", ""),
                 (f"{clock} insertion mean (ps)", f"{clock}_latency_mean_ps", ""),
                 (f"{clock} insertion max (ps)", f"{clock}_latency_max_ps", ""),
                 (f"{clock} skew (ps)", f"{clock}_skew_ps", "")]
    rows += [("core_clk at tile pins min (ps)", "tile_pins_latency_min_ps", ""),
             ("core_clk at tile pins max (ps)", "tile_pins_latency_max_ps", "")]

    lines = [f"{'figure':<32}{'eq_tile':>18}{'blackthorn':>18}  bar"]
    for label, key, bar in rows:
        values = [layouts[level].get(key, "-") for level in LEVELS]
        lines.append(f"{label:<32}{values[0]:>18}{values[1]:>18}  {bar}")
    values = ["missing" if latencies[level] is None else f"{latencies[level]:g}" for level in LEVELS]
    lines.append(f"{'bench latency (cycles)':<32}{values[0]:>18}{values[1]:>18}  <= {LATENCY_MAX_CYCLES}")

    for level in LEVELS:
        figures = layouts[level]
        if not figures:
            continue
        if "slvt_pct" not in figures:
            problems.append(f"no SLVT share of {level}")
        elif float(figures["slvt_pct"]) > SLVT_MAX_PCT:
            problems.append(f"SLVT is {figures['slvt_pct']}% of the {level} cells")
        if figures.get("routed") != "1":
            problems.append(f"{level} is not routed ({figures.get('database')}), so its clock tree is unmeasured")
        elif "core_clk_skew_ps" not in figures:
            problems.append(f"no clock figures of {level}")

    table = "\n".join(lines)
    Path(args.out).write_text(table + "\n")
    print(table)
    if problems:
        print("METRICS FAIL: " + "; ".join(problems))
        sys.exit(1)
    print(f"METRICS PASS: SLVT within {SLVT_MAX_PCT:g}% at both levels, bench latency within {LATENCY_MAX_CYCLES} cycles")


if __name__ == "__main__":
    main()
