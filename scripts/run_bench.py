#!/usr/bin/env python3
"""Run a self-checking bench and pass only on a clean exit that printed its pass line."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="word that starts the verdict line")
    parser.add_argument("--simulate", required=True, help="simulator command; words: top, file list")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--pass-line", required=True, help="line the bench prints when it passes")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    def fail(reason):
        print(f"{args.name} FAIL: {reason}")
        sys.exit(1)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        fail(f"missing source {', '.join(missing)}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in args.files) + "\n")

    log_path = work / "simulation.log"
    command = shlex.split(args.simulate) + [args.top, str(file_list.resolve())]
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"the bench ran out of time; see {log_path}")
    except OSError as error:
        fail(f"the simulator did not start: {error}")

    lines = log_path.read_text(errors="replace").splitlines()
    passed = args.pass_line in (line.strip() for line in lines)
    if run.returncode != 0 or not passed:
        for line in lines:
            if "error" in line.lower() or line.startswith(args.name):
                print(line)
    if run.returncode != 0:
        fail(f"the simulator exited {run.returncode}; see {log_path}")
    if not passed:
        fail(f"the bench never printed '{args.pass_line}'; see {log_path}")
    print(f"{args.name} PASS: {args.top} printed '{args.pass_line}' ({len(args.files)} files)")


if __name__ == "__main__":
    main()
