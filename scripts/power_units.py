#!/usr/bin/env python3
"""Power of each unit of a level, from a sign-off run's power report.

Reads power/instances.tsv and layout/final.v of a sign-off run folder and a
unit file (tests/cases/power_units_LEVEL.tsv): one line per unit, its name and
a regular expression on register instance names. Each register goes to the
first unit whose expression matches it. Clock buffers and clock gates go to
'clock'. Every other cell goes to the units of the registers and output ports
that its output reaches through logic, its power split equally between them.
Cells whose output reaches nothing are 'unloaded'. A register that matches no
unit, an instance of the report that is missing in the netlist, or a netlist
cell that the report lacks is an error, so a stale unit file fails.

A hardened block (--macro) is a unit of its own; where the report gives its
instances no power, the run's macro power is shared out equally between them.

Writes a table by unit and a table by kind of cell (registers, logic, repair,
hold and port buffers, clock), in mW, and exits 1 on any error.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def parse_netlist(path, macro_outputs):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    cells = {}
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M):
        outputs.add(match.group(2))
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        driven, read = [], []
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            is_output = pin in OUTPUT_PINS or (macro_outputs and macro_outputs.match(pin))
            (driven if is_output else read).append(net.replace("\\", "").strip())
        cells[name] = (cell, driven, read)
    return cells, outputs


def port_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("units", type=Path, help="unit file: name<TAB>regex on register names")
    parser.add_argument("--macro-outputs", default="", help="regex on output pin names of hardened blocks")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a hardened block (its own unit)")
    parser.add_argument("--out", type=Path, help="write the tables here as well")
    args = parser.parse_args()

    errors = []
    units = []
    for line in args.units.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, pattern = line.split("\t")
            units.append((name, re.compile(pattern)))
    macro_outputs = re.compile(args.macro_outputs) if args.macro_outputs else None

    power = {}
    with open(args.run / "power" / "instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                errors.append(f"unparsed line in instances.tsv: {line.strip()}")
                continue
            power[fields[0]] = (fields[1], *map(float, fields[2:6]))

    # A hardened block's power is its own run's, which the report adds as
    # macro power; it is shared out equally between the copies of the block.
    import json
    figures = json.loads((args.run / "report.json").read_text()).get("figures", {})
    blocks = [name for name, (cell, *_rest) in power.items() if cell in args.macro]
    if blocks:
        if "macro_power_mw" not in figures:
            errors.append("report.json has no macro_power_mw for the hardened blocks")
        elif all(power[name][4] == 0.0 for name in blocks):
            each = figures["macro_power_mw"] * 1e-3 / len(blocks)
            for name in blocks:
                power[name] = (power[name][0], 0.0, 0.0, 0.0, each)

    cells, outputs = parse_netlist(args.run / "layout" / "final.v", macro_outputs)
    readers = collections.defaultdict(list)
    for name, (cell, driven, read) in cells.items():
        for net in read:
            readers[net].append(name)

    unit_of = {}
    kind = {}
    for name, (cell, driven, read) in cells.items():
        if REGISTER.match(cell):
            kind[name] = "registers"
            for unit, pattern in units:
                if pattern.search(name):
                    unit_of[name] = {unit: 1.0}
                    break
            else:
                errors.append(f"register {name} matches no unit")
                unit_of[name] = {"unmatched": 1.0}
        elif cell in args.macro:
            kind[name] = "hardened blocks"
            unit_of[name] = {name: 1.0}
        elif CLOCK_CELL.match(cell) or CLOCK_NAME.match(name):
            kind[name] = "clock"
            unit_of[name] = {"clock": 1.0}
        elif cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            kind[name] = "fill"
            unit_of[name] = {"fill": 1.0}
        else:
            kind[name] = ("hold buffers" if name.startswith("hold") else
                          "port buffers" if name.startswith(("input", "output")) else
                          "repair buffers" if name.startswith(("rebuffer", "split", "buffer", "wire")) else
                          "logic")
    # logic: the units that each cell's output reaches, by memoized search
    sys.setrecursionlimit(100000)
    memo = {}

    def reach(name, stack):
        if name in unit_of:
            return unit_of[name]
        if name in memo:
            return memo[name]
        if name in stack:
            return {}
        stack.add(name)
        total = collections.Counter()
        cell, driven, read = cells[name]
        for net in driven:
            if port_base(net) in outputs:
                total["port " + port_base(net)] += 1.0
            for reader in readers.get(net, []):
                share = reach(reader, stack)
                for unit, weight in share.items():
                    total[unit] += weight
        stack.discard(name)
        weight = sum(total.values())
        result = {unit: value / weight for unit, value in total.items()} if weight else {"unloaded": 1.0}
        memo[name] = result
        return result

    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit_kind = collections.defaultdict(float)
    for name, (cell, driven, read) in cells.items():
        if name not in power:
            if not cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                errors.append(f"netlist cell {name} ({cell}) is not in instances.tsv")
            continue
        _, internal, switching, leakage, total = power[name]
        share = reach(name, set())
        for unit, weight in share.items():
            row = by_unit[unit]
            row[0] += weight
            row[1] += weight if kind[name] == "registers" else 0
            row[2] += weight * internal
            row[3] += weight * switching
            row[4] += weight * leakage
            row[5] += weight * total
            by_unit_kind[(unit, kind[name])] += weight * total
        row = by_kind[kind[name]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
    missing = {name for name in set(power) - set(cells) if power[name][4] != 0.0}
    for name in sorted(missing)[:20]:
        errors.append(f"instance {name} of instances.tsv is not in the netlist")

    grand = sum(row[5] for row in by_unit.values())
    lines = [f"power by unit, {args.run} ({grand * 1e3:.4f} mW)",
             f"{'unit':<28} {'cells':>9} {'registers':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}"]
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][5]):
        lines.append(f"{unit:<28} {row[0]:9.1f} {row[1]:9.0f} {row[2]*1e3:9.4f} {row[3]*1e3:9.4f} "
                     f"{row[4]*1e3:9.4f} {row[5]*1e3:9.4f} {100*row[5]/grand if grand else 0:5.1f}%")
    lines.append("")
    lines.append(f"{'kind of cell':<28} {'cells':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for name, row in sorted(by_kind.items(), key=lambda item: -item[1][4]):
        lines.append(f"{name:<28} {row[0]:9d} {row[1]*1e3:9.4f} {row[2]*1e3:9.4f} {row[3]*1e3:9.4f} {row[4]*1e3:9.4f}")
    lines.append("")
    kinds = ["registers", "logic", "repair buffers", "hold buffers", "port buffers", "clock"]
    lines.append(f"{'unit by kind, mW':<28} " + " ".join(f"{name.split()[0]:>9}" for name in kinds))
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1][5]):
        if row[5] > 0.001 * grand:
            lines.append(f"{unit:<28} " + " ".join(f"{by_unit_kind[(unit, name)]*1e3:9.4f}" for name in kinds))
    for error in errors[:30]:
        lines.append(f"error: {error}")
    lines.append(f"POWER-UNITS {'FAIL' if errors else 'PASS'}: {len(errors)} errors")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.write_text(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
