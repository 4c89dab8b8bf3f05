#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROUTING_LAYERS = ["M%d" % number for number in range(1, 10)]
SUPPLY_LAYER = "M9"

# Interface prefixes and the edge that holds their pins
PIN_EDGES = [
    ("ref_", "east"),
    ("src_", "west"),
    ("col_", "west"),
    ("res_", "south"),
    ("shp_", "north"),
    ("mw_", "north"),
    ("csr_", "north"),
    ("scan_", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
]
EDGE_LAYERS = {"east": "M4", "west": "M4", "north": "M5", "south": "M5"}

TOOL_PROBLEM = re.compile(r"^\s*(\[(ERROR|WARNING)\b|(Error|Warning|ERROR|WARNING)\b)")
END_MARK = "end of views"


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


# TOOL RUNS

def run_tool(name, command, work_dir, environment, timeout):
    log_path = os.path.join(work_dir, name + ".log")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, env=environment, timeout=timeout, cwd=work_dir)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = "timeout after %d s" % timeout
    except OSError as error:
        raise CheckFailed("%s did not start: %s" % (command[0], error))
    with open(log_path, "w") as log:
        log.write(output)
    lines = output.splitlines()
    problems = [line for line in lines if TOOL_PROBLEM.search(line)]
    require(code == 0, "%s ended with %s (log %s)" % (command[0], code, log_path))
    require(not problems, "%s reported %d errors or warnings, first: %s (log %s)"
            % (command[0], len(problems), problems[0] if problems else "", log_path))
    require(END_MARK in lines, "%s stopped before the end of its script (log %s)" % (command[0], log_path))
    return lines


# LIBERTY READER
# Small and strict on purpose: a line that it cannot place is an error, so a cut or garbled
# model fails here as well as in the tools.

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = collections.OrderedDict()
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckFailed("%s line %d: cannot read %r" % (path, line, text[position:position + 20]))
        value = match.group(0)
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            tokens.append((value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    with open(path) as source:
        tokens = tokenize(source.read(), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckFailed("%s ends inside a group" % path)
        value, line = tokens[position]
        if expected is not None and value != expected:
            raise CheckFailed("%s line %d: expected %r, found %r" % (path, line, expected, value))
        position += 1
        return value, line

    def arguments():
        take("(")
        values = []
        while tokens[position][0] != ")":
            value, _ = take()
            if value != ",":
                values.append(value.strip('"'))
        take(")")
        return values

    def group_body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                raise CheckFailed("%s line %d: unexpected %r" % (path, line, name))
            following = tokens[position][0] if position < len(tokens) else None
            if following == ":":
                take(":")
                value, value_line = take()
                # The kit's libraries, and the model writer after them, end the area line without a semicolon
                if position < len(tokens) and tokens[position][0] == ";":
                    take(";")
                elif position < len(tokens) and tokens[position][1] == value_line:
                    raise CheckFailed("%s line %d: %s has no semicolon" % (path, line, name))
                group.attributes[name] = value.strip('"')
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position][0] == "{":
                    take("{")
                    child = Group(name, values, line)
                    group_body(child)
                    group.groups.append(child)
                else:
                    take(";")
                    group.complex[name].append(values)
            else:
                raise CheckFailed("%s line %d: %r is neither an attribute nor a group" % (path, line, name))

    kind, line = take()
    require(kind == "library", "%s does not start with a library group" % path)
    top = Group(kind, arguments(), line)
    take("{")
    group_body(top)
    require(position == len(tokens), "%s has text after its library group" % path)
    return top


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_values(group):
    rows = group.complex.get("values")
    require(rows, "table %s at line %d has no values" % (group.kind, group.line))
    values = []
    for row in rows[0]:
        values.extend(numbers(row))
    require(values, "table %s at line %d is empty" % (group.kind, group.line))
    return values


def table_at(group, templates, point):
    values = table_values(group)
    if len(values) == 1:
        return values[0]
    require("index_2" not in group.complex, "table at line %d has two indices" % group.line)
    index = group.complex.get("index_1") or templates.get(group.arguments[0] if group.arguments else "")
    require(index, "table at line %d has no index" % group.line)
    axis = numbers(index[0][0])
    require(len(axis) == len(values), "table at line %d does not match its index" % group.line)
    for lower in range(len(axis) - 1):
        if point <= axis[lower + 1] or lower == len(axis) - 2:
            share = (point - axis[lower]) / (axis[lower + 1] - axis[lower])
            return values[lower] + share * (values[lower + 1] - values[lower])
    return values[0]


def pin_groups(group):
    found = []
    for child in group.groups:
        if child.kind == "pin":
            found.append(child)
        elif child.kind == "bus":
            found.extend(pin_groups(child))
    return found


def read_model(path, block):
    library = parse_liberty(path)
    require(library.attributes.get("time_unit") == "1ps", "%s is not in picoseconds" % path)
    cells = [cell for cell in library.children("cell") if cell.arguments == [block]]
    require(len(cells) == 1, "%s has no cell %s" % (path, block))
    templates = {template.arguments[0]: template.complex.get("index_1")
                 for template in library.children("lu_table_template")}
    ports = {}
    for pin in pin_groups(cells[0]):
        arcs = []
        for timing in pin.children("timing"):
            tables = {table.kind: table for table in timing.groups}
            arcs.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), tables))
        ports[pin.arguments[0]] = (pin.attributes.get("direction"), arcs)
    require(ports, "%s has no pins" % path)
    supplies = {group.arguments[0]: group.attributes.get("pg_type") for group in cells[0].children("pg_pin")}
    require(sorted(set(supplies.values())) == ["primary_ground", "primary_power"],
            "%s has supply pins %s, not a primary power and ground" % (path, supplies or "none"))
    voltages = {values[0] for values in library.complex.get("voltage_map", [])}
    require(set(supplies) <= voltages, "%s has no voltage map for %s" % (path, sorted(set(supplies) - voltages)))
    require(not set(supplies) & set(ports), "%s lists %s as signal pins" % (path, sorted(set(supplies) & set(ports))))
    return ports, templates, supplies


