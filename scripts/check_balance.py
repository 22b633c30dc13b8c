#!/usr/bin/env python3
"""Stage balance from flat timing at SS: the spread of the stages' worst setup slack."""

import sys
from pathlib import Path

STAGES = ("adc", "ffe_a", "ffe_b", "mix", "slice")
SPREAD_MAX_PS = 120.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_balance.py SS.txt")
    try:
        lines = [line.split() for line in Path(sys.argv[1]).read_text().splitlines() if line.strip()]
    except OSError as error:
        print(f"BALANCE FAIL: no SS timing summary ({error})")
        sys.exit(1)
    figures = {words[0]: words[1] for words in lines if len(words) == 2}
    stages = {words[1]: words[2:] for words in lines if words[0] == "stage"}
    outputs = next((words[3:] for words in lines if words[:3] == ["ports", "fec", "setup"]), ["none"])
    problems = []
    if figures.get("corner") != "SS":
        problems.append(f"the summary is of corner {figures.get('corner')}, not SS")
    if figures.get("mode") != "routed":
        problems.append(f"the top is {figures.get('mode', 'unknown')}, not routed")

    print(f"stage balance, worst setup slack at SS, top {figures.get('mode')}, clocks {figures.get('clocks')}")
    print(f"{'stage':<8}{'slack ps':>10}{'endpoints':>11}  worst endpoint")
    slacks = {}
    for stage in STAGES:
        words = stages.get(stage, ["none"])
        if len(words) != 3:
            problems.append(f"stage {stage} has no endpoint")
            print(f"{stage:<8}{'none':>10}")
            continue
        slacks[stage] = float(words[0])
        print(f"{stage:<8}{slacks[stage]:>10.1f}{words[1]:>11}  {words[2]}")
    if len(outputs) == 3:
        print(f"{'fec_*':<8}{float(outputs[0]):>10.1f}{'':>11}  {outputs[1]} -> {outputs[2]}")
    else:
        problems.append("no path from the slice registers to the fec_ outputs")

    if slacks:
        spread = max(slacks.values()) - min(slacks.values())
        tightest = min(slacks, key=slacks.get)
        loosest = max(slacks, key=slacks.get)
        print(f"spread {spread:.1f} ps ({loosest} {slacks[loosest]:.1f} to {tightest} {slacks[tightest]:.1f}), "
              f"at most {SPREAD_MAX_PS:.0f}")
        if spread > SPREAD_MAX_PS:
            problems.append(f"the stages' slack spreads over {spread:.1f} ps")
    if problems:
        print("BALANCE FAIL: " + "; ".join(problems))
        sys.exit(1)
    print(f"BALANCE PASS: spread {spread:.1f} ps over {len(slacks)} stages")


if __name__ == "__main__":
    main()
