#!/usr/bin/env python3
"""Summary of the 20 GBd timing trial, before and after the threshold swap."""

import re
import sys
from pathlib import Path

STAGES = ["adc", "ffe_a", "ffe_b", "mix", "slice"]
CLASSES = ["engine", "regfile", "adc_in", "fec_out", "ahb_in", "ahb_out"]
PINS = ["coefficient", "swap", "valid", "reset"]
CLASS_NAMES = {
    "engine": "RLS engine (u_engine)",
    "regfile": "register file, core side",
    "adc_in": "adc_ inputs to registers",
    "fec_out": "registers to fec_ outputs",
    "ahb_in": "AHB inputs",
    "ahb_out": "AHB outputs",
}


def lines_of(path):
    if not path.is_file():
        sys.exit(f"trial: {path} is missing")
    return path.read_text().splitlines()


def classes(path):
    """{(class, check): (slack, start, end)} from a class report."""
    found = {}
    for line in lines_of(path):
        words = line.split()
        if len(words) >= 4 and words[0] in ("class", "before", "after") and words[3] != "none":
            if words[2] in ("setup", "hold"):
                found[(words[0], words[1], words[2])] = (float(words[3]), words[4], words[5])
    return found


def flat(path):
    """Scalars and pin classes of a flat timing summary."""
    values, pins = {}, {}
    for line in lines_of(path):
        words = line.split()
        if words[0] == "pins" and words[3] != "none":
            pins[(words[1], words[2])] = (float(words[3]), words[4], words[5])
        elif len(words) == 2:
            values[words[0]] = words[1]
    return values, pins


def level(path):
    values = {}
    for line in lines_of(path):
        words = line.split()
        if words[0] in ("before", "after") and len(words) == 3:
            values[(words[0], words[1])] = words[2]
        elif words[0] == "moved" or words[0] in ("rounds", "slvt_cap"):
            values[tuple(words[:-1])] = words[-1]
    return values


def slack_text(entry):
    return "none" if entry is None else f"{entry[0]:.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


# A pin line of report_checks with -fields {input_pin fanout cap slew}:
# output pins carry fanout, cap and slew before the delay, input pins slew only.
PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)[\^v]\s+(\S+)\s+\((\S+)\)")


def path_makeup(text):
    """Cells, levels, cell and wire delay and SLVT count of one reported path."""
    cells, levels, cell_delay, wire_delay, port_delay = {}, 0, 0.0, 0.0, 0.0
    first = True
    for line in text.splitlines():
        if "data arrival time" in line:
            break
        match = PIN_LINE.match(line)
        if not match:
            continue
        numbers = match.group(1).split()
        delay = float(numbers[-2])
        pin, master = match.group(2), match.group(3)
        if master in ("in", "out"):
            port_delay += delay
            continue
        instance = pin.rsplit("/", 1)[0]
        cells[instance] = master
        if len(numbers) == 5:
            levels += 1
            cell_delay += delay
        elif not first:
            wire_delay += delay
        first = False
    slvt = sum(1 for master in cells.values() if master.endswith("_SL"))
    masters = sorted({re.sub(r"_ASAP7_75t_\w+$", "", master) for master in cells.values()})
    return {
        "cells": len(cells),
        "levels": levels,
        "cell": cell_delay,
        "wire": wire_delay,
        "port": port_delay,
        "slvt": slvt,
        "masters": masters,
    }


def reported_paths(path):
    """{class: report text} of the worst setup path of each class."""
    found, name, chunk = {}, None, []
    for line in lines_of(path):
        if line.startswith("== "):
            if name:
                found[name] = "\n".join(chunk)
            name, chunk = line.split()[2], []
        else:
            chunk.append(line)
    if name:
        found[name] = "\n".join(chunk)
    return found


