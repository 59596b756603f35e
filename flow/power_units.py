#!/usr/bin/env python3
# ==============================================================================
# power_units.py  Sign-off power summed by design unit
# ==============================================================================
import argparse
import collections
import json
import math
import os
import re
import sys
import time


class RunError(Exception):
    pass


# ==============================================================================
# Units
# ==============================================================================
LANES = 8

ROWS = [("clock", "Clock network")]
ROWS += [(f"lane{lane}", f"u_lane[{lane}]") for lane in range(LANES)]
ROWS += [
    ("bank_macro",   "u_bank_0..11 macros"),
    ("bank_logic",   "u_bank_0..11 logic"),
    ("channel",      "u_channel[0..1]"),
    ("index",        "u_index"),
    ("queue",        "u_queue, u_slope"),
    ("sequencer",    "u_sequencer"),
    ("output",       "u_output"),
    ("streamer",     "u_streamer"),
    ("ahb",          "u_ahb"),
    ("bist",         "BIST engine, requests, collars"),
    ("tap",          "u_tap"),
    ("memory_macro", "u_map, u_ref, u_cmd macros"),
    ("memory_logic", "u_map, u_ref, u_cmd logic"),
    ("cen",          "u_cen"),
    ("hop",          "Hop registers"),
    ("crossing",     "Crossings and resets"),
    ("fill",         "Fill cells"),
    ("other",        "Other"),
]
LANE_KEYS = [f"lane{lane}" for lane in range(LANES)]

TOP_UNITS = {
    "u_index":              "index",
    "u_queue":              "queue",
    # slope_unit has no registers and leaves no name in the flattened netlist,
    # so its logic is counted with the queue that it feeds.
    "u_slope":              "queue",
    "u_sequencer":          "sequencer",
    "u_output":             "output",
    "u_streamer":           "streamer",
    "u_ahb":                "ahb",
    "u_mbist":              "bist",
    "u_south_bist_request": "bist",
    "u_tap":                "tap",
    "u_cen":                "cen",
    "u_clk_mux":            "clock",
    "u_pix_clk_mux":        "clock",
    "u_tck_mux":            "clock",
    "u_rst_sync":           "crossing",
    "u_pix_rst_sync":       "crossing",
    "u_trst_sync":          "crossing",
    "u_west_reset":         "crossing",
    "u_host_reset":         "crossing",
    "u_output_reset":       "crossing",
    "u_pix_peer_reset":     "crossing",
    "u_start_cdc":          "crossing",
    "u_lsync_cdc":          "crossing",
    "u_grant_cdc":          "crossing",
    "u_done_cdc":           "crossing",
    "u_done_sync":          "crossing",
    "u_busy_sync":          "crossing",
    "u_pass_sync":          "crossing",
    "u_stream_busy_sync":   "crossing",
}

PORT_UNITS = {
    "cen_valid": "cen", "cen_index": "cen", "cen_x": "cen", "cen_y": "cen",
    "cen_ready": "cen",
    "hsel": "ahb", "haddr": "ahb", "htrans": "ahb", "hwrite": "ahb",
    "hsize": "ahb", "hwdata": "ahb", "hready": "ahb", "hrdata": "ahb",
    "hreadyout": "ahb", "hresp": "ahb", "irq": "ahb",
    "line_sync": "streamer", "mir_data": "streamer", "mir_valid": "streamer",
    "tms": "tap", "tdi": "tap", "tdo": "tap", "tdo_en": "tap",
}

RULES = [
    ("clock",         "on a clock net"),
    ("name",          "instance name"),
    ("cone",          "output cone, one unit"),
    ("cone_shared",   "output cone, shared"),
    ("fanin",         "input cone, one unit"),
    ("fanin_shared",  "input cone, shared"),
    ("physical",      "no signal pins"),
    ("not_in_netlist", "not in the netlist"),
    ("none",          "no rule"),
]


