#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist import run, write_cell_models

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = [("full", "workload"), ("one_lane", "one_lane"), ("idle", "idle")]
LIMITS_PCT = {"idle": 15.0, "one_lane": 45.0}
ANNOTATED_MIN_PCT = 95.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def design():
    with open("design.json") as source:
        return json.load(source)


def bench_plusargs(test):
    bench = design()["bench"]
    plusargs = next((entry.split() for entry in bench["plusargs"] if f"+test={test}" in entry.split()), None)
    if plusargs is None:
        sys.exit(f"FAIL power: the bench has no run +test={test}")
    return plusargs + [f"+period_ns={design()['clocks'][0]['period_ns']}"]


# OpenSTA's VCD reader takes the value of a real variable whose code starts with '#' (such as
# "r0 #5") for a time stamp, and then dates every later initial value at that time, which gives
# constant nets duties above 1. The bench's real variables are dropped from the trace, because
# Verilator traces the whole model whatever the scope of $dumpvars.
def drop_real_variables(source_path, target_path):
    with open(source_path) as source, open(target_path, "w") as target:
        header = True
        for line in source:
            if header:
                if line.split()[:2] == ["$var", "real"]:
                    continue
                if line.startswith("$enddefinitions"):
                    header = False
            elif line.startswith("r"):
                continue
            target.write(line)
    os.remove(source_path)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        sys.exit(f"FAIL power: cannot read {path}: {error}")


def figures(log):
    text = read_text(log)
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}, text


def read_power_report(path):
    """Each group's internal, switching, leakage and total power in watts, and the share of pins with activity"""
    text = read_text(path)
    groups = {}
    for name in GROUPS:
        lines = re.findall(rf"^{name}\s.*$", text, re.M)
        if len(lines) != 1:
            sys.exit(f"FAIL power: {len(lines)} rows of group {name} in {path}")
        match = re.fullmatch(rf"{name}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*", lines[0])
        if not match:
            sys.exit(f"FAIL power: cannot read the line '{lines[0]}' in {path}")
        groups[name] = [float(value) for value in match.groups()]

    # The groups must add up to the total, or a row was read wrongly
    parts = sum(groups[name][3] for name in GROUPS[:-1])
    if abs(parts - groups["Total"][3]) > 1e-3 * max(groups["Total"][3], 1e-9):
        sys.exit(f"FAIL power: the groups add up to {parts:.5e} W against a total of {groups['Total'][3]:.5e} W in {path}")

    # Present only when the report was made with parasitics
    drivers = re.search(r"^drivers without parasitics (\d+), with loads (\d+)$", text, re.M)

    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        sys.exit(f"FAIL power: no activity annotation report in {path}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if pins == 0:
        sys.exit(f"FAIL power: no pins annotated in {path}")
    return groups, 100.0 * int(annotated.group(1)) / pins, [int(drivers.group(1)), int(drivers.group(2))] if drivers else None


def read_case(out, case):
    """A case's power window and report from the logs of a measurement in out"""
    log = os.path.join(out, f"{case}.log")
    window, _ = figures(log)
    if "power_from_ns" not in window or "power_to_ns" not in window:
        sys.exit(f"FAIL power: no power window in {log}")
    groups, annotated_pct, unannotated_drivers = read_power_report(os.path.join(out, f"{case}_power.log"))
    if unannotated_drivers and unannotated_drivers[1] > 0:
        sys.exit(f"FAIL power: {unannotated_drivers[1]} drivers with loads have no parasitics in {case}")
    cells = [1000.0 * (groups["Total"][column] - groups["Macro"][column] - groups["Pad"][column]) for column in range(4)]
    return {"from_ns": window["power_from_ns"], "to_ns": window["power_to_ns"], "groups": groups,
            "annotated_pct": annotated_pct, "unannotated_drivers": unannotated_drivers, "cells_mw": cells}


def measure_case(simulation, netlist, spef, sdc, out, case, test):
    plusargs = bench_plusargs(test)

    # The first run finds the bench's power window, the second traces that window alone
    log = os.path.join(out, f"{case}.log")
    run([simulation] + plusargs, log)
    window, text = figures(log)
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        sys.exit(f"FAIL power: the bench fails on the netlist in {' '.join(plusargs)}, see {log}")
    if "power_from_ns" not in window or "power_to_ns" not in window:
        sys.exit(f"FAIL power: {' '.join(plusargs)} prints no power window")

    trace = os.path.join(out, f"{case}.vcd")
    full_trace = os.path.join(out, f"{case}_all.vcd")
    run([simulation] + plusargs + [f"+trace_file={full_trace}", f"+trace_from_ns={window['power_from_ns']}",
                                   f"+trace_to_ns={window['power_to_ns']}"],
        os.path.join(out, f"{case}_trace.log"))
    drop_real_variables(full_trace, trace)

    # STANDARD CELL POWER
    environment = dict(os.environ, NETLIST=netlist, SDC=sdc, SPEF=spef, VCD=trace)
    run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "power.tcl")],
        os.path.join(out, f"{case}_power.log"), environment)
    return read_case(out, case)


