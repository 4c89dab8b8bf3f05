#!/usr/bin/env python3
import argparse
import json
import os
import sys
import textwrap
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "gating"))
import power
from gating import GATED_MIN_PCT, SLVT_MAX_PCT, shares

NAMES = {"full": "full load", "one_lane": "one lane busy", "idle": "idle"}


def list_table(title, widths, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return lines + [""]


def result_text(passed):
    return "within" if passed else "**over the limit**"


parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/mrg/final/mrg.v")
parser.add_argument("--spef", default="build/mrg/final/mrg.spef")
parser.add_argument("--sdc", default="flow/mrg/func.sdc")
parser.add_argument("--out", default="build/checks/power_table")
parser.add_argument("--table", default="doc/power_table.rst")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--note", default="", help="a sentence on where the netlist comes from, put into the table's text")
parser.add_argument("--reports", action="store_true", help="tabulate the reports already in --out without simulating")
arguments = parser.parse_args()

started = time.time()
inputs_path = os.path.join(arguments.out, "inputs.json")

# MEASUREMENT
if arguments.reports:
    try:
        with open(inputs_path) as source:
            inputs = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL power table: no record of the measured netlist in {arguments.out}: {error}")
    if arguments.note:
        inputs["note"] = arguments.note
    results = {case: power.read_case(arguments.out, case) for case, _ in power.CASES}
else:
    inputs = {"netlist": arguments.netlist, "spef": arguments.spef, "sdc": arguments.sdc, "note": arguments.note}
    if os.path.isfile(inputs_path):
        os.remove(inputs_path)
    results = power.measure(arguments.netlist, arguments.spef, arguments.sdc, arguments.out, arguments.jobs,
                            at_once=arguments.jobs)
    with open(inputs_path, "w") as target:
        json.dump(inputs, target)

if inputs["spef"]:
    for case, result in results.items():
        if result["unannotated_drivers"] is None:
            sys.exit(f"FAIL power table: no parasitic annotation report for {case} in {arguments.out}")

gating = shares(inputs["netlist"])

# FIGURES
failed = []
rows = []
for case, test in power.CASES:
    result = results[case]
    groups = result["groups"]
    share = power.share_pct(results, case)
    limit = power.LIMITS_PCT.get(case)
    if limit is not None and share > limit:
        failed.append(f"{NAMES[case]} at {share:.1f}% of full load, over {limit:.0f}%")
    plusargs = " ".join(argument for argument in power.bench_plusargs(test) if not argument.startswith("+period_ns"))
    rows.append([NAMES[case], f"``{plusargs}``", f"{result['to_ns'] - result['from_ns']:,.0f}"]
                + [f"{1000.0 * groups[group][3]:.3f}" for group in ("Clock", "Sequential", "Combinational")]
                + [f"{result['cells_mw'][3]:.3f}", f"{share:.1f}%",
                   f"at most {limit:.0f}%" if limit is not None else "",
                   result_text(share <= limit) if limit is not None else "",
                   f"{1000.0 * groups['Macro'][3]:.3f}"])

if gating["gated_pct"] < GATED_MIN_PCT:
    failed.append(f"gated flops at {gating['gated_pct']:.2f}%, under {GATED_MIN_PCT:.0f}%")
if gating["slvt_pct"] > SLVT_MAX_PCT:
    failed.append(f"SLVT cells at {gating['slvt_pct']:.2f}%, over {SLVT_MAX_PCT:.0f}%")

# TABLE
parasitics = "pin loads only, without parasitics, and ideal clocks."
if inputs["spef"]:
    parasitics = (f"the parasitics of ``{inputs['spef']}`` and propagated clocks. Every driver with a load is annotated, "
                  f"and the {results['full']['unannotated_drivers'][0]:,} drivers without parasitics drive nothing.")
paragraphs = [
    f"These figures are OpenSTA's ``report_power`` at TT (0.7 V, 25 C) on ``{inputs['netlist']}`` with {parasitics} "
    "Each load case is a testbench run on that netlist, traced over the run's own power window. The simulation has "
    "no cell delays, so glitches are not counted. In ``test=workload`` "
    "every lane is busy with shapes back to back, in ``test=one_lane`` lane 0 alone is enabled and takes shapes back "
    "to back, and in ``test=idle`` the clock runs with no shapes.",
    "Clock, sequential and combinational are the report's groups, and their sum is the standard-cell power. The SRAM "
    "figures come from the kit's abstract ``fakeram`` Liberty models, which have a typical view only, so they are "
    "estimates and are left out of the standard-cell power and its shares.",
]
if inputs.get("note"):
    paragraphs.append(inputs["note"])
lines = [
    ".. Generated by make power-table (tests/power/table.py) from the netlist named below, not edited by hand.",
    "",
    "Power by load case",
    "==================",
    "",
]
for paragraph in paragraphs:
    lines += textwrap.wrap(paragraph, 100) + [""]
lines += list_table("Power at TT (mW)", [12, 12, 8, 8, 8, 8, 8, 8, 8, 8, 10],
                    ["load case", "bench run", "window (ns)", "clock", "sequential", "combinational",
                     "standard cells", "share of full load", "limit", "result", "SRAMs (estimate)"], rows)
lines += textwrap.wrap("A flop counts as gated when its clock pin traces back through buffers and inverters to an "
                       "ICG cell. The SLVT share is by cell count, as the requirement is written, over every standard "
                       "cell except tap, filler and decap cells.", 100) + [""]
lines += list_table("Clock gating and Vt mix", [30, 30, 20, 20], ["figure", "measured", "limit", "result"], [
    ["flops behind a clock gate", f"{gating['gated']:,} of {gating['flops']:,} ({gating['gated_pct']:.2f}%)",
     f"at least {GATED_MIN_PCT:.0f}%", result_text(gating["gated_pct"] >= GATED_MIN_PCT)],
    ["SLVT cells", f"{gating['slvt']:,} of {gating['cells']:,} ({gating['slvt_pct']:.2f}%)",
     f"at most {SLVT_MAX_PCT:.0f}% of cells", result_text(gating["slvt_pct"] <= SLVT_MAX_PCT)],
])
with open(arguments.table, "w") as target:
    target.write("\n".join(lines).rstrip() + "\n")

print("\n".join(lines))
print(f"table {arguments.table}, run time {time.time() - started:.0f} s")
if failed:
    sys.exit("FAIL power table: " + "; ".join(failed))
print("PASS power table")
