#!/usr/bin/env python3
"""Builds the bench at another lane count and runs it, as sign-off runs the three-lane bench."""

import argparse
import json
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--models", nargs="*", default=["tests/models/fakeram.v", "tests/bench_lanes/clock_gate.v"],
                        help="models of the macros")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    parser.add_argument("--misses", default="tests/bench_lanes/misses.txt",
                        help="listed misses: lanes | plusargs | the one error the run ends with | reason")
    parser.add_argument("runs", nargs="+", help="plusargs of one run, such as '+test=workload +seed=1'")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    misses = read_misses(pathlib.Path(args.misses), args.lanes)
    bench = design["bench"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    period = design["clocks"][0]["period_ns"]

    # BUILD
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O2",
             "--timescale", bench.get("timescale", "1ns/1ps"),
             "--top-module", bench["top"], f"-DMRG_LANES={args.lanes}",
             "-j", str(args.threads), "--Mdir", str(out / "obj"),
             *args.models, *design["files"], *bench["files"]]
    with open(out / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL build at {args.lanes} lanes, see {out / 'build.log'}")
            return 1
    binary = out / "obj" / f"V{bench['top']}"

    # RUNS
    failed = 0
    missed = 0
    for plusargs in args.runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log_path = out / f"{name}.log"
        command = [str(binary), *plusargs.split(), f"+period_ns={period}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            text += "\ntime-out\n"
            code = -1
        log_path.write_text(text)
        # Verilator's own report lines follow the bench's last line and start with "- "
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        passed = (code == 0 and lines and lines[-1].strip() == "BENCH PASS"
                  and "BENCH FAIL" not in text and "%Error" not in text)
        expected = misses.get(" ".join(plusargs.split()))
        if expected is not None:
            # A listed miss must still fail, and only with its listed error
            errors = [line for line in lines if line.startswith("ERROR")]
            as_listed = (not passed and len(errors) == 1 and expected in errors[0]
                         and lines[-1].startswith("BENCH FAIL (1 errors"))
            if as_listed:
                missed += 1
                print(f"MISS lanes={args.lanes} {name} (listed): {errors[0]}")
                continue
            failed += 1
            print(f"FAIL lanes={args.lanes} {name}: listed as a miss with '{expected}', "
                  + ("but it passes; take it off the list" if passed else "but it ends otherwise"))
            for line in lines[-8:]:
                print(f"  {line}")
            continue
        print(f"{'PASS' if passed else 'FAIL'} lanes={args.lanes} {name}")
        if not passed:
            failed += 1
            for line in lines[-8:]:
                print(f"  {line}")
    print(f"{len(args.runs) - failed - missed} of {len(args.runs)} runs pass at {args.lanes} lanes"
          + (f", {missed} listed misses fail as listed" if missed else ""))
    return 1 if failed else 0


def read_misses(path, lanes):
    misses = {}
    if not path.exists():
        return misses
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or not fields[0].isdigit() or not all(fields):
            raise SystemExit(f"{path}:{number}: expected 'lanes | plusargs | error | reason'")
        if int(fields[0]) == lanes:
            misses[" ".join(fields[1].split())] = fields[2]
    return misses


if __name__ == "__main__":
    sys.exit(main())
