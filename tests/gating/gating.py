#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from netlist import Netlist, is_buffer, is_inverter

GATED_MIN_PCT = 90.0
SLVT_MAX_PCT = 35.0


def clock_source(netlist, net):
    """Walks back from a clock pin through buffers and inverters to a gate, a port or another cell"""
    while True:
        if net in netlist.inputs:
            return "port", net
        if net not in netlist.driver:
            return "undriven", net
        instance, pin = netlist.driver[net]
        cell = netlist.cell(instance)
        if cell.startswith("ICG"):
            return "gate", instance
        if not (is_buffer(cell) or is_inverter(cell)):
            return "cell", instance
        net = netlist.pin(instance, "A")


def shares(path, top="mrg"):
    """Flops behind a clock gate and SLVT cells, by instance count"""
    netlist = Netlist(path, top)

    # CLOCK GATES
    flops = [name for name in netlist.instances if netlist.is_flop(name)]
    gated = 0
    ungated = {}
    for flop in flops:
        kind, source = clock_source(netlist, netlist.pin(flop, "CLK"))
        if kind == "gate":
            gated += 1
        else:
            ungated[f"{kind} {source}"] = ungated.get(f"{kind} {source}", 0) + 1

    # VT MIX
    cells = [name for name in netlist.instances if netlist.is_standard_cell(name)]
    slvt = sum(1 for name in cells if netlist.cell(name).endswith("_ASAP7_75t_SL"))

    if not flops or not cells:
        sys.exit(f"FAIL gating: {path} has {len(flops)} flops and {len(cells)} standard cells")
    return {"flops": len(flops), "gated": gated, "ungated": ungated, "cells": len(cells), "slvt": slvt,
            "gated_pct": 100.0 * gated / len(flops), "slvt_pct": 100.0 * slvt / len(cells)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/mrg/final/mrg.v")
    parser.add_argument("--top", default="mrg")
    arguments = parser.parse_args()

    result = shares(arguments.netlist, arguments.top)
    print(f"netlist {arguments.netlist}")
    for source, count in sorted(result["ungated"].items(), key=lambda item: -item[1]):
        print(f"  ungated: {count} flops clocked from {source}")
    print(f"flops behind a clock gate: {result['gated']} of {result['flops']} "
          f"({result['gated_pct']:.2f}%, at least {GATED_MIN_PCT:.0f}%)")
    print(f"SLVT cells: {result['slvt']} of {result['cells']} standard cells "
          f"({result['slvt_pct']:.2f}%, at most {SLVT_MAX_PCT:.0f}%)")

    failed = []
    if result["gated_pct"] < GATED_MIN_PCT:
        failed.append("gated share")
    if result["slvt_pct"] > SLVT_MAX_PCT:
        failed.append("SLVT share")
    if failed:
        print("FAIL gating: " + ", ".join(failed))
        sys.exit(1)
    print("PASS gating")


if __name__ == "__main__":
    main()