def main():
    trial = Path(sys.argv[1])
    before_ss, before_pins = flat(trial / "flat_before/SS.txt")
    after_ss, after_pins = flat(trial / "flat_after/SS.txt")
    before_ff, _ = flat(trial / "flat_before/FF.txt")
    after_ff, _ = flat(trial / "flat_after/FF.txt")
    before = classes(trial / "flat_before/SS.classes.txt")
    after = classes(trial / "flat_after/SS.classes.txt")
    before_hold = classes(trial / "flat_before/FF.classes.txt")
    after_hold = classes(trial / "flat_after/FF.classes.txt")
    tile = level(trial / "eq_tile/swap.txt")
    top = level(trial / "blackthorn/swap.txt")
    tile_classes = classes(trial / "eq_tile/swap.txt")

    out = ["20 GBd trial: release 1.3 at 800 ps, flat, SS setup and FF hold (ps)", ""]
    out.append(f"setup WNS at SS: {before_ss['setup_wns_ps']} before, {after_ss['setup_wns_ps']} after")
    out.append(f"setup TNS at SS: {before_ss['setup_tns_ps']} before, {after_ss['setup_tns_ps']} after")
    out.append(f"hold WNS at FF: {before_ff['hold_wns_ps']} before, {after_ff['hold_wns_ps']} after")
    out.append("")

    rows = []
    for name in STAGES + CLASSES:
        was, now = before.get(("class", name, "setup")), after.get(("class", name, "setup"))
        held_was = before_hold.get(("class", name, "hold"))
        held_now = after_hold.get(("class", name, "hold"))
        label = f"stage {name}" if name in STAGES else CLASS_NAMES[name]
        ends = f"{now[1]} -> {now[2]}" if now else "none"
        rows.append([label, slack_text(was), slack_text(now), slack_text(held_was), slack_text(held_now), ends])
    for name in PINS:
        was, now = before_pins.get((name, "setup")), after_pins.get((name, "setup"))
        ends = f"{now[1]} -> {now[2]}" if now else "none"
        rows.append([f"tile pins {name}", slack_text(was), slack_text(now), "", "", ends])
    out += table(["class", "setup before", "setup after", "hold FF before", "hold FF after",
                  "worst setup path after"], rows)
    out.append("")

    rows = []
    for name, values in (("eq_tile", tile), ("blackthorn", top)):
        moves = ", ".join(f"{key[1]} {value}" for key, value in sorted(values.items()) if key[0] == "moved")
        rows.append([name, values[("before", "cells")], values[("before", "slvt_pct")],
                     values[("after", "slvt_pct")], values[("slvt_cap",)], moves,
                     values[("before", "setup_wns_ps")], values[("after", "setup_wns_ps")]])
    out += table(["level", "cells", "SLVT % before", "SLVT % after", "SLVT cap", "cells moved",
                  "level WNS before", "level WNS after"], rows)
    out.append("")

    out.append("eq_tile alone with its own 800 ps constraints (SS setup)")
    rows = []
    for name in STAGES[1:]:
        was = tile_classes.get(("before", name, "setup"))
        now = tile_classes.get(("after", name, "setup"))
        rows.append([name, slack_text(was), slack_text(now), f"{now[1]} -> {now[2]}" if now else "none"])
    out += table(["stage", "before", "after", "worst path after"], rows)
    out.append("")

    out.append("makeup of the worst failing setup paths after the swap")
    rows = []
    for name, text in reported_paths(trial / "flat_after/SS.classes.txt.paths").items():
        now = after.get(("class", name, "setup"))
        if now is None or now[0] >= 0:
            continue
        makeup = path_makeup(text)
        rows.append([name, f"{now[0]:.1f}", makeup["levels"], makeup["cells"], makeup["slvt"],
                     f"{makeup['cell']:.1f}", f"{makeup['wire']:.1f}", f"{makeup['port']:.1f}",
                     " ".join(makeup["masters"])])
    if rows:
        out += table(["class", "slack", "levels", "cells", "SLVT cells", "cell delay", "wire delay",
                      "port delay", "cells used"], rows)
    else:
        out.append("none fails")
    print("\n".join(out))


if __name__ == "__main__":
    main()