def name_unit(name, macro):
    """Unit of an instance from its hierarchical name, or None."""
    top = name.split(".", 1)[0]
    if "." not in name:
        return "hop" if top.startswith("hop_q[") else None
    lane = re.fullmatch(r"u_lane\[(\d+)\]", top)
    if lane:
        if int(lane.group(1)) >= LANES:
            raise RunError(f"{name} lies in a lane beyond the {LANES} of the table")
        return f"lane{lane.group(1)}"
    collar = ".u_collar." in name
    if re.fullmatch(r"u_bank_\d+", top):
        return "bank_macro" if macro else "bist" if collar else "bank_logic"
    if top in ("u_map", "u_ref", "u_cmd"):
        return "memory_macro" if macro else "bist" if collar else "memory_logic"
    # The BIST request stages of the channels count as BIST, like the south one.
    if re.fullmatch(r"u_channel\[\d\]", top):
        return "bist" if ".u_bist_request." in name else "channel"
    if re.fullmatch(r"g_(bank|lane)_reset\[\d+\]", top):
        return "crossing"
    return TOP_UNITS.get(top)


# ==============================================================================
# Liberty
# ==============================================================================
LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";{}]*?)"?\s*;')


def read_liberty(path, cells):
    """Add pin directions, clock pins and kinds of the cells in one Liberty file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RunError(f"cannot read Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    stack = []
    cell = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if close:
            if not stack:
                raise RunError(f"unbalanced braces in {path}")
            stack.pop()
            continue
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "sequential": False, "gate": False, "macro": False}
                cells[argument] = cell
                found += 1
            elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell:
                cell["sequential"] = True
            elif group == "memory" and cell:
                cell["sequential"] = cell["macro"] = True
            continue
        if len(stack) < 3 or stack[1][0] != "cell":
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell" and cell:
                cell["gate"] = cell["sequential"] = True
            continue
        kind, pin = stack[2]
        if kind not in ("pin", "bus"):
            continue
        entry = cell["pins"].setdefault(pin, {"direction": None, "clock": False})
        if attribute == "direction" and len(stack) == 3:
            entry["direction"] = value.strip()
        elif attribute == "clock" and value.strip() == "true":
            entry["clock"] = True
            cell["sequential"] = True
    if stack:
        raise RunError(f"unbalanced braces in {path}")
    if not found:
        raise RunError(f"no cell found in Liberty {path}")


# ==============================================================================
# Verilog netlist
# ==============================================================================
VERILOG_TOKEN = re.compile(
    r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_verilog(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RunError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, plain, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped.replace("\\", "")))
        elif plain is not None:
            tokens.append(("id", plain))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))

    netlist = Netlist()
    modules = 0
    statement = []
    for token in tokens:
        if token == ("sym", ";"):
            modules += parse_statement(statement, netlist, path)
            statement = []
        elif token == ("id", "endmodule"):
            statement = []
        else:
            statement.append(token)
    if modules != 1:
        raise RunError(f"{path} holds {modules} modules, and a flat netlist has one")
    if not netlist.instances:
        raise RunError(f"no instance found in {path}")
    return netlist


def parse_range(tokens, position):
    """Return (msb, lsb, next position) for a [msb:lsb] at position, or None."""
    if position < len(tokens) and tokens[position] == ("sym", "["):
        msb = int(tokens[position + 1][1])
        if tokens[position + 2] == ("sym", ":"):
            lsb = int(tokens[position + 3][1])
            return msb, lsb, position + 5
        return msb, msb, position + 3
    return None


def bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def parse_expression(tokens, position, netlist):
    """Return (list of net names, None for constants, next position)."""
    kind, text = tokens[position]
    if (kind, text) == ("sym", "{"):
        nets = []
        position += 1
        while tokens[position] != ("sym", "}"):
            if tokens[position] == ("sym", ","):
                position += 1
                continue
            part, position = parse_expression(tokens, position, netlist)
            nets += part
        return nets, position + 1
    if kind == "num":
        return [None], position + 1
    if kind == "id":
        selected = parse_range(tokens, position + 1)
        if selected:
            msb, lsb, after = selected
            return [f"{text}[{bit}]" for bit in bits(msb, lsb)], after
        if text in netlist.buses:
            return [f"{text}[{bit}]" for bit in bits(*netlist.buses[text])], position + 1
        return [text], position + 1
    raise ValueError(f"unexpected {text!r}")


def parse_statement(statement, netlist, path):
    if not statement:
        return 0
    keyword = statement[0][1]
    try:
        if keyword == "module":
            return 1
        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            selected = parse_range(statement, position)
            if selected:
                msb, lsb, position = selected
            names = [text for kind, text in statement[position:] if kind == "id"]
            for name in names:
                if selected:
                    netlist.buses[name] = (msb, lsb)
                if keyword != "wire":
                    expanded = [f"{name}[{bit}]" for bit in bits(msb, lsb)] if selected else [name]
                    for bit in expanded:
                        netlist.ports[bit] = (keyword, name)
            return 0
        if keyword == "assign":
            equal = statement.index(("sym", "="))
            left, _ = parse_expression(statement, 1, netlist)
            right, _ = parse_expression(statement, equal + 1, netlist)
            for target, source in zip(left, right):
                if target and source and netlist.net(target) != netlist.net(source):
                    netlist.alias[netlist.net(source)] = netlist.net(target)
            return 0
        cell, name = statement[0][1], statement[1][1]
        position = 2
        if statement[position] != ("sym", "("):
            raise ValueError("no connection list")
        connections = []
        position += 1
        while position < len(statement) and statement[position] != ("sym", ")"):
            if statement[position] == ("sym", ","):
                position += 1
                continue
            if statement[position] != ("sym", "."):
                raise ValueError("connections must be by name")
            pin = statement[position + 1][1]
            position += 3
            nets = []
            if statement[position] != ("sym", ")"):
                nets, position = parse_expression(statement, position, netlist)
            position += 1
            connections.append((pin, nets))
        netlist.instances.append((name, cell, connections))
        return 0
    except (ValueError, IndexError) as error:
        text = " ".join(text for _, text in statement[:6])
        raise RunError(f"cannot parse '{text} ...' in {path}: {error}")


# ==============================================================================
# Run folder
# ==============================================================================
def tcl_value(script, name):
    match = re.search(rf'^set ::so::{name} (.*)$', script, re.M)
    if not match:
        raise RunError(f"power/power.tcl sets no ::so::{name}")
    return match.group(1)


def locate(path, recorded, folder):
    """Map a path recorded in the run's scripts to the folder given."""
    if recorded and path.startswith(recorded + "/") and not os.path.exists(path):
        return os.path.join(folder, path[len(recorded) + 1:])
    return path


