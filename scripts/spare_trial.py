#!/usr/bin/env python3
"""Spare cell trial edits of a routed DEF"""

import argparse
import math
import re
import sys

REGISTER = re.compile(r"__s?e?df[a-z]*_\d+$")
DRIVERS = ("X", "Y", "Q", "GCLK")


def sections(lines):
    """Line ranges of the COMPONENTS and NETS sections."""
    found = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
            found[words[0]] = number
        elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            found["END " + words[1]] = number
    for name in ("COMPONENTS", "NETS"):
        if name not in found or "END " + name not in found:
            sys.exit("spare_trial: no %s section" % name)
    return found


def read_components(lines, start, end):
    components = {}
    for number in range(start + 1, end):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[number])
        if match:
            name, master, x, y = match.groups()
            components[name] = {"master": master, "x": int(x), "y": int(y), "line": number}
    return components


def read_nets(lines, start, end):
    """Each net's pins and the range of its lines."""
    nets = {}
    entry_start = None
    for number in range(start + 1, end):
        text = lines[number].strip()
        if entry_start is None and text.startswith("- "):
            entry_start = number
        if entry_start is not None and text.endswith(";"):
            body = " ".join(lines[entry_start:number + 1])
            name = body.split()[1]
            connections = body.split("+")[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            nets[name] = {"pins": pins, "start": entry_start, "end": number + 1}
            entry_start = None
    return nets


def pin_index(nets):
    """Each pin's net, and each net's driving pin."""
    pins = {}
    drivers = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            pins[pin] = name
            if pin[1] in DRIVERS:
                drivers[name] = pin
    return pins, drivers


def net_of(pins, instance, pin):
    if (instance, pin) not in pins:
        sys.exit("spare_trial: %s/%s is on no net" % (instance, pin))
    return pins[(instance, pin)]


def clock_root(components, pins, drivers, instance):
    """The domain's clock mux behind a register, and whether the clock is inverted on the way."""
    pin = "CLK"
    inverted = False
    for _ in range(64):
        driver = drivers.get(pins.get((instance, pin)))
        if driver is None:
            return None
        instance = driver[0]
        if re.search(r"u_(core|half|quarter|ring)_mux", instance):
            return instance, inverted
        master = components[instance]["master"]
        if "lclkp" in master:
            pin = "CLK"
        elif re.search(r"__(clk)?(buf|inv)", master):
            pin = "A"
            inverted ^= "inv" in master
        else:
            return None
    return None


def remove_pin(lines, net, instance, pin):
    pattern = re.compile(r"\(\s*%s\s+%s\s*\)\s?" % (re.escape(instance), re.escape(pin)))
    for number in range(net["start"], net["end"]):
        if pattern.search(lines[number]):
            lines[number] = pattern.sub("", lines[number], count=1)
            return
    sys.exit("spare_trial: %s/%s not found in its net" % (instance, pin))


def add_pin(lines, net, instance, pin):
    first = lines[net["start"]]
    match = re.match(r"(\s*- \S+)", first)
    lines[net["start"]] = "%s ( %s %s )%s" % (match.group(1), instance, pin, first[match.end():])


def choose_flop(components, flop):
    """The named spare flop, or the core one nearest its group's inverter."""
    if flop:
        if flop not in components:
            sys.exit("spare_trial: no spare flop %s" % flop)
        return flop
    best = None
    for name, cell in components.items():
        match = re.match(r"spare_(\d+)_core_flop_\d+$", name)
        if not match:
            continue
        inverter = components.get("spare_%s_inv_2_0" % match.group(1))
        if inverter is None:
            continue
        distance = math.hypot(cell["x"] - inverter["x"], cell["y"] - inverter["y"])
        if best is None or distance < best[0]:
            best = (distance, name)
    if best is None:
        sys.exit("spare_trial: no core spare flop with a spare inverter in its group")
    return best[1]


def choose_source(components, nets, pins, drivers, flop, inverter, most_loads):
    """The Q net nearest the inverter among registers of the spare flop's clock domain."""
    domain = clock_root(components, pins, drivers, flop)
    if domain is None:
        sys.exit("spare_trial: no clock domain found behind %s" % flop)
    spare = components[inverter]
    best = None
    for name, net in nets.items():
        driver = drivers.get(name)
        if driver is None or driver[1] != "Q" or driver[0].startswith("spare_"):
            continue
        loads = len(net["pins"]) - 1
        cell = components[driver[0]]
        if loads > most_loads or not REGISTER.search(cell["master"]):
            continue
        distance = math.hypot(cell["x"] - spare["x"], cell["y"] - spare["y"])
        if best is not None and distance >= best[0]:
            continue
        if clock_root(components, pins, drivers, driver[0]) == domain:
            best = (distance, name, driver[0], loads)
    if best is None:
        sys.exit("spare_trial: no register behind %s drives a net of at most %d loads" % (domain[0], most_loads))
    return domain[0], best


def edit(arguments):
    lines = open(arguments.start).readlines()
    found = sections(lines)
    components = read_components(lines, found["COMPONENTS"], found["END COMPONENTS"])
    nets = read_nets(lines, found["NETS"], found["END NETS"])
    print("spare_trial: %d components and %d nets in %s" % (len(components), len(nets), arguments.start))

    # Pick the flop, its group's inverter and the source register
    flop = choose_flop(components, arguments.flop)
    group = re.match(r"spare_(\d+)_", flop).group(1)
    inverter = "spare_%s_inv_2_0" % group
    if inverter not in components:
        sys.exit("spare_trial: no inverter %s" % inverter)
    pins, drivers = pin_index(nets)
    tie = net_of(pins, inverter, "A")
    if tie != "spare_%s_low" % group or net_of(pins, flop, "D") != tie:
        sys.exit("spare_trial: %s/A and %s/D are not both on spare_%s_low" % (inverter, flop, group))
    output = net_of(pins, inverter, "Y")
    if len(nets[output]["pins"]) != 1:
        sys.exit("spare_trial: %s is not a lone spare output" % output)
    root, (distance, source, register, loads) = choose_source(components, nets, pins, drivers, flop, inverter, arguments.most_loads)
    print("spare_trial: flop %s, inverter %s, clock from %s" % (flop, inverter, root))
    print("spare_trial: source %s (%s/Q, %d loads, %.1f um from the inverter)" % (source, register, loads, distance / 1000))

    # Move the inverter's input and the flop's D
    remove_pin(lines, nets[tie], inverter, "A")
    remove_pin(lines, nets[tie], flop, "D")
    add_pin(lines, nets[source], inverter, "A")
    add_pin(lines, nets[output], flop, "D")

    # Write the edited DEF, the touched nets and the choice
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    with open(arguments.nets, "w") as out:
        out.write("\n".join([tie, source, output]) + "\n")
    with open(arguments.summary, "w") as out:
        for key, value in (("flop", flop), ("inverter", inverter), ("clock_root", root), ("register", register),
                           ("source", source), ("source_loads", loads), ("tie", tie), ("output", output)):
            out.write("%s %s\n" % (key, value))
    print("spare_trial: wrote %s and the touched nets %s, %s, %s" % (arguments.out, tie, source, output))


def move(arguments):
    lines = open(arguments.start).readlines()
    found = sections(lines)
    components = read_components(lines, found["COMPONENTS"], found["END COMPONENTS"])
    if arguments.cell not in components:
        sys.exit("spare_trial: no component %s" % arguments.cell)
    cell = components[arguments.cell]
    old = "( %d %d )" % (cell["x"], cell["y"])
    new = "( %d %d )" % (cell["x"] + arguments.dx, cell["y"])
    lines[cell["line"]] = lines[cell["line"]].replace(old, new, 1)
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    print("spare_trial: moved %s from %s to %s in %s" % (arguments.cell, old, new, arguments.out))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    edit_parser = commands.add_parser("edit")
    edit_parser.add_argument("--start", required=True)
    edit_parser.add_argument("--out", required=True)
    edit_parser.add_argument("--nets", required=True)
    edit_parser.add_argument("--summary", required=True)
    edit_parser.add_argument("--flop")
    edit_parser.add_argument("--most-loads", type=int, default=2)

    move_parser = commands.add_parser("move")
    move_parser.add_argument("--start", required=True)
    move_parser.add_argument("--out", required=True)
    move_parser.add_argument("--cell", required=True)
    move_parser.add_argument("--dx", type=int, default=460)

    arguments = parser.parse_args()
    if arguments.command == "edit":
        edit(arguments)
    else:
        move(arguments)


if __name__ == "__main__":
    main()