def measure(netlist, spef, sdc, out, jobs, at_once=1):
    """Runs the bench's power cases on the netlist, at_once of them side by side, and OpenSTA's power report on each trace"""
    for path in [netlist, sdc] + ([spef] if spef else []):
        if not os.path.isfile(path):
            sys.exit(f"FAIL power: no file {path}")
    os.makedirs(out, exist_ok=True)

    # GATE-LEVEL BENCH
    bench = design()["bench"]
    models = write_cell_models(os.path.join(out, "models"))
    build = os.path.join(out, "sim")
    run(["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", str(jobs),
         "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "power_trace", "-Mdir", build, "-o", "power_sim"]
        + bench["files"] + [os.path.join(HERE, "power_trace.sv"), netlist, models,
                            os.path.join(os.path.dirname(HERE), "models", "fakeram.v")],
        os.path.join(out, "build.log"))
    simulation = os.path.join(build, "power_sim")
    print(f"netlist {netlist}")
    print(f"parasitics {spef or 'none, pin loads only'}")

    with ThreadPoolExecutor(max_workers=at_once) as pool:
        runs = {case: pool.submit(measure_case, simulation, netlist, spef, sdc, out, case, test) for case, test in CASES}
        results = {case: runs[case].result() for case, _ in CASES}

    for case, test in CASES:
        result = results[case]
        cells = result["cells_mw"]
        print(f"{case:9s} {' '.join(bench_plusargs(test))}")
        print(f"          window {result['from_ns']:.1f} to {result['to_ns']:.1f} ns, "
              f"{result['annotated_pct']:.1f}% of pins annotated")
        print(f"          standard cells {cells[3]:.3f} mW (internal {cells[0]:.3f}, switching {cells[1]:.3f}, "
              f"leakage {cells[2]:.4f}), SRAMs left out {1000.0 * result['groups']['Macro'][3]:.3f} mW")
        if result["annotated_pct"] < ANNOTATED_MIN_PCT:
            sys.exit(f"FAIL power: {case} annotates {result['annotated_pct']:.1f}% of pins, under {ANNOTATED_MIN_PCT:.0f}%")
    return results


def share_pct(results, case):
    return 100.0 * results[case]["cells_mw"][3] / results["full"]["cells_mw"][3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/mrg/final/mrg.v")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="flow/mrg/func.sdc")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    results = measure(arguments.netlist, arguments.spef, arguments.sdc, arguments.out, arguments.jobs)

    # RATIOS
    failed = []
    for case, limit in LIMITS_PCT.items():
        ratio = share_pct(results, case)
        print(f"{case} / full load: {ratio:.1f}% (at most {limit:.0f}%)")
        if ratio > limit:
            failed.append(case)
    print(f"run time {time.time() - started:.0f} s")
    if failed:
        sys.exit("FAIL power: " + ", ".join(failed))
    print("PASS power")


if __name__ == "__main__":
    main()
