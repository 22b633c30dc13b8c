#!/usr/bin/env python3
"""Formal checks of the RLS engine (tests/formal) and their verdicts.

control  the unbounded proof of rls_engine_env.sby on the design's engine,
         and its cover trace, which must reach the case that the proof
         judges; or the proof on a copy changed by --design-patch (a planted
         fault, which must end with a counterexample)
step     the next-state checks of step_separate.ys and step_shared.ys on
         the design's engine against rtl/rls_engine.sv changed by
         --alt-patch: a surviving mutant must pass the four proofs, and the
         two checks that show the comparison can fail must fail; with
         --expect FAIL at least one of the four proofs must fail

A check passes only on the expected ends. A time-out, a missing status, a
crash or a status other than the expected one fails it.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["bt_pkg.sv", "rls_mul.sv", "rls_cordic.sv", "rls_divider.sv", "rls_engine.sv",
           "swap_ctrl.sv", "shadow_arbiter.sv"]
CONTROL_FILES = ["rls_engine_env.sv", "rls_engine_env_formal.v"]
CONTROL_TASK = "rls_engine_env.sby"
STEP_SCRIPTS = ["engine_expose.ys", "step_separate.ys", "step_shared.ys"]
# the control wrapper's assertions and their bits in its CHECKS parameter
ASSERTIONS = {"cancel_hold": 1, "idle_load": 2, "update_in_slot": 4, "no_grant_in_window": 8}

# proofs that a copy which changes no output passes, and the checks that show
# the comparison sees a change: (script, result, copy, expected)
STEP_PROOFS = [
    ("step_separate.ys", "separate_idle", "alt", "SUCCESS"),
    ("step_shared.ys", "shared_busy", "alt", "SUCCESS"),
    ("step_shared.ys", "shared_loads_off", "alt", "SUCCESS"),
    ("step_shared.ys", "shared_but_k", "alt", "SUCCESS"),
]
STEP_SEEN = [
    ("step_separate.ys", "separate_any", "same", "FAIL"),
    ("step_shared.ys", "shared_any", "alt", "FAIL"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["control", "step"])
    parser.add_argument("--name", required=True, help="word that starts the verdict line")
    parser.add_argument("--expect", required=True, choices=["PASS", "FAIL"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--what", required=True, help="what a pass shows, for the verdict line")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--formal", default="tests/formal")
    parser.add_argument("--design-patch", help="patch of the engine's sources for the design's copy (control)")
    parser.add_argument("--alt-patch", help="patch of rtl/rls_engine.sv for the changed copy (step)")
    parser.add_argument("--assertion", choices=list(ASSERTIONS),
                        help="control: check this assertion alone, and require it to be the one that fails")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    def fail(reason):
        print(f"{args.name} FAIL: {reason}")
        sys.exit(1)

    rtl = Path(args.rtl)
    formal = Path(args.formal)
    work = Path(args.work)
    own = CONTROL_FILES + [CONTROL_TASK] if args.mode == "control" else STEP_SCRIPTS
    needed = [rtl / name for name in SOURCES] + [formal / name for name in own]
    needed += [Path(p) for p in (args.design_patch, args.alt_patch) if p]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail(f"missing file {', '.join(missing)}")
    if work.exists():
        shutil.rmtree(work)
    src = work / "src"
    src.mkdir(parents=True)
    for name in SOURCES:
        shutil.copy(rtl / name, src / name)

    def engine_copy(patch, target, module):
        """rls_engine.sv with the sources beside it, changed by patch (which
        may touch any of the engine's sources), the engine renamed to module;
        the other changed sources replace those in src/."""
        tree = work / f"tree_{target.stem}"
        (tree / "rtl").mkdir(parents=True)
        for name in SOURCES:
            shutil.copy(rtl / name, tree / "rtl" / name)
        if patch:
            run = subprocess.run(["patch", "-s", "-p1", "-d", str(tree), "-i", str(Path(patch).resolve())],
                                 capture_output=True, text=True)
            if run.returncode != 0:
                fail(f"{patch} does not apply: {run.stdout.strip()} {run.stderr.strip()}")
        text = (tree / "rtl" / "rls_engine.sv").read_text()
        if module != "rls_engine":
            text, count = re.subn(r"^module rls_engine \(", f"module {module} (", text, flags=re.M)
            if count != 1:
                fail(f"{patch or 'rls_engine.sv'} leaves no single 'module rls_engine (' line to rename")
        else:
            for name in SOURCES:
                if name != "rls_engine.sv":
                    shutil.copy(tree / "rtl" / name, src / name)
        target.write_text(text)

    def run_tool(command, cwd, log_name):
        log_path = work / log_name
        try:
            with open(log_path, "w") as log:
                run = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=args.timeout)
        except subprocess.TimeoutExpired:
            subprocess.run(["pkill", "-f", str(work.resolve())], check=False)
            fail(f"no answer within {args.timeout} s (undecided); see {log_path}")
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
        return run.returncode, log_path.read_text(errors="replace").splitlines(), log_path

    if args.mode == "control":
        engine_copy(args.design_patch, src / "rls_engine.sv", "rls_engine")
        for name in CONTROL_FILES:
            shutil.copy(formal / name, src / name)
        task_text = (formal / CONTROL_TASK).read_text()
        if args.assertion:
            line = "read_verilog -formal rls_engine_env_formal.v\n"
            if line not in task_text:
                fail(f"{CONTROL_TASK} has no line '{line.strip()}' to set the wrapper's CHECKS after")
            task_text = task_text.replace(
                line, line + f"chparam -set CHECKS {ASSERTIONS[args.assertion]} rls_engine_env_formal\n")
        (work / CONTROL_TASK).write_text(task_text)

        def sby_task(task):
            code, lines, log_path = run_tool(["sby", "-f", CONTROL_TASK, task], work, f"sby_{task}.log")
            status = None
            elapsed = ""
            failed = []
            for line in lines:
                match = re.search(r"\] DONE \((\w+), rc=(\d+)\)", line)
                if match:
                    status = match.group(1)
                match = re.search(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", line)
                if match:
                    elapsed = f"{match.group(1)} s"
                if "Assert failed in" in line:
                    failed.append(line.split()[-1])
            if status is None:
                fail(f"task {task} printed no final status (exit {code}); see {log_path}")
            return status, failed, elapsed, log_path

        status, failed, elapsed, log_path = sby_task("prove")
        detail = f": assertion {failed[0]} fails" if failed and status == "FAIL" else ""
        if status != args.expect:
            fail(f"the proof ended {status}{detail}, expected {args.expect}; see {log_path}")
        if args.expect == "FAIL" and args.assertion and failed[:1] != [args.assertion]:
            fail(f"the proof failed on {failed[:1] or 'no named assertion'}, not on {args.assertion}; see {log_path}")
        if args.expect == "FAIL":
            print(f"{args.name} PASS: {args.what} (proof {status}{detail}, {elapsed})")
            return
        cover, _, cover_elapsed, cover_log = sby_task("cover")
        if cover != "PASS":
            fail(f"the cover trace ended {cover}: the judged case was not reached, so the proof may "
                 f"hold vacuously; see {cover_log}")
        print(f"{args.name} PASS: {args.what} (proof PASS, {elapsed}; judged case reached, {cover_elapsed})")
        return

    # step: the next-state functions of the design, the changed copy and an
    # unchanged copy
    engine_copy(args.alt_patch, src / "rls_engine_alt.sv", "rls_engine_alt")
    engine_copy(None, src / "rls_engine_same.sv", "rls_engine_alt")
    for name in STEP_SCRIPTS:
        shutil.copy(formal / name, src / name)
    expose = (formal / "engine_expose.ys").read_text()
    for module, file, out in [("rls_engine", "rls_engine.sv", "design.il"),
                              ("rls_engine_alt", "rls_engine_alt.sv", "alt.il"),
                              ("rls_engine_alt", "rls_engine_same.sv", "same.il")]:
        script = src / f"expose_{out[:-3]}.ys"
        script.write_text(expose.replace("@TOP@", module).replace("@FILE@", file).replace("@OUT@", out))
        code, lines, log_path = run_tool(["yosys", "-q", "-l", f"../expose_{out[:-3]}.log", script.name],
                                         src, f"expose_{out[:-3]}.out")
        if code != 0 or not (src / out).is_file():
            fail(f"the next-state function of {file} was not written (exit {code}); "
                 f"see {work / ('expose_' + out[:-3] + '.log')}")

    results = {}
    for script_name in ["step_separate.ys", "step_shared.ys"]:
        prefix = "separate" if "separate" in script_name else "shared"
        for copy in ["alt", "same"]:
            if not any(s == script_name and c == copy for s, _, c, _ in STEP_PROOFS + STEP_SEEN):
                continue
            text = (formal / script_name).read_text()
            script = src / f"{prefix}_{copy}.ys"
            script.write_text(text.replace("@ALT@", copy).replace("@RESULT@", f"{prefix}_{copy}"))
            code, lines, log_path = run_tool(["yosys", "-q", "-l", f"../{prefix}_{copy}.log",
                                              script.name], src, f"{prefix}_{copy}.out")
            if code != 0:
                fail(f"{script_name} on the {copy} copy stopped (exit {code}); "
                     f"see {work / (prefix + '_' + copy + '.log')}")
    for script_name, result, copy, _ in STEP_PROOFS + STEP_SEEN:
        path = src / f"{result.split('_')[0]}_{copy}_{'_'.join(result.split('_')[1:])}.txt"
        if not path.is_file():
            fail(f"no result {path}")
        text = path.read_text()
        if "no model found: SUCCESS!" in text:
            results[(result, copy)] = "SUCCESS"
        elif "model found: FAIL!" in text:
            results[(result, copy)] = "FAIL"
        else:
            fail(f"{path} holds no verdict")

    seen = [f"{result} on the {copy} copy ended {results[(result, copy)]}, expected {want}"
            for _, result, copy, want in STEP_SEEN if results[(result, copy)] != want]
    if seen:
        fail("; ".join(seen) + "; the comparison does not see a change")
    proofs = {result: results[(result, copy)] for _, result, copy, _ in STEP_PROOFS}
    failed = [result for result, status in proofs.items() if status != "SUCCESS"]
    if args.expect == "PASS":
        if failed:
            fail(f"{', '.join(failed)} failed")
        print(f"{args.name} PASS: {args.what} ({', '.join(proofs)} proved; "
              f"{', '.join(r for _, r, _, _ in STEP_SEEN)} fail as they must)")
    else:
        if not failed:
            fail(f"all four proofs passed on {args.alt_patch}")
        print(f"{args.name} PASS: {args.what} ({', '.join(failed)} fail)")


if __name__ == "__main__":
    main()