def read_run(folder):
    folder = os.path.abspath(folder)
    script_path = os.path.join(folder, "power", "power.tcl")
    table_path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(script_path) as handle:
            script = handle.read()
    except OSError as error:
        raise RunError(f"cannot read {script_path}: {error}")
    here = tcl_value(script, "here").strip('"')
    recorded = os.path.dirname(here)
    odb = locate(tcl_value(script, "odb").strip('"'), recorded, folder)
    libraries = [locate(path, recorded, folder)
                 for path in re.findall(r'"([^"]+)"', tcl_value(script, "libs"))]
    if not libraries:
        raise RunError(f"{script_path} names no Liberty file")
    netlist_path = os.path.splitext(odb)[0] + ".v"
    if not os.path.exists(netlist_path):
        raise RunError(f"no netlist {netlist_path} beside the database {odb} that the power run read")

    rows = []
    try:
        with open(table_path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != expected:
                raise RunError(f"{table_path} has the columns {header}, expected {expected}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError(f"{len(fields)} fields")
                    values = [float(field) for field in fields[2:]]
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError("a power that is not a finite number")
                    rows.append((fields[0], fields[1], *values))
                except ValueError as error:
                    raise RunError(f"{table_path} line {number}: {error}")
    except OSError as error:
        raise RunError(f"cannot read {table_path}: {error}")
    if not rows:
        raise RunError(f"{table_path} holds no instance")

    reported = None
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            reported = json.load(handle)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError, TypeError):
        pass
    return {"rows": rows, "netlist": netlist_path, "libraries": libraries,
            "reported_mw": reported}


# ==============================================================================
# Attribution
# ==============================================================================
# Every instance gets exactly one rule, tried in this order:
#   clock         it drives a net found by tracing back from the clock pins of
#                 registers, clock gates and macros (mux selects are not
#                 followed), it is a clock gate, or it only loads a clock net
#                 (dummy loads, diodes)
#   name          its hierarchical name lies in a unit
#   cone          the registers, macros and output ports that its output cone
#                 reaches through combinational and repair cells lie in units
#   fanin         the registers, macros and input ports that drive its input
#                 cone lie in units
# A cone that reaches several units splits the power of the cell in proportion
# to the number of endpoints in each, and the instance is counted in the unit
# with the largest share. The logic ahead of a macro pin counts for its bank or
# memory logic, and the enable logic of a clock gate for the unit of the gate.
# Combinational inputs of clock cells (clock mux selects) count for the clock
# network.

def closure(roots, step, memo):
    """Memoized union of terminals over a directed acyclic net graph."""
    loops = 0
    for root in roots:
        if root in memo:
            continue
        stack = [(root, False)]
        visiting = set()
        while stack:
            net, done = stack.pop()
            if done:
                terminals, following = step(net)
                union = set(terminals)
                for other in following:
                    union |= memo.get(other, frozenset())
                memo[net] = frozenset(union)
                visiting.discard(net)
                continue
            if net in memo or net in visiting:
                continue
            visiting.add(net)
            stack.append((net, True))
            for other in step(net)[1]:
                if other in visiting:
                    loops += 1
                elif other not in memo:
                    stack.append((other, False))
    return loops


def attribute(run):
    cells = {}
    for path in run["libraries"]:
        read_liberty(path, cells)
    netlist = read_verilog(run["netlist"])

    # Connectivity
    count = len(netlist.instances)
    names = [name for name, _, _ in netlist.instances]
    kinds = []
    inputs = [[] for _ in range(count)]
    outputs = [[] for _ in range(count)]
    driver = {}
    loads = collections.defaultdict(list)
    port_loads = collections.defaultdict(list)
    for port, (direction, _) in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            driver[net] = ("port", port)
        else:
            port_loads[net].append(port)
    for index, (name, cell, connections) in enumerate(netlist.instances):
        if cell not in cells:
            raise RunError(f"cell {cell} of {name} is in none of the Liberty files")
        library = cells[cell]
        kinds.append(library)
        for pin, nets in connections:
            entry = library["pins"].get(pin)
            if entry is None or entry["direction"] is None:
                raise RunError(f"pin {pin} of {cell} ({name}) has no direction in Liberty")
            for net in nets:
                if net is None:
                    continue
                net = netlist.net(net)
                if entry["direction"] == "output":
                    if net in driver:
                        raise RunError(f"net {net} has two drivers")
                    driver[net] = ("inst", index)
                    outputs[index].append(net)
                else:
                    inputs[index].append((pin, net, entry["clock"]))
                    loads[net].append(index)

    # Clock network
    clock_nets = set()
    clock_cells = set()
    pending = [net for index in range(count) for _, net, clock in inputs[index] if clock]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = driver.get(net)
        if not source or source[0] != "inst":
            continue
        index = source[1]
        if kinds[index]["gate"]:
            clock_cells.add(index)
        if kinds[index]["sequential"]:
            continue
        clock_cells.add(index)
        mux = "mux" in netlist.instances[index][1]
        for pin, other, _ in inputs[index]:
            if not (mux and re.fullmatch(r"S\d?", pin)):
                pending.append(other)
    clock_cells.update(index for index in range(count) if kinds[index]["gate"])

    # Dummy loads hang on a clock net and drive nothing but other clock cells.
    changed = True
    while changed:
        changed = False
        for index in range(count):
            if index in clock_cells or kinds[index]["sequential"]:
                continue
            if not any(net in clock_nets for _, net, _ in inputs[index]):
                continue
            if all(not port_loads[net] and all(load in clock_cells for load in loads[net])
                   for net in outputs[index]):
                clock_cells.add(index)
                changed = True

    # Endpoint units
    macro = [kind["macro"] for kind in kinds]
    named = [name_unit(names[index], macro[index]) for index in range(count)]
    logic = []
    for index in range(count):
        unit = named[index]
        if unit == "bank_macro":
            unit = "bank_logic"
        elif unit == "memory_macro":
            unit = "memory_logic"
        logic.append(unit)
    for index in range(count):
        if kinds[index]["gate"] and logic[index] in (None, "clock"):
            logic[index] = gate_owner(index, outputs, loads, clock_cells, kinds, logic)

    def terminal_unit(terminal):
        if isinstance(terminal, str):
            if terminal == "clock":
                return "clock"
            return PORT_UNITS.get(netlist.ports[terminal][1])
        return logic[terminal]

    def forward(net):
        terminals = list(port_loads[net])
        following = []
        for index in loads[net]:
            if kinds[index]["sequential"]:
                terminals.append(index)
            elif index in clock_cells:
                terminals.append("clock")
            else:
                following += outputs[index]
        return terminals, following

    def backward(net):
        source = driver.get(net)
        if source is None:
            return [], []
        if source[0] == "port":
            return [source[1]], []
        index = source[1]
        if kinds[index]["sequential"]:
            return [index], []
        if index in clock_cells:
            return ["clock"], []
        return [], [other for _, other, _ in inputs[index]]

    # Tool-inserted registers (scan lockup latches) take the unit of their cone
    cone_memo, fanin_memo = {}, {}
    loops = 0
    for index in range(count):
        if kinds[index]["sequential"] and logic[index] is None and index not in clock_cells:
            loops += closure(outputs[index], forward, cone_memo)
            reached = set().union(*(cone_memo[net] for net in outputs[index]))
            counts = collections.Counter(unit for unit in map(terminal_unit, reached) if unit)
            if counts:
                logic[index] = counts.most_common(1)[0][0]

    # Per-instance attribution
    position = {name: index for index, name in enumerate(names)}
    if len(position) != count:
        raise RunError(f"{run['netlist']} names an instance twice")
    listed = set()
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rules = collections.defaultdict(lambda: [0, 0.0])
    unplaced = []
    for name, cell, internal, switching, leakage, total in run["rows"]:
        listed.add(name)
        index = position.get(name)
        shares = None
        if index is None:
            library = cells.get(cell)
            if library is not None and not library["pins"]:
                rule, unit = "physical", "fill"
            else:
                rule, unit = "not_in_netlist", "other"
        elif index in clock_cells:
            rule, unit = "clock", "clock"
        elif named[index]:
            rule, unit = "name", named[index]
        else:
            rule, unit = "none", "other"
            loaded = [net for _, net, _ in inputs[index]]
            # A diode has no output, so the cone of the net it sits on is taken.
            for label, memo, step, roots in (
                    ("cone", cone_memo, forward, outputs[index] or loaded),
                    ("fanin", fanin_memo, backward, loaded)):
                loops += closure(roots, step, memo)
                reached = set().union(*(memo[net] for net in roots)) if roots else set()
                counts = collections.Counter(
                    unit for unit in map(terminal_unit, reached) if unit)
                if counts:
                    shares = counts
                    rule = label if len(counts) == 1 else label + "_shared"
                    unit = max(counts, key=lambda key: (counts[key], -row_order(key)))
                    break
        if rule in ("none", "not_in_netlist"):
            unplaced.append(name)
        rules[rule][0] += 1
        rules[rule][1] += total
        totals[unit][0] += 1
        if shares is None:
            shares = {unit: 1}
        weight = sum(shares.values())
        for share_unit, share in shares.items():
            fraction = share / weight
            row = totals[share_unit]
            row[1] += internal * fraction
            row[2] += switching * fraction
            row[3] += leakage * fraction
            row[4] += total * fraction

    missing = [name for name in names if name not in listed]
    if missing:
        raise RunError(f"{len(missing)} instances of the netlist are not in instances.tsv "
                       f"(first {missing[0]}), so the netlist is not the one that was read")
    data_on_clock = sum(
        1 for index in range(count) if index not in clock_cells
        for _, net, clock in inputs[index] if net in clock_nets and not clock)
    return {"totals": totals, "rules": rules, "unplaced": unplaced, "loops": loops,
            "clock_nets": len(clock_nets), "data_on_clock": data_on_clock}


def row_order(key):
    return [row for row, _ in ROWS].index(key)


def gate_owner(index, outputs, loads, clock_cells, kinds, logic):
    """Unit of most registers below a clock gate, for a gate without a unit name."""
    counts = collections.Counter()
    pending = list(outputs[index])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in loads[net]:
            if load in clock_cells and not kinds[load]["gate"]:
                pending += outputs[load]
            elif kinds[load]["sequential"] and logic[load]:
                counts[logic[load]] += 1
    return counts.most_common(1)[0][0] if counts else "clock"


# ==============================================================================
# Tables
# ==============================================================================
def unit_rows(result):
    totals = result["totals"]
    grand = sum(totals[key][4] for key, _ in ROWS if key in totals)
    lines = []
    for key, label in ROWS:
        row = totals.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        lines.append((label, row))
        if key == LANE_KEYS[-1]:
            lanes = [sum(totals.get(lane, [0] * 5)[column] for lane in LANE_KEYS)
                     for column in range(5)]
            lines.append(("Lanes, total", lanes))
    return lines, grand


def format_table(header, body, footer, style, title):
    widths = [max(len(str(line[column])) for line in [header] + body + footer)
              for column in range(len(header))]

    def render(line):
        cells = [str(line[0]).ljust(widths[0])]
        cells += [str(value).rjust(widths[column + 1]) for column, value in enumerate(line[1:])]
        return ("   " if style == "rst" else "") + "  ".join(cells).rstrip()

    if style == "rst":
        rule = "   " + "  ".join("=" * width for width in widths)
        out = [f".. table:: {title}", "", rule, render(header), rule]
        out += [render(line) for line in body + footer]
        out.append(rule)
        return "\n".join(out)
    rule = "-" * (sum(widths) + 2 * (len(widths) - 1))
    out = [title, rule, render(header), rule] + [render(line) for line in body]
    if footer:
        out += [rule] + [render(line) for line in footer]
    out.append(rule)
    return "\n".join(out)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def single_report(name, result, style):
    lines, grand = unit_rows(result)
    header = ["Unit", "Instances", "Internal (mW)", "Switching (mW)",
              "Leakage (mW)", "Total (mW)", "Share (%)"]
    body = []
    for label, row in lines:
        body.append([label, f"{row[0]:,}", milliwatts(row[1]), milliwatts(row[2]),
                     milliwatts(row[3]), milliwatts(row[4]),
                     f"{100 * row[4] / grand:.1f}" if grand else "-"])
    shown = [result["totals"][key] for key, _ in ROWS if key in result["totals"]]
    summed = [sum(row[column] for row in shown) for column in range(5)]
    footer = [["Total", f"{summed[0]:,}", milliwatts(summed[1]), milliwatts(summed[2]),
               milliwatts(summed[3]), milliwatts(summed[4]), "100.0"]]
    return format_table(header, body, footer, style, f"Power by design unit, {name}")


def rule_report(name, result, style):
    rules = result["rules"]
    grand = sum(power for _, power in rules.values())
    header = ["Rule", "Instances", "Total (mW)", "Share (%)"]
    body = []
    for key, label in RULES:
        number, power = rules.get(key, [0, 0.0])
        body.append([label, f"{number:,}", milliwatts(power),
                     f"{100 * power / grand:.1f}" if grand else "-"])
    return format_table(header, body, [], style, f"Attribution rules, {name}")


def compare_report(names, results, style):
    before, after = (unit_rows(result)[0] for result in results)
    header = ["Unit", f"{names[0]} (mW)", f"{names[1]} (mW)", "Difference (mW)", "Change (%)"]
    body = []
    for (label, old), (_, new) in zip(before, after):
        change = f"{100 * (new[4] - old[4]) / old[4]:+.1f}" if old[4] else "-"
        body.append([label, milliwatts(old[4]), milliwatts(new[4]),
                     f"{(new[4] - old[4]) * 1e3:+.3f}", change])
    old_total, new_total = (unit_rows(result)[1] for result in results)
    change = f"{100 * (new_total - old_total) / old_total:+.1f}" if old_total else "-"
    footer = [["Total", milliwatts(old_total), milliwatts(new_total),
               f"{(new_total - old_total) * 1e3:+.3f}", change]]
    return format_table(header, body, footer, style, f"Power by design unit, {names[0]} and {names[1]}")


# ==============================================================================
# Checks
# ==============================================================================
def check_sum(name, run, result):
    """Return the check line, or raise when the rows lose power."""
    shown = [result["totals"][key] for key, _ in ROWS if key in result["totals"]]
    listed = sum(row[5] for row in run["rows"])
    summed = sum(row[4] for row in shown)
    count = sum(row[0] for row in shown)
    if count != len(run["rows"]) or abs(summed - listed) > 1e-9 * max(1.0, abs(listed)) + 1e-12:
        raise RunError(f"{name}: the rows sum to {summed * 1e3:.6f} mW in {count} instances, "
                       f"and instances.tsv to {listed * 1e3:.6f} mW in {len(run['rows'])}")
    text = (f"{name}: rows {summed * 1e3:.3f} mW, instances.tsv {listed * 1e3:.3f} mW, "
            f"{count:,} instances")
    if run["reported_mw"] is not None:
        text += f", report.json {run['reported_mw']:.3f} mW"
    unplaced = result["unplaced"]
    text += f"; {len(unplaced)} instances placed by no rule"
    if unplaced:
        text += f" (first {unplaced[0]})"
    text += (f"; {result['clock_nets']:,} clock nets, {result['data_on_clock']} data pins "
             f"on clock nets, {result['loops']} combinational loops")
    return text


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power of a run by design unit.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("after", nargs="?", help="second run folder, for a comparison")
    parser.add_argument("--format", choices=("text", "rst"), default="text")
    options = parser.parse_args()

    start = time.monotonic()
    folders = [options.run] + ([options.after] if options.after else [])
    names, results, checks = [], [], []
    try:
        for folder in folders:
            name = os.path.basename(os.path.normpath(folder))
            run = read_run(folder)
            result = attribute(run)
            checks.append(check_sum(name, run, result))
            names.append(name)
            results.append(result)
    except RunError as error:
        print(f"power_units: {error}", file=sys.stderr)
        return 1

    blocks = []
    if len(results) == 2:
        blocks.append(compare_report(names, results, options.format))
    for name, result in zip(names, results):
        if len(results) == 1:
            blocks.append(single_report(name, result, options.format))
        blocks.append(rule_report(name, result, options.format))
    print("\n\n".join(blocks))
    print()
    print(("\n\n" if options.format == "rst" else "\n").join(checks))
    print(f"power_units: {time.monotonic() - start:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
