#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist import run, write_cell_models

CASES = [("full", "workload"), ("one_lane", "one_lane"), ("idle", "idle")]
LIMITS_PCT = {"idle": 15.0, "one_lane": 45.0}
ANNOTATED_MIN_PCT = 95.0
THREADS = "4"

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/mrg/final/mrg.v")
parser.add_argument("--spef", default="")
parser.add_argument("--sdc", default="flow/mrg/func.sdc")
parser.add_argument("--out", default="build/checks/power")
arguments = parser.parse_args()

started = time.time()
here = os.path.dirname(os.path.abspath(__file__))
for path in [arguments.netlist, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
    if not os.path.isfile(path):
        sys.exit(f"FAIL power: no file {path}")
os.makedirs(arguments.out, exist_ok=True)

with open("design.json") as source:
    design = json.load(source)
bench = design["bench"]
period_ns = design["clocks"][0]["period_ns"]

# GATE-LEVEL BENCH
models = write_cell_models(os.path.join(arguments.out, "models"))
build = os.path.join(arguments.out, "sim")
run(["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", THREADS,
     "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "--top-module", "power_trace", "-Mdir", build, "-o", "power_sim"]
    + bench["files"] + [os.path.join(here, "power_trace.sv"), arguments.netlist, models,
                        os.path.join(os.path.dirname(here), "models", "fakeram.v")],
    os.path.join(arguments.out, "build.log"))
simulation = os.path.join(build, "power_sim")
print(f"netlist {arguments.netlist}")
print(f"parasitics {arguments.spef or 'none, pin loads only'}")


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


def figures(log):
    with open(log) as output:
        text = output.read()
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}, text


power_mw = {}
for case, test in CASES:
    plusargs = next((entry.split() for entry in bench["plusargs"] if f"+test={test}" in entry.split()), None)
    if plusargs is None:
        sys.exit(f"FAIL power: the bench has no run +test={test}")
    plusargs.append(f"+period_ns={period_ns}")

    # The first run finds the bench's power window, the second traces that window alone
    log = os.path.join(arguments.out, f"{case}.log")
    run([simulation] + plusargs, log)
    window, text = figures(log)
    lines = text.splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in text:
        sys.exit(f"FAIL power: the bench fails on the netlist in {' '.join(plusargs)}, see {log}")
    if "power_from_ns" not in window or "power_to_ns" not in window:
        sys.exit(f"FAIL power: {' '.join(plusargs)} prints no power window")

    trace = os.path.join(arguments.out, f"{case}.vcd")
    full_trace = os.path.join(arguments.out, f"{case}_all.vcd")
    run([simulation] + plusargs + [f"+trace_file={full_trace}", f"+trace_from_ns={window['power_from_ns']}",
                                   f"+trace_to_ns={window['power_to_ns']}"],
        os.path.join(arguments.out, f"{case}_trace.log"))
    drop_real_variables(full_trace, trace)

    # STANDARD CELL POWER
    report = os.path.join(arguments.out, f"{case}_power.log")
    environment = dict(os.environ, NETLIST=arguments.netlist, SDC=arguments.sdc, SPEF=arguments.spef, VCD=trace)
    run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(here, "power.tcl")], report, environment)
    with open(report) as output:
        text = output.read()
    groups = {name: [float(value) for value in values.split()]
              for name, values in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+\s+\S+\s+\S+\s+\S+)",
                                             text, re.M)}
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if len(groups) != 6 or not annotated or not unannotated:
        sys.exit(f"FAIL power: no power or annotation report in {report}")
    annotated_pct = 100.0 * int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))

    cells = [1000.0 * (groups["Total"][column] - groups["Macro"][column] - groups["Pad"][column]) for column in range(4)]
    power_mw[case] = cells[3]
    print(f"{case:9s} {' '.join(plusargs)}")
    print(f"          window {window['power_from_ns']:.1f} to {window['power_to_ns']:.1f} ns, "
          f"{annotated_pct:.1f}% of pins annotated")
    print(f"          standard cells {cells[3]:.3f} mW (internal {cells[0]:.3f}, switching {cells[1]:.3f}, "
          f"leakage {cells[2]:.4f}), SRAMs left out {1000.0 * groups['Macro'][3]:.3f} mW")
    if annotated_pct < ANNOTATED_MIN_PCT:
        sys.exit(f"FAIL power: {case} annotates {annotated_pct:.1f}% of pins, under {ANNOTATED_MIN_PCT:.0f}%")

# RATIOS
failed = []
for case, limit in LIMITS_PCT.items():
    ratio = 100.0 * power_mw[case] / power_mw["full"]
    print(f"{case} / full load: {ratio:.1f}% (at most {limit:.0f}%)")
    if ratio > limit:
        failed.append(case)
print(f"run time {time.time() - started:.0f} s")
if failed:
    sys.exit("FAIL power: " + ", ".join(failed))
print("PASS power")