# PORT BUDGETS

def sdc_patterns(text):
    names = []
    for pattern in text.split():
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
        if match:
            first, last = sorted((int(match.group(2)), int(match.group(3))))
            names.extend("%s[%d]" % (match.group(1), bit) for bit in range(first, last + 1))
        else:
            names.append(pattern)
    return names


def matches(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) if "*" in pattern else port == pattern


def read_budgets(path):
    periods = {}
    references = {}
    budgets = []
    load = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            clock = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \w+\]", line)
            reference = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line)
            delay = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([\d.]+) \[get_ports \{([^}]*)\}\]", line)
            output_load = re.fullmatch(r"set_load ([\d.]+) \[all_outputs\]", line)
            if clock:
                periods[clock.group(1)] = float(clock.group(2))
            elif reference:
                references[reference.group(1)] = reference.group(2)
            elif delay:
                require(delay.group(2) in references, "%s line %d: unknown reference $%s" % (path, number, delay.group(2)))
                budgets.append({"direction": delay.group(1), "clock": references[delay.group(2)], "side": delay.group(3),
                                "delay": float(delay.group(4)), "patterns": sdc_patterns(delay.group(5)),
                                "label": delay.group(5)})
            elif output_load:
                load = float(output_load.group(1))
            elif re.match(r"(set_input_delay|set_output_delay|set_load|create_clock)\b", line):
                raise CheckFailed("%s line %d: cannot read %r" % (path, number, line))
    require(periods and budgets and load is not None, "%s has no clocks, port delays or output load" % path)
    return periods, budgets, load


