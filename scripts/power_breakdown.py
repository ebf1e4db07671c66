#!/usr/bin/env python3
"""Power breakdown"""

import argparse
import collections
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
TOLERANCE = 0.01
GROUPS = ["macro", "clock", "sequential", "combinational"]
CLOCK_PARTS = ["root and trunk buffers", "inverter levels", "leaf buffers", "balance delay cells",
               "clock gates", "scan clock feed", "ring tree", "clock muxes", "other clock cells"]
LOAD_KINDS = ["register clock pins", "SRAM clock pins", "other loads"]


def fail(message):
    print(f"FAIL power_breakdown: {message}", flush=True)
    sys.exit(1)


def step(message):
    print(f"power_breakdown: {message}", flush=True)


def mw(watts):
    return watts * 1e3


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, *kinds):
        return [child for child in self.children if child.kind in kinds]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[(){};:,]|[^\s(){};:,"\\]+|\\', re.S)


def parse_liberty(path):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t not in ("\\\n", "\\")]
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                fail(f"{path}: unbalanced brace")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attrs[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
            continue
        if following != "(":
            fail(f"{path}: cannot parse near '{token} {following}'")
        end = index + 2
        args = []
        while end < count and tokens[end] != ")":
            if tokens[end] != ",":
                args.append(tokens[end].strip('"'))
            end += 1
        end += 1
        if end < count and tokens[end] == "{":
            group = Group(token, args)
            stack[-1].children.append(group)
            stack.append(group)
            index = end + 1
        else:
            stack[-1].attrs.setdefault(token, []).append(args)
            index = end
    if len(stack) != 1:
        fail(f"{path}: unbalanced brace at the end")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def scalar_energy(group):
    """Return the mean of a power table's values."""
    values = []
    for rows in group.attrs.get("values", []):
        for row in rows:
            values += [float(v) for v in row.replace(",", " ").split()]
    if not values:
        fail(f"internal power table {group.kind} has no values")
    return sum(values) / len(values)


def read_cells(paths, macro):
    cells = {}
    for path in paths:
        step(f"reading Liberty {path}")
        library = parse_liberty(path)
        voltage = float(library.attrs.get("nom_voltage", "nan"))
        if voltage != voltage:
            fail(f"{path}: no nom_voltage")
        for cell in library.find("cell"):
            name = cell.args[0]
            pins = {}
            for pin in cell.find("pin"):
                pins[pin.args[0]] = pin
            for bus in cell.find("bus"):
                pins[bus.args[0]] = bus
                for pin in bus.find("pin"):
                    pin.attrs.setdefault("direction", bus.attrs.get("direction", ""))
                    bus.children.extend(pin.children)
            cells[name] = {
                "voltage": voltage,
                "macro": macro,
                "gate": "clock_gating_integrated_cell" in cell.attrs,
                "storage": bool(cell.find("ff", "latch", "ff_bank", "latch_bank")),
                "pins": pins,
            }
    return cells


# Boolean "when" conditions, taken as independent signals

WHEN_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|*+^()']|\S")


def when_probability(text, duty_of):
    tokens = WHEN_TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ""

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced condition '{text}'")
        elif token in ("0", "1"):
            value = float(token)
        elif re.match(r"[A-Za-z_]", token):
            value = duty_of(token)
        else:
            fail(f"cannot parse condition '{text}'")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*") or re.match(r"[A-Za-z_!(]", peek() or " "):
            if peek() in ("&", "*"):
                take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("|", "+", "^"):
            operator = take()
            other = both()
            value = value * (1 - other) + other * (1 - value) if operator == "^" else value + other - value * other
        return value

    value = either()
    if position[0] != len(tokens):
        fail(f"cannot parse condition '{text}'")
    return value


# Inputs

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    step(f"reading activity {path}")
    activity = {}
    depth = 0
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if depth == 0:
            match = ACTIVITY.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity '{line}'")
                continue
            if not line.strip():
                continue
            if not line.startswith("foreach "):
                fail(f"{path}:{number}: unparsed line '{line}'")
        # The file ends with the loop that applies the figures, which holds no figures itself.
        depth += line.count("{") - line.count("}")
        if depth < 0:
            fail(f"{path}:{number}: unbalanced brace")
    if depth:
        fail(f"{path}: unbalanced braces at the end")
    if not activity:
        fail(f"{path}: no activity lines")
    return activity


def read_instances(path):
    step(f"reading instance power {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            try:
                internal, switching, leakage, total = (float(f) for f in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path}: no instances")
    return rows


def dump_nets(args, liberty):
    nets_file = os.path.join(args.out, "nets.tsv")
    log_file = os.path.join(args.out, "nets.log")
    env = dict(os.environ, POWER_LIBERTY=" ".join(liberty), POWER_NETLIST=args.netlist, POWER_TOP=args.top,
               POWER_SPEF=args.spef, POWER_NETS=nets_file)
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.tcl]
    step(f"writing net capacitance: {' '.join(command)} > {log_file}")
    with open(log_file, "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_file).read()
    if status != 0 or "power_breakdown nets" not in text or re.search(r"^Error", text, re.M):
        fail(f"the timer ended with status {status}, see {log_file}")
    return nets_file


def read_nets(path):
    step(f"reading nets {path}")
    nets = {}
    pins_of = collections.defaultdict(dict)
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "N" and len(fields) == 4:
                net = {"name": fields[1], "pin_cap": float(fields[2]), "wire_cap": float(fields[3]), "pins": []}
                nets[fields[1]] = net
            elif fields[0] == "P" and len(fields) == 5 and net is not None:
                pin = (fields[1], fields[2], fields[3], float(fields[4]))
                net["pins"].append(pin)
                pins_of[fields[1]][fields[2]] = (fields[3], net["name"])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not nets:
        fail(f"{path}: no nets")
    return nets, pins_of


def macro_mw_of(path):
    with open(path, "rb") as limits:
        power = tomllib.load(limits).get("power", {})
    return {cell: float(value) for cell, value in power.get("macro_mw", {}).items()}


# Clock network

def trace_clocks(args, rows, cells, nets, pins_of):
    """Follow each clock mux output to the register and SRAM clock pins."""
    muxes = sorted(name for name in rows if fnmatch.fnmatchcase(name, args.clock_mux))
    if not muxes:
        fail(f"no instance matches the clock mux pattern {args.clock_mux}")
    domain_of = {}
    sinks = []
    queue = collections.deque()

    def follow(inst, domain, only=None):
        for port, (direction, net) in pins_of.get(inst, {}).items():
            if direction == "output" and (only is None or port in only):
                queue.append((net, domain))

    for mux in muxes:
        match = re.search(r"u_(\w+?)_mux", mux)
        domain = f"clk_{match.group(1)}" if match else mux
        domain_of[mux] = domain
        follow(mux, domain)

    seen = set()
    while queue:
        net, domain = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for inst, port, direction, _ in nets[net]["pins"]:
            if direction == "output" or inst in domain_of:
                continue
            cell = cells.get(rows[inst]["cell"]) if inst in rows else None
            if cell is None:
                fail(f"{inst}/{port} on clock net {net} has no Liberty cell")
            if cell["macro"] or cell["storage"] and not cell["gate"]:
                sinks.append((inst, port, domain))
                continue
            # Leave cells without an output (antenna diodes) as plain loads, as sign-off does.
            if not any(pin.attrs.get("direction") == "output" for pin in cell["pins"].values()):
                continue
            domain_of[inst] = domain
            if cell["gate"]:
                pin = cell["pins"].get(port)
                if pin is None or pin.attrs.get("clock_gate_clock_pin") != "true":
                    fail(f"clock net {net} reaches the enable pin {inst}/{port} of a clock gate")
                outputs = {name for name, p in cell["pins"].items() if p.attrs.get("clock_gate_out_pin") == "true"}
                follow(inst, domain, outputs)
            else:
                follow(inst, domain)
    return muxes, domain_of, sinks


def clock_part(name, cell, domain, muxes):
    if cell["gate"]:
        return "clock gates"
    if name in muxes:
        return "clock muxes"
    if name.startswith("scan_clock_"):
        return "scan clock feed"
    if re.match(r"clock_\w+?_level0_\d+$", name):
        return "leaf buffers"
    if re.match(r"clock_\w+?_level\d+_\d+$", name):
        return "inverter levels"
    if re.match(r"clock_\w+?_(root\d+|feed)$", name) or re.search(r"_repeater\d+$", name):
        return "root and trunk buffers"
    if name.startswith("clock_pad") or name.startswith("clock_eco_pad"):
        return "balance delay cells"
    if domain == "clk_ring":
        return "ring tree"
    return "other clock cells"


def pin_activity(activity, inst, port):
    key = f"{inst}.{port}"
    if key not in activity:
        fail(f"no activity for {inst}/{port}")
    return activity[key]


# Report

def table(title, header, body, out):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    lines = ["", title, "  ".join("=" * w for w in widths),
             "  ".join(str(h).ljust(w) for h, w in zip(header, widths)),
             "  ".join("=" * w for w in widths)]
    for row in body:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                               for i, (c, w) in enumerate(zip(row, widths))))
    lines.append("  ".join("=" * w for w in widths))
    text = "\n".join(lines)
    print(text, flush=True)
    out.append(text)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off layout")
    parser.add_argument("--instances", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the power corner")
    parser.add_argument("--cell-liberty", required=True, nargs="+", help="standard cell Liberty of the corner")
    parser.add_argument("--macro-liberty", required=True, nargs="+", help="SRAM Liberty views")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--out", required=True, help="folder for nets.tsv and the breakdown")
    parser.add_argument("--top", default="crochet_rsq")
    parser.add_argument("--clock-mux", default="u_clock_reset.u_*_mux.u_cell")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tcl", default=os.path.join(HERE, "power_breakdown.tcl"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--nets", help="nets.tsv of an earlier run on the same layout, to skip the timer")
    args = parser.parse_args()

    # Check the inputs
    paths = [args.instances, args.activity, args.netlist, args.spef, args.report, args.limits, args.tcl]
    paths += args.cell_liberty + args.macro_liberty + ([args.nets] if args.nets else [])
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.out, exist_ok=True)

    # Read the inputs
    cells = read_cells(args.cell_liberty, False)
    cells.update(read_cells(args.macro_liberty, True))
    activity = read_activity(args.activity)
    rows = read_instances(args.instances)
    figures = json.load(open(args.report)).get("figures", {})
    macro_mw = macro_mw_of(args.limits)
    nets_file = args.nets or dump_nets(args, args.cell_liberty + args.macro_liberty)
    nets, pins_of = read_nets(nets_file)
    for inst in pins_of:
        if inst not in rows:
            fail(f"{inst} of the netlist is missing from {args.instances}")

    # Sort the instances into sign-off's groups
    muxes, domain_of, sinks = trace_clocks(args, rows, cells, nets, pins_of)
    group_of = {}
    for name, row in rows.items():
        cell = cells.get(row["cell"])
        if cell and cell["macro"]:
            group_of[name] = "macro"
        elif name in domain_of:
            group_of[name] = "clock"
        elif cell and cell["storage"] and not cell["gate"]:
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    group_mw = dict.fromkeys(GROUPS, 0.0)
    macro_extra = 0.0
    for name, row in rows.items():
        group_mw[group_of[name]] += mw(row["total"])
        if group_of[name] == "macro":
            macro_extra += macro_mw.get(row["cell"], 0.0)
    group_mw["macro"] += macro_extra
    step(f"{len(domain_of)} clock cells, {len(sinks)} clock sinks")

    report = []
    problems = []
    keys = {"macro": "macro_power_mw", "clock": "clock_power_mw", "sequential": "sequential_power_mw",
            "combinational": "combinational_power_mw"}
    body = []
    for group in GROUPS + ["total"]:
        ours = sum(group_mw.values()) if group == "total" else group_mw[group]
        key = keys.get(group, "power_mw")
        if key not in figures:
            fail(f"{args.report} has no figure {key}")
        theirs = figures[key]
        body.append([group, f"{ours:.3f}", f"{theirs:.3f}", f"{ours - theirs:+.3f}"])
        if abs(ours - theirs) > TOLERANCE * abs(theirs):
            problems.append(f"{group} power {ours:.3f} mW against sign-off's {theirs:.3f} mW")
    table("Sign-off groups (mW)", ["group", "instances.tsv", "report.json", "difference"], body, report)
    report.append(f"macro includes power.macro_mw, {macro_extra:.3f} mW over "
                  f"{sum(1 for g in group_of.values() if g == 'macro')} SRAMs")
    print(report[-1])

    # Sort the clock cells into parts
    part_of = {inst: clock_part(inst, cells[rows[inst]["cell"]], domain, muxes) for inst, domain in domain_of.items()}
    others = sorted(inst for inst, part in part_of.items() if part == "other clock cells")

    # Split clock switching into pins and wires
    # The nets are the outputs of the clock cells, so the sum is exactly the clock group's switching.
    clock_nets = {}
    for inst in domain_of:
        for port, (direction, net) in pins_of.get(inst, {}).items():
            if direction == "output":
                clock_nets[net] = (inst, port)
    pin_mw = collections.defaultdict(float)
    pin_count = collections.Counter()
    wire_mw = 0.0
    pin_load_of = collections.defaultdict(float)
    bare = []
    for net, (driver, port) in clock_nets.items():
        record = nets[net]
        density, _ = pin_activity(activity, driver, port)
        voltage = cells[rows[driver]["cell"]]["voltage"]
        per_farad = 0.5 * voltage * voltage * density
        loads = [p for p in record["pins"] if p[2] != "output"]
        if loads and record["wire_cap"] <= 0.0:
            bare.append(net)
        wire_mw += mw(per_farad * record["wire_cap"])
        listed = sum(p[3] for p in loads)
        if listed <= 0.0:
            pin_mw["other loads"] += mw(per_farad * record["pin_cap"])
            continue
        scale = record["pin_cap"] / listed
        for inst, _, _, cap in loads:
            if group_of[inst] == "macro":
                kind = "SRAM clock pins"
            elif group_of[inst] == "sequential":
                kind = "register clock pins"
            elif inst in part_of:
                kind = part_of[inst]
            else:
                kind = "other loads"
            share = mw(per_farad * cap * scale)
            pin_mw[kind] += share
            pin_count[kind] += 1
            pin_load_of[inst] += share
    if bare:
        fail(f"{len(bare)} clock nets have loads but no extracted wire, for example {bare[0]}")

    # Sum the clock cells by part
    part_cells = collections.Counter()
    part_own = collections.defaultdict(float)
    part_switching = collections.defaultdict(float)
    for inst, part in part_of.items():
        row = rows[inst]
        part_cells[part] += 1
        part_own[part] += mw(row["internal"] + row["leakage"])
        part_switching[part] += mw(row["switching"])
    body = [[part, part_cells[part], f"{part_own[part]:.3f}", f"{pin_mw[part]:.3f}",
             f"{part_own[part] + pin_mw[part]:.3f}"] for part in CLOCK_PARTS]
    for kind in LOAD_KINDS:
        body.append([f"sink pins, {kind}", pin_count[kind], "", f"{pin_mw[kind]:.3f}", f"{pin_mw[kind]:.3f}"])
    body.append(["wires", len(clock_nets), "", f"{wire_mw:.3f}", f"{wire_mw:.3f}"])
    own_sum = sum(part_own.values())
    switching_sum = sum(pin_mw.values()) + wire_mw
    clock_sum = own_sum + switching_sum
    body.append(["sum", "", f"{own_sum:.3f}", f"{switching_sum:.3f}", f"{clock_sum:.3f}"])
    table("Clock power (mW)", ["part", "cells", "internal and leakage", "switching on input pins",
                               "total"], body, report)
    clock_target = figures["clock_power_mw"]
    signoff_switching = sum(part_switching.values())
    scan_feed = [n for n in rows if n.startswith("scan_clock_") and n not in domain_of]
    lines = [f"clock sum {clock_sum:.3f} mW against sign-off's clock group {clock_target:.3f} mW, "
             f"left over {clock_target - clock_sum:+.4f} mW",
             f"clock net switching from capacitance and activity {switching_sum:.4f} mW, "
             f"instances.tsv {signoff_switching:.4f} mW",
             f"switching of the nets driven by each part: " +
             ", ".join(f"{part} {part_switching[part]:.3f}" for part in CLOCK_PARTS if part_cells[part])]
    if scan_feed:
        lines.append(f"scan clock feed: {len(scan_feed)} cells outside the clock group, "
                     f"{sum(mw(rows[n]['total']) for n in scan_feed):.4f} mW in the combinational group")
    if others:
        lines.append(f"other clock cells: {', '.join(others[:6])}")
    print("\n".join(lines), flush=True)
    report += lines
    if abs(clock_sum - clock_target) > TOLERANCE * clock_target:
        problems.append(f"clock split {clock_sum:.3f} mW against sign-off's {clock_target:.3f} mW")

    # Split each SRAM between its ports
    ports_body = []
    port_records = []
    energy_mw = 0.0
    listed_mw = 0.0
    sink_domain = {(inst, port): domain for inst, port, domain in sinks}
    for inst in sorted(n for n, g in group_of.items() if g == "macro"):
        row = rows[inst]
        cell = cells[row["cell"]]
        clocks = sorted(p for p, pin in cell["pins"].items() if pin.attrs.get("clock") == "true")
        if not clocks:
            fail(f"{row['cell']} has no clock pin in its Liberty")

        def duty_of(pin, inst=inst):
            return pin_activity(activity, inst, pin)[1]

        internal = {}
        for clock in clocks:
            groups = cell["pins"][clock].find("internal_power")
            if not groups:
                fail(f"{row['cell']}/{clock} has no internal power")
            weights = [when_probability(g.attrs["when"], duty_of) if "when" in g.attrs else 1.0 for g in groups]
            energies = [sum(scalar_energy(t) for t in g.find("rise_power", "fall_power")) /
                        max(1, len(g.find("rise_power", "fall_power"))) for g in groups]
            energy = sum(w * e for w, e in zip(weights, energies)) / max(sum(weights), 1e-30)
            internal[clock] = energy * 1e-12 * pin_activity(activity, inst, clock)[0]
        switching = dict.fromkeys(clocks, 0.0)
        for port, (direction, net) in pins_of[inst].items():
            if direction != "output":
                continue
            pin = cell["pins"].get(port) or cell["pins"].get(re.sub(r"\[\d+\]$", "", port))
            related = [t.attrs.get("related_pin") for t in (pin.find("timing") if pin else [])]
            owner = next((r for r in related if r in clocks), None)
            if owner is None:
                fail(f"{inst}/{port} has no timing arc from a clock pin")
            density, _ = pin_activity(activity, inst, port)
            switching[owner] += 0.5 * cell["voltage"] ** 2 * density * (nets[net]["pin_cap"] + nets[net]["wire_cap"])
        internal_sum = sum(internal.values())
        switching_sum = sum(switching.values())
        for clock in clocks:
            share_internal = row["internal"] * internal[clock] / internal_sum if internal_sum else 0.0
            share_switching = row["switching"] * switching[clock] / switching_sum if switching_sum else 0.0
            port_mw = mw(share_internal + share_switching + row["leakage"] / len(clocks))
            select = "csb" + clock[len("clk"):] if clock.startswith("clk") else None
            duty = 1.0 - duty_of(select) if select in cell["pins"] else None
            idle = mw(share_internal) * (1.0 - duty) if duty is not None else None
            rate, _ = pin_activity(activity, inst, clock)
            port_records.append({"instance": inst, "port": clock, "clock": sink_domain.get((inst, clock), "?"),
                                 "toggles_per_s": rate, "mw": port_mw, "internal_mw": mw(share_internal),
                                 "duty": duty, "idle_mw": idle})
            ports_body.append([inst, clock, sink_domain.get((inst, clock), "?"), f"{rate / 2e6:.2f}",
                               f"{port_mw:.3f}", "n/a" if duty is None else f"{duty:.4f}",
                               "n/a" if idle is None else f"{idle:.3f}"])
        energy_mw += mw(internal_sum)
        listed_mw += mw(row["internal"])
        check = mw(internal_sum) - mw(row["internal"])
        if abs(check) > TOLERANCE * mw(row["internal"]):
            problems.append(f"{inst}: clock pin energy gives {mw(internal_sum):.3f} mW internal, "
                            f"instances.tsv {mw(row['internal']):.3f} mW")
    total_ports = sum(r["mw"] for r in port_records)
    total_idle = sum(r["idle_mw"] or 0.0 for r in port_records)
    ports_body.append(["sum", "", "", "", f"{total_ports:.3f}", "", f"{total_idle:.3f}"])
    table("SRAM ports (Liberty power, without power.macro_mw)",
          ["instance", "port", "clock", "MHz", "mW", "csb duty", "idle clock mW"], ports_body, report)
    lines = [f"clock pin energy times toggle rate gives {energy_mw:.3f} mW of SRAM internal power, "
             f"instances.tsv {listed_mw:.3f} mW",
             "each port takes the internal power in proportion to its clock pin's, the switching of the outputs "
             "timed from its clock, and half the leakage",
             "csb duty is 1 minus the fraction of time csb is high, and idle clock is the port's internal power "
             "times (1 - duty)"]
    print("\n".join(lines), flush=True)
    report += lines

    # Sum the registers by unit
    wrappers = {name.split(".")[0] for name, g in group_of.items() if g == "macro"}
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        if group_of[name] != "sequential":
            continue
        first = name.split(".")[0]
        if name.startswith("spare_"):
            unit = "spare flops"
        elif first in wrappers:
            unit = "SRAM wrapper read data"
        elif "." not in name:
            unit = "top level"
        else:
            unit = re.sub(r"\[\d+\]$", "[*]", first)
        entry = units[unit]
        entry[0] += 1
        entry[1] += mw(row["internal"])
        entry[2] += mw(row["switching"])
        entry[3] += mw(row["leakage"])
        entry[4] += mw(row["total"])
        entry[5] += pin_load_of.get(name, 0.0)
    body = [[unit, e[0], f"{e[1]:.3f}", f"{e[2]:.3f}", f"{e[3]:.4f}", f"{e[4]:.3f}", f"{e[5]:.3f}"]
            for unit, e in sorted(units.items(), key=lambda item: -item[1][4])]
    sums = [sum(e[i] for e in units.values()) for i in range(6)]
    body.append(["sum", sums[0], f"{sums[1]:.3f}", f"{sums[2]:.3f}", f"{sums[3]:.4f}", f"{sums[4]:.3f}",
                 f"{sums[5]:.3f}"])
    table("Registers by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total",
                                     "clock pin load"], body, report)

    # Write the breakdown
    with open(os.path.join(args.out, "power_breakdown.rpt"), "w") as out:
        out.write("\n".join(report) + "\n")
    with open(os.path.join(args.out, "power_breakdown.json"), "w") as out:
        json.dump({"groups_mw": group_mw, "macro_mw_added": macro_extra,
                   "clock_parts_mw": {p: part_own[p] for p in CLOCK_PARTS},
                   "clock_part_cells": {p: part_cells[p] for p in CLOCK_PARTS},
                   "clock_pins_mw": pin_mw, "clock_wires_mw": wire_mw,
                   "clock_driven_switching_mw": part_switching, "clock_sum_mw": clock_sum,
                   "clock_signoff_mw": clock_target, "ports": port_records,
                   "registers": {u: dict(zip(["cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                              "clock_pin_load_mw"], e)) for u, e in units.items()}},
                  out, indent=1)
    step(f"wrote {args.out}/power_breakdown.rpt and power_breakdown.json")

    if problems:
        for problem in problems:
            print(f"FAIL power_breakdown: {problem}")
        sys.exit(1)
    step("PASS, every total within 1% of sign-off")


if __name__ == "__main__":
    main()
