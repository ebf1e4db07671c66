#!/usr/bin/env python3
# Spare reach check

import argparse
import fnmatch
import os
import re
import sys

DOMAIN_MUX = re.compile(r"u_(core|half|quarter|ring)_mux\.u_cell$")
SPARE = re.compile(r"^spare_(\d+)_")
REPEATER = re.compile(r"__(clk)?(dly)?(buf|inv|dlygate|dlymetal)")
FLIPPED = {"N", "S", "FN", "FS"}


def fail(message):
    print("FAIL spare_reach: %s" % message)
    sys.exit(1)


class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block = False
        self.inputs = set()
        self.outputs = set()


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = masters.setdefault(words[1], Master(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and len(words) >= 2:
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    fail("%s:%d: unreadable SIZE line" % (path, number))
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                if words[1] == "INPUT":
                    macro.inputs.add(pin)
                elif words[1] == "OUTPUT":
                    macro.outputs.add(pin)
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


def statements(path, section, properties):
    # Yield the statements of one DEF section as lists of words
    # Without properties, the words from the first + on are dropped, which
    # skips the wiring of a routed net.
    with open(path) as design:
        inside = False
        words = []
        tail = False
        for number, line in enumerate(design, 1):
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                if words or tail:
                    fail("%s:%d: %s ends inside a statement" % (path, number, section))
                return
            ends = line.rstrip().endswith(";")
            if not tail:
                for word in line.replace(";", " ").split():
                    if word == "+" and not properties:
                        tail = True
                        break
                    words.append(word)
            if ends:
                yield number, words
                words = []
                tail = False
        if inside:
            fail("%s has no END %s" % (path, section))
    fail("%s has no %s section" % (path, section))


def read_def(path, masters):
    units = None
    die = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and len(words) == 10 and units:
                die = tuple(int(words[index]) / units for index in (2, 3, 6, 7))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    if not units or not die:
        fail("%s gives no UNITS DISTANCE MICRONS or no rectangular DIEAREA before its components" % path)

    cells = {}
    for number, words in statements(path, "COMPONENTS", True):
        if len(words) < 3 or words[0] != "-":
            fail("%s:%d: unreadable component: %s" % (path, number, " ".join(words)[:120]))
        name, master_name = words[1], words[2]
        master = masters.get(master_name)
        if master is None or master.size is None:
            fail("%s:%d: no LEF gives the size of %s" % (path, number, master_name))
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    fail("%s:%d: unreadable place of %s" % (path, number, name))
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        if place is None:
            fail("%s:%d: %s is not placed" % (path, number, name))
        x, y, orient = place
        width, height = master.size if orient in FLIPPED else master.size[::-1]
        cells[name] = (master, (x, y, x + width, y + height))

    pins_of = {}
    loads = {}
    for number, words in statements(path, "NETS", False):
        if len(words) < 2 or words[0] != "-":
            fail("%s:%d: unreadable net: %s" % (path, number, " ".join(words)[:120]))
        net = words[1]
        index = 2
        connections = []
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                fail("%s:%d: unreadable connection of net %s" % (path, number, net))
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        loads[net] = connections
        for connection in connections:
            pins_of[connection] = net
    return die, cells, pins_of, loads


def box_gap(a, b):
    dx = max(0.0, a[0] - b[2], b[0] - a[2])
    dy = max(0.0, a[1] - b[3], b[1] - a[3])
    return dx + dy


def clock_pin(master):
    for pin in ("CLK", "GATE"):
        if pin in master.inputs:
            return pin
    return None


def trace_domain(name, pin, cells, pins_of, loads):
    # Follow the clock back through repeaters and clock gates to a domain mux
    for _ in range(64):
        net = pins_of.get((name, pin))
        if net is None:
            return None, "%s/%s is unconnected" % (name, pin)
        drivers = [(inst, term) for inst, term in loads[net]
                   if inst != "PIN" and inst in cells and term in cells[inst][0].outputs]
        if len(drivers) != 1:
            return None, "net %s has %d drivers" % (net, len(drivers))
        name, term = drivers[0]
        found = DOMAIN_MUX.search(name)
        if found:
            return found.group(1), None
        master = cells[name][0]
        if term == "GCLK" and "CLK" in master.inputs:
            pin = "CLK"
        elif REPEATER.search(master.name) and "A" in master.inputs:
            pin = "A"
        else:
            return None, "clock net %s is driven by %s (%s)" % (net, name, master.name)
    return None, "clock of %s is deeper than 64 cells" % name


def facing_gaps(macros):
    # Widths of the gaps between macros that face each other with no other between
    gaps = []
    for a in macros:
        for b in macros:
            if b[1] >= a[3] and min(a[2], b[2]) > max(a[0], b[0]):
                between = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                width = b[1] - a[3]
            elif b[0] >= a[2] and min(a[3], b[3]) > max(a[1], b[1]):
                between = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                width = b[0] - a[2]
            else:
                continue
            if not any(c is not a and c is not b and min(c[2], between[2]) > max(c[0], between[0])
                       and min(c[3], between[3]) > max(c[1], between[1]) for c in macros):
                gaps.append(width)
    return gaps


def read_classes(path, cells, die):
    # Lines read: CLASS between|edge MASTER_PATTERN GAP_UM REASON
    # Between covers the outline of the macros, whose facing edges must all
    # stand at most GAP_UM apart. Edge covers the strip between a macro and
    # the die edge where it is at most GAP_UM wide.
    classes = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 5 or words[1] not in ("between", "edge"):
                fail("%s:%d: unreadable class: %s" % (path, number, line.rstrip()))
            try:
                gap = float(words[3])
            except ValueError:
                fail("%s:%d: unreadable gap: %s" % (path, number, words[3]))
            macros = [box for master, box in cells.values() if master.block and fnmatch.fnmatchcase(master.name, words[2])]
            if not macros:
                fail("%s:%d: class %s finds no macro %s" % (path, number, words[0], words[2]))
            areas = []
            if words[1] == "between":
                gaps = facing_gaps(macros)
                if not gaps:
                    fail("%s:%d: class %s finds no macros %s facing each other" % (path, number, words[0], words[2]))
                if max(gaps) > gap:
                    fail("%s:%d: class %s: macros %s face each other across %.1f um, more than %.1f"
                         % (path, number, words[0], words[2], max(gaps), gap))
                areas.append((min(a[0] for a in macros), min(a[1] for a in macros),
                              max(a[2] for a in macros), max(a[3] for a in macros)))
            else:
                for a in macros:
                    for area in ((die[0], a[1], a[0], a[3]), (a[2], a[1], die[2], a[3]),
                                 (a[0], die[1], a[2], a[1]), (a[0], a[3], a[2], die[3])):
                        if 0 < min(area[2] - area[0], area[3] - area[1]) <= gap:
                            areas.append(area)
                if not areas:
                    fail("%s:%d: class %s finds no macro %s within %.1f um of the die edge" % (path, number, words[0], words[2], gap))
            classes.append((words[0], areas, " ".join(words[4:])))
    if not classes:
        fail("%s lists no class" % path)
    return classes


def read_used(path, cells):
    # Lines read: a spare's name alone, or a spare list row that ends in used
    # or free, of which only the used ones are taken
    used = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) > 1 and words[-1] == "free":
                continue
            if len(words) > 1 and words[-1] != "used":
                fail("%s:%d: a row must end in used or free: %s" % (path, number, line.rstrip()))
            name = words[0]
            if not SPARE.match(name) or name not in cells:
                fail("%s:%d: %s is not a spare cell of the layout" % (path, number, name))
            used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--group-reach", type=float, required=True)
    parser.add_argument("--flop-reach", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used")
    arguments = parser.parse_args()

    inputs = [arguments.design, arguments.classes] + arguments.lef + ([arguments.used] if arguments.used else [])
    for path in inputs:
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    # Read the views and the layout
    masters = {}
    for path in arguments.lef:
        read_lef(path, masters)
    print("spare_reach: reading %s" % arguments.design)
    die, cells, pins_of, loads = read_def(arguments.design, masters)
    print("spare_reach: %d components, %d nets" % (len(cells), len(loads)))
    classes = read_classes(arguments.classes, cells, die)
    used = read_used(arguments.used, cells) if arguments.used else set()

    # Sort the registers, the spare gates and the spare flops
    # A used spare flop is judged as a register, and a used spare gate is
    # left out of its group.
    registers = []
    groups = {}
    free_gates = {}
    spare_flops = []
    for name, (master, box) in cells.items():
        pin = clock_pin(master)
        spare = SPARE.match(name)
        if spare and pin and name in used:
            registers.append((name, master.name, pin, box))
        elif spare and pin:
            spare_flops.append((name, pin, box))
        elif spare and name not in used:
            index = int(spare.group(1))
            groups.setdefault(index, []).append(box)
            if "__conb_" not in master.name:
                free_gates[index] = free_gates.get(index, 0) + 1
        elif pin and not master.block and not spare:
            registers.append((name, master.name, pin, box))
    if not registers:
        fail("%s holds no register or clock gate" % arguments.design)

    # Drop the groups that have only their tie-off left
    if used:
        emptied = sorted(index for index in groups if index not in free_gates)
        groups = {index: boxes for index, boxes in groups.items() if index in free_gates}
        print("spare_reach: %d spares used (%s), groups without a free gate: %s" % (
            len(used), arguments.used, " ".join(str(index) for index in emptied) or "none"))
    if not groups:
        fail("%s holds no %sspare group" % (arguments.design, "free " if used else ""))

    # Find every clock domain
    problems = []
    domain_of = {}
    for name, _, pin, _ in registers:
        domain, problem = trace_domain(name, pin, cells, pins_of, loads)
        if problem:
            problems.append(problem)
        domain_of[name] = domain
    flops_of = {}
    for name, pin, box in spare_flops:
        domain, problem = trace_domain(name, pin, cells, pins_of, loads)
        if problem:
            problems.append("spare flop: " + problem)
        else:
            flops_of.setdefault(domain, []).append((name, box))
    for problem in problems[:20]:
        print("  " + problem)
    if problems:
        fail("%d clock pins reach no domain mux" % len(problems))
    counts = {}
    for domain in domain_of.values():
        counts[domain] = counts.get(domain, 0) + 1
    print("spare_reach: %d registers and clock gates (%s)" % (
        len(registers), ", ".join("%s %d" % item for item in sorted(counts.items()))))
    print("spare_reach: %d spare groups, %d spare flops (%s)" % (
        len(groups), len(spare_flops), ", ".join("%s %d" % (domain, len(flops)) for domain, flops in sorted(flops_of.items()))))

    # Measure each register's way to the nearest group and domain flop
    # A group's bounding box is never farther than its nearest cell, so
    # only groups whose box is nearer than the best cell so far are opened.
    group_boxes = {index: (min(b[0] for b in boxes), min(b[1] for b in boxes),
                           max(b[2] for b in boxes), max(b[3] for b in boxes)) for index, boxes in groups.items()}
    rows = []
    for name, master_name, pin, box in registers:
        best_group = (float("inf"), None)
        for outline_gap, index in sorted((box_gap(box, outline), index) for index, outline in group_boxes.items()):
            if outline_gap >= best_group[0]:
                break
            gap = min(box_gap(box, cell) for cell in groups[index])
            if gap < best_group[0]:
                best_group = (gap, index)
        domain = domain_of[name]
        best_flop = (float("inf"), "-")
        for flop, flop_box in flops_of.get(domain, []):
            gap = box_gap(box, flop_box)
            if gap < best_flop[0]:
                best_flop = (gap, flop)
        rows.append((name, master_name, domain, box, best_group, best_flop))

    # Sort out the registers out of reach
    centre = lambda box: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    unlisted = []
    listed = {}
    worst_group = 0.0
    worst_flop = 0.0
    with open(arguments.report, "w") as report:
        report.write("# Registers and clock gates out of a spare's reach, written by scripts/spare_reach.py\n")
        report.write("# layout %s, group reach %.0f um, spare flop reach %.0f um\n" % (
            arguments.design, arguments.group_reach, arguments.flop_reach))
        if used:
            report.write("# only free spares count, %d used ones are listed in %s\n" % (len(used), arguments.used))
        report.write("# instance, domain, x and y of the centre in um, um to the nearest group and its index,"
                     " um to the nearest spare flop of the domain and its name, class\n")
        for name, master_name, domain, box, (group_gap, group), (flop_gap, flop) in sorted(rows):
            if group_gap <= arguments.group_reach and flop_gap <= arguments.flop_reach:
                worst_group = max(worst_group, group_gap)
                worst_flop = max(worst_flop, flop_gap)
                continue
            x, y = centre(box)
            found = "-"
            if flop_gap <= arguments.flop_reach:
                worst_flop = max(worst_flop, flop_gap)
                for class_name, areas, _ in classes:
                    if any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in areas):
                        found = class_name
                        break
            if found == "-":
                unlisted.append((name, domain, x, y, group_gap, group, flop_gap, flop))
            else:
                listed[found] = listed.get(found, 0) + 1
            report.write("%s %s %.1f %.1f %.1f %s %.1f %s %s\n" % (name, domain, x, y, group_gap, group, flop_gap, flop, found))

    # Give the verdict
    print("spare_reach: in reach, the farthest register is %.1f um from a group and %.1f um from a spare flop of its domain"
          % (worst_group, worst_flop))
    for class_name, _, reason in classes:
        print("spare_reach: class %s, %d registers out of reach: %s" % (class_name, listed.get(class_name, 0), reason))
    for name, domain, x, y, group_gap, group, flop_gap, flop in unlisted[:40]:
        print("  out of reach: %s (%s) at %.1f %.1f, %.1f um from group %s, %.1f um from %s"
              % (name, domain, x, y, group_gap, group, flop_gap, flop))
    print("spare_reach: every register out of reach is in %s" % arguments.report)
    if unlisted:
        fail("%d registers are out of a spare's reach and in no listed class" % len(unlisted))
    print("PASS spare_reach: %d registers and clock gates within %.0f um of a group and %.0f um of their domain's spare flop, "
          "%d in listed classes" % (len(registers) - sum(listed.values()), arguments.group_reach, arguments.flop_reach,
                                    sum(listed.values())))


if __name__ == "__main__":
    main()