def budget_of(port, direction, side, budgets):
    found = None
    for budget in budgets:
        if budget["direction"] == direction and budget["side"] == side:
            if any(matches(port, pattern) for pattern in budget["patterns"]):
                found = budget
    return found


def compare_ports(corner, ports, templates, periods, budgets, load):
    """Rows of (margin, kind, port, clock, model, insertion, from mean, allowed, budgeted ports)."""
    # The budgets count from the mean clock arrival at the registers, the model from the clock pin.
    # The midpoint of the model's two clock tree paths stands in for that mean arrival.
    insertion = {}
    for clock in periods:
        require(clock in ports, "%s model has no clock pin %s" % (corner, clock))
        times = {}
        for _, kind, tables in ports[clock][1]:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                require("cell_rise" in tables, "%s clock tree path of %s has no rise" % (corner, clock))
                times[kind] = table_values(tables["cell_rise"])[0]
        require(len(times) == 2, "%s model has no clock tree path on %s" % (corner, clock))
        insertion[clock] = (times["min_clock_tree_path"] + times["max_clock_tree_path"]) / 2

    rows = []
    without_arcs = []
    for port, (direction, arcs) in sorted(ports.items()):
        if port in periods:
            continue
        port_arcs = [arc for arc in arcs if arc[0] in periods]
        require(len(port_arcs) == len(arcs), "%s: %s has arcs from %s, which is no clock"
                % (corner, port, sorted({str(arc[0]) for arc in arcs if arc[0] not in periods})))
        if not port_arcs:
            without_arcs.append(port)
            continue
        budget = budget_of(port, direction, "max", budgets)
        require(budget is not None, "%s: %s %s has timing arcs but no budget" % (corner, direction, port))
        clock = budget["clock"]
        require(all(arc[0] == clock for arc in port_arcs),
                "%s: %s is budgeted on %s but timed on %s" % (corner, port, clock, sorted({arc[0] for arc in port_arcs})))
        share = periods[clock] - budget["delay"]
        for _, kind, tables in port_arcs:
            if kind == "setup_rising":
                model = max(max(table_values(tables[name])) for name in ("rise_constraint", "fall_constraint") if name in tables)
                rows.append((share - (model + insertion[clock]), "setup", port, clock, model, insertion[clock], model + insertion[clock], share, budget["label"]))
            elif kind == "hold_rising":
                minimum = budget_of(port, direction, "min", budgets)
                require(minimum is not None, "%s: %s has no minimum input delay" % (corner, port))
                model = max(max(table_values(tables[name])) for name in ("rise_constraint", "fall_constraint") if name in tables)
                rows.append((minimum["delay"] - (model - insertion[clock]), "hold", port, clock, model, insertion[clock], model - insertion[clock], minimum["delay"], budget["label"]))
            elif kind == "rising_edge":
                model = max(table_at(tables[name], templates, load) for name in ("cell_rise", "cell_fall") if name in tables)
                rows.append((share - (model - insertion[clock]), "output", port, clock, model, insertion[clock], model - insertion[clock], share, budget["label"]))
            else:
                raise CheckFailed("%s: %s has an arc of type %s" % (corner, port, kind))
    require(rows, "%s model has no port timing" % corner)
    return rows, insertion, without_arcs


# STEPS

def check_files(arguments, names):
    missing = [name for name in names
               if not os.path.isfile(os.path.join(arguments.handoff, name))
               or os.path.getsize(os.path.join(arguments.handoff, name)) == 0]
    require(not missing, "missing or empty: %s" % " ".join(missing))
    for name in names:
        print("  %-14s %12d bytes" % (name, os.path.getsize(os.path.join(arguments.handoff, name))))


