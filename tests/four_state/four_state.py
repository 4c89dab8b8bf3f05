#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist import run, write_cell_models

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", help="a netlist to run after the RTL")
parser.add_argument("--out", default="build/checks/four_state")
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
fakeram = os.path.join(os.path.dirname(here), "models", "fakeram.v")
os.makedirs(arguments.out, exist_ok=True)
models = write_cell_models(os.path.join(arguments.out, "models"))

with open("design.json") as source:
    design = json.load(source)
with open("rtl/mrg.sv") as source:
    match = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", source.read())
if not match:
    sys.exit("FAIL four_state: no LANES parameter in rtl/mrg.sv")
views = [("rtl", design["files"], match.group(1), [])]

if arguments.netlist:
    try:
        with open(arguments.netlist) as source:
            match = re.search(r"output\s*\[(\d+):0\]\s*ref_req_valid\s*;", source.read())
    except OSError as error:
        sys.exit(f"FAIL four_state: {error}")
    if not match:
        sys.exit(f"FAIL four_state: no ref_req_valid port in {arguments.netlist}")
    views.append(("netlist", [arguments.netlist, os.path.join(here, "reset_loops.sv")], str(int(match.group(1)) + 1),
                  ["-s", "four_state_reset_loops"]))

failed = []
for view, files, lanes, roots in views:
    started = time.time()
    simulation = os.path.join(arguments.out, f"{view}.vvp")
    # Icarus has no concurrent assertions; the bench checks the RTL's assertions
    run(["iverilog", "-g2012", "-gno-assertions", "-o", simulation, "-s", "four_state_tb", *roots, f"-Pfour_state_tb.LANES={lanes}",
         os.path.join(here, "four_state_tb.sv")] + files + [models, fakeram],
        os.path.join(arguments.out, f"{view}_compile.log"))
    log = os.path.join(arguments.out, f"{view}.log")
    run(["vvp", "-n", simulation], log)
    with open(log) as output:
        lines = output.read().splitlines()
    print(f"{view}:")
    print("\n".join("  " + line for line in lines if "$finish" not in line))
    print(f"  run time {time.time() - started:.0f} s")
    if "FOUR STATE PASS" not in lines:
        failed.append(view)

if failed:
    sys.exit("FAIL four_state: " + ", ".join(failed))
print("PASS four_state")