def check_abstract(arguments, environment, facts):
    lines = run_tool("openroad_views", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                        os.path.join(HERE, "read_abstract.tcl")], arguments.work, environment, arguments.timeout)
    size = None
    pins = collections.defaultdict(list)
    supplies = collections.defaultdict(list)
    obstructions = collections.defaultdict(list)
    liberty = collections.defaultdict(dict)
    for line in lines:
        fields = line.split()
        if fields[:1] == ["size"]:
            size = (float(fields[1]), float(fields[2]))
            require(fields[3] == "BLOCK", "the abstract is of class %s, not BLOCK" % fields[3])
        elif fields[:1] == ["pin"]:
            box = [float(value) for value in fields[5:9]]
            if fields[2] in ("POWER", "GROUND"):
                supplies[(fields[1], fields[2])].append((fields[4], box))
            else:
                pins[fields[1]].append((fields[2], fields[3], fields[4], box))
        elif fields[:1] == ["obstruction"]:
            obstructions[fields[1]].append((fields[2], [float(value) for value in fields[3:7]]))
        elif fields[:1] == ["liberty"]:
            liberty[fields[1]][fields[2]] = fields[3]
    require(size, "the abstract gave no size")
    require(pins, "the abstract has no signal pins")
    width, height = size
    facts["size"] = size
    facts["pins"] = set(pins)
    facts["supplies"] = {name: "primary_power" if use == "POWER" else "primary_ground" for name, use in supplies}

    # Signal pins
    for name, boxes in sorted(pins.items()):
        edge = next((side for prefix, side in PIN_EDGES if name.startswith(prefix)), None)
        require(edge is not None, "pin %s belongs to no interface" % name)
        for _, _, layer, (x0, y0, x1, y1) in boxes:
            require(layer == EDGE_LAYERS[edge], "pin %s is on %s, not %s" % (name, layer, EDGE_LAYERS[edge]))
            at_edge = {"west": x0 == 0, "east": abs(x1 - width) < 1e-3,
                       "south": y0 == 0, "north": abs(y1 - height) < 1e-3}[edge]
            require(at_edge, "pin %s does not reach the %s edge" % (name, edge))

    # Supply pins
    for use in ("POWER", "GROUND"):
        straps = [item for key, items in supplies.items() if key[1] == use for item in items]
        require(straps, "the abstract has no %s pin" % use)
        layers = sorted({layer for layer, _ in straps})
        require(layers == [SUPPLY_LAYER], "%s pins are on %s" % (use, " ".join(layers)))
        print("  %s pins %s, %d straps on %s" % (use, " ".join(sorted(key[0] for key in supplies if key[1] == use)),
                                                len(straps), SUPPLY_LAYER))

    # Obstructions
    routing = sorted((layer for layer, boxes in obstructions.items() if boxes[0][0] == "ROUTING"),
                     key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    require(routing == ROUTING_LAYERS, "routing obstructions on %s, expected %s" % (" ".join(routing), " ".join(ROUTING_LAYERS)))
    for layer in routing:
        covered = any(box == [0.0, 0.0, width, height] for _, box in obstructions[layer])
        require(covered, "the %s obstruction does not cover the outline" % layer)
    others = sorted(set(obstructions) - set(routing))
    print("  size %.3f x %.3f um, %d signal pins on M4 and M5 at their edges" % (width, height, len(pins)))
    print("  obstructions over the outline on %s; also on %s" % (" ".join(routing), " ".join(others) or "no other layer"))

    # Timing models against the abstract
    supply_names = {key[0] for key in supplies}
    for corner in ("ss", "ff"):
        require(liberty[corner], "OpenROAD read no pins of the %s model" % corner)
        names = {name.split("/")[-1]: direction for name, direction in liberty[corner].items()
                 if name.split("/")[-1] not in supply_names}
        extra = sorted(set(names) - set(pins))
        missing = sorted(set(pins) - set(names))
        require(not extra and not missing, "%s model and abstract differ: only in the model %s, only in the abstract %s"
                % (corner, extra[:5], missing[:5]))
        for name, direction in names.items():
            lef_direction = pins[name][0][1].lower()
            require(lef_direction == direction, "%s is %s in the abstract and %s in the %s model"
                    % (name, lef_direction, direction, corner))
        print("  %s model read in OpenROAD, %d pins as in the abstract" % (corner, len(names)))


def check_models_sta(arguments, environment, facts):
    lines = run_tool("sta_views", ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                   os.path.join(HERE, "read_models.tcl")], arguments.work, environment, arguments.timeout)
    models = [line.split() for line in lines if line.startswith("model ")]
    require(len(models) == 2, "OpenSTA read %d models, not 2" % len(models))
    for fields in models:
        corner, cell, arcs = fields[1], fields[2], int(fields[4])
        names = {line.split()[2].split("/")[-1] for line in lines if line.startswith("liberty %s " % corner)}
        require(names and arcs > 0, "OpenSTA found %d pins and %d arcs in %s" % (len(names), arcs, cell))
        if "pins" in facts:
            require(names == facts["pins"], "OpenSTA pins of %s and the abstract differ: only in the model %s, only in the abstract %s"
                    % (cell, sorted(names - facts["pins"])[:5], sorted(facts["pins"] - names)[:5]))
        print("  %s read in OpenSTA: %d pins, %d timing arc sets" % (cell, len(names), arcs))


def check_netlist(arguments, environment, facts):
    lines = run_tool("openroad_netlist", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                          os.path.join(HERE, "read_netlist.tcl")], arguments.work, environment, arguments.timeout)
    ports = {line.split()[1] for line in lines if line.startswith("port ")}
    summary = [line.split() for line in lines if line.startswith("netlist ")]
    require(summary and int(summary[0][2]) > 0, "the netlist linked no instances")
    if "pins" in facts:
        extra = sorted(ports - facts["pins"])
        missing = sorted(facts["pins"] - ports)
        require(not extra and not missing, "netlist ports and abstract pins differ: only in the netlist %s, only in the abstract %s"
                % (extra[:5], missing[:5]))
    annotation = [line.split() for line in lines if line.startswith("annotation ")]
    require(annotation, "no parasitic annotation was reported")
    with_loads, without_loads, listed, partial = (int(value) for value in annotation[0][1:5])
    require(with_loads + without_loads == listed, "%d unannotated drivers were reported, %d listed"
            % (listed, with_loads + without_loads))
    require(with_loads == 0 and partial == 0, "%d drivers with loads have no parasitics, %d have some"
            % (with_loads, partial))
    modes = [line for line in lines if line.startswith("mode ")]
    require(len(modes) == 2, "%d of 2 modes were read" % len(modes))
    print("  %s instances, %d ports, every driver with loads annotated from the SPEF (%d without loads)"
          % (summary[0][2], len(ports), without_loads))
    for line in modes:
        print("  " + line)


def check_layout(arguments, environment, facts):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckFailed("klayout module not found in %s: %s" % (sys.executable, error))
    layout = db.Layout()
    layout.read(os.path.join(arguments.handoff, arguments.block + ".gds"))
    tops = [cell.name for cell in layout.top_cells()]
    require(tops == [arguments.block], "top cells of the GDS are %s" % tops)
    top = layout.top_cell()
    box = top.dbbox()
    print("  top cell %s, %.3f x %.3f um from (%.3f, %.3f)" % (tops[0], box.width(), box.height(), box.left, box.bottom))
    if "size" in facts:
        require(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - facts["size"][0]) < 1e-3
                and abs(box.height() - facts["size"][1]) < 1e-3, "the GDS outline differs from the abstract's size")
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    require(placed, "the GDS top cell places no cells")
    empty = sorted(name for name in placed if layout.cell(layout.cell_by_name(name)).is_empty())
    print("  %d instances of %d cells, empty cells: %s" % (sum(placed.values()), len(placed), " ".join(empty) or "none"))
    require(all(name.startswith("fakeram") for name in empty), "cells without layout: %s" % " ".join(empty))

    # Layout netlist against the GDS
    netlist = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(os.path.join(arguments.handoff, arguments.block + "_lvs.v")) as source:
        for line in source:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                netlist[match.group(1)] += 1
    require(netlist, "the layout netlist has no instances")
    vias = sorted(name for name in placed if name not in netlist and name.startswith("VIA"))
    differ = sorted(name for name in set(netlist) | set(placed) if name not in vias and netlist[name] != placed[name])
    require(not differ, "%d cells differ in count between the GDS and the layout netlist, first %s: %d in the GDS, %d in the netlist"
            % (len(differ), differ[0], placed[differ[0]], netlist[differ[0]]) if differ else "")
    fill = sum(count for name, count in placed.items() if name.startswith("FILLER"))
    print("  layout netlist matches the GDS cell for cell (%d fill cells, %d via cells aside)" % (fill, len(vias)))


def check_port_timing(arguments, environment, facts):
    periods, budgets, load = read_budgets(os.path.join(arguments.handoff, "func.sdc"))
    worst = []
    for corner in ("ss", "ff"):
        ports, templates, supplies = read_model(os.path.join(arguments.handoff, "%s_%s.lib" % (arguments.block, corner)), arguments.block)
        if "supplies" in facts:
            require(supplies == facts["supplies"], "%s model supplies %s, abstract %s" % (corner, supplies, facts["supplies"]))
        rows, insertion, without_arcs = compare_ports(corner, ports, templates, periods, budgets, load)
        print("  %s: clock insertion %s; %d port checks; %d ports without arcs"
              % (corner, ", ".join("%s %.1f ps" % item for item in sorted(insertion.items())), len(rows), len(without_arcs)))
        print("    %-6s %-8s %-20s %8s %9s %8s %8s  %s" % ("check", "clock", "worst port", "model", "from mean", "allowed",
                                                        "margin", "budgeted ports"))
        for kind in ("setup", "hold", "output"):
            for label in sorted({row[8] for row in rows if row[1] == kind}, key=lambda label: min(row[0] for row in rows if row[8] == label)):
                row = min(row for row in rows if row[1] == kind and row[8] == label)
                print("    %-6s %-8s %-20s %8.1f %9.1f %8.1f %8.1f  %s" % (kind, row[3], row[2], row[4], row[6], row[7], row[0], label))
        worst.extend((row, corner) for row in rows if row[0] < 0)
    for (margin, kind, port, clock, model, _, mean, allowed, _), corner in sorted(worst)[:10]:
        print("  over budget: %s %s %s %.1f ps against %.1f ps" % (corner, kind, port, mean, allowed))
    require(not worst, "%d port checks exceed the block's share" % len(worst))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--work", required=True)
    parser.add_argument("--block", default="mrg")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.handoff = os.path.abspath(arguments.handoff)
    os.makedirs(arguments.work, exist_ok=True)
    environment = dict(os.environ, HANDOFF_DIR=arguments.handoff, BLOCK=arguments.block)

    block = arguments.block
    files = ["%s.gds" % block, "%s.lef" % block, "%s.v" % block, "%s_lvs.v" % block,
             "%s_ss.lib" % block, "%s_ff.lib" % block, "%s.spef" % block, "func.sdc", "shift.sdc"]
    facts = {}
    steps = [
        ("files", lambda: check_files(arguments, files)),
        ("abstract and models in OpenROAD", lambda: check_abstract(arguments, environment, facts)),
        ("models in OpenSTA", lambda: check_models_sta(arguments, environment, facts)),
        ("netlist, SPEF and modes", lambda: check_netlist(arguments, environment, facts)),
        ("GDS", lambda: check_layout(arguments, environment, facts)),
        ("port timing", lambda: check_port_timing(arguments, environment, facts)),
    ]
    passed = failed = 0
    for name, step in steps:
        print("%s" % name.upper())
        try:
            step()
        except CheckFailed as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
            continue
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
            continue
        passed += 1
        print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
