#!/usr/bin/env python3
"""Metal-only change from a gate list"""

import argparse
import random
import re
import sys

from spare_trial import add_pin, pin_index, read_components, read_nets, remove_pin, sections

OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")
WIDTH = 256


def fail(message):
    sys.exit("FAIL eco_gates: %s" % message)


def plain(name):
    return name.replace("\\", "")


# Cell functions from the Liberty
def read_functions(liberty, masters):
    text = open(liberty).read()
    functions = {}
    for master in masters:
        start = text.find('cell ("%s")' % master)
        if start < 0:
            continue
        end = text.find('\n    cell (', start + 10)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        for match in re.finditer(r'\n\s*pin \("(\w+)"\) \{', body):
            block = body[match.end():body.find('\n        }', match.end())]
            direction = re.search(r'direction : "(\w+)"', block)
            function = re.search(r'\n\s*function : "([^"]*)"', block)
            if direction and direction.group(1) == "output":
                pins[match.group(1)] = function.group(1) if function else None
        functions[master] = pins
    return functions


def to_python(function):
    expression = function.replace("!", " ~").replace("+", "|").replace("*", "&")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)


class Netlist:
    def __init__(self, lines, liberty):
        found = sections(lines)
        self.lines = lines
        self.components = read_components(lines, found["COMPONENTS"], found["END COMPONENTS"])
        self.nets = read_nets(lines, found["NETS"], found["END NETS"])
        self.pins, self.drivers = pin_index(self.nets)
        for name, net in self.nets.items():
            for instance, pin in net["pins"]:
                if instance != "PIN" and pin in OUTPUTS:
                    self.drivers[name] = (instance, pin)
        masters = {cell["master"] for cell in self.components.values() if "__" in cell["master"]}
        self.functions = read_functions(liberty, masters)
        self.by_plain = {plain(name): name for name in self.nets}
        self.inputs = {}
        for (instance, pin), net in self.pins.items():
            self.inputs.setdefault(instance, {})[pin] = net

    def net(self, name):
        if name in self.nets:
            return name
        if plain(name) in self.by_plain:
            return self.by_plain[plain(name)]
        fail("no net %s" % name)

    def is_register(self, instance):
        master = self.components.get(instance, {}).get("master", "")
        return re.search(r"__s?e?df", master) is not None

    def register(self, output):
        """The register whose Q drives the named net."""
        net = self.net(output)
        driver = self.drivers.get(net)
        if driver is None or driver[1] != "Q" or not self.is_register(driver[0]):
            fail("%s is not driven by a register's Q" % output)
        return driver[0]

    def pin_net(self, instance, pin):
        if (instance, pin) not in self.pins:
            fail("%s/%s is on no net" % (instance, pin))
        return self.pins[(instance, pin)]

    def enable(self, register):
        """The enable of the clock gate behind a register's clock pin."""
        net = self.pin_net(register, "CLK")
        for _ in range(32):
            driver = self.drivers.get(net)
            if driver is None:
                break
            master = self.components[driver[0]]["master"]
            if "lclkp" in master:
                return self.pin_net(driver[0], "GATE")
            if not re.search(r"__(clk)?(buf|inv)", master):
                break
            net = self.pin_net(driver[0], "A")
        fail("no clock gate behind %s/CLK" % register)

    def support(self, net):
        """Register outputs, clock gate outputs and ports that a net reads."""
        leaves = []
        seen = {net}
        stack = [net]
        while stack:
            name = stack.pop()
            driver = self.drivers.get(name)
            if driver is None or self.is_register(driver[0]) or "lclkp" in self.components[driver[0]]["master"]:
                leaves.append(name)
                continue
            for pin, source in self.inputs.get(driver[0], {}).items():
                if pin not in OUTPUTS and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return leaves

    def cone(self, net, depth):
        """Nets in the fan-in of a net, up to registers, gates and the given depth."""
        found = [net]
        frontier = [net]
        for _ in range(depth):
            following = []
            for name in frontier:
                driver = self.drivers.get(name)
                if driver is None or self.is_register(driver[0]):
                    continue
                master = self.components[driver[0]]["master"]
                if "lclkp" in master or "conb" in master:
                    continue
                for pin, source in self.inputs.get(driver[0], {}).items():
                    if pin not in OUTPUTS and source not in found:
                        found.append(source)
                        following.append(source)
            frontier = following
        return found


class Simulator:
    """Random patterns on every register output and input port, or every
    pattern of a given set of them."""

    def __init__(self, netlist, seed, width=WIDTH, fixed=None):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.width = width
        self.mask = (1 << width) - 1
        self.values = dict(fixed or {})

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            name = stack[-1]
            if name in self.values:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(name)
            if driver is None or self.netlist.is_register(driver[0]) or \
                    "lclkp" in self.netlist.components[driver[0]]["master"]:
                self.values[name] = self.random.getrandbits(self.width)
                stack.pop()
                continue
            instance, pin = driver
            master = self.netlist.components[instance]["master"]
            function = self.netlist.functions.get(master, {}).get(pin)
            if function is None:
                fail("no function for %s/%s (%s)" % (instance, pin, master))
            sources = {p: n for p, n in self.netlist.inputs[instance].items() if p not in OUTPUTS}
            waiting = [n for n in sources.values() if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            value = {p: self.values[n] for p, n in sources.items()}
            if function.strip() in ("1", "0"):
                result = self.mask if function.strip() == "1" else 0
            else:
                result = eval(to_python(function)) & self.mask
            self.values[name] = result
            stack.pop()
        return self.values[net]

    def expression(self, text, names):
        """Evaluate an expression over register outputs and defined names."""
        values = {}

        def lookup(match):
            word = match.group(0)
            key = "term%d" % len(values)
            if word in names:
                values[key] = self.expression(names[word], names)
            else:
                values[key] = self.value(self.netlist.net(word))
            return key
        python = re.sub(r"[A-Za-z_][\w.\[\]]*", lookup, text.replace("!", "~"))
        return eval(python, {}, values) & self.mask


# Exhaustive check of a small cone
# Random patterns cannot tell a rare function from a constant: a compare that
# is true in one state of 16,384 is 0 on all 256 patterns with a chance of
# 98.4%. Every net that a query names is therefore checked on every pattern
# of the inputs that it and the expression read.
SUPPORT_LIMIT = 20


def expression_nets(netlist, text, names):
    found = []
    for word in re.findall(r"[A-Za-z_][\w.\[\]]*", text):
        if word in names:
            found.extend(n for n in expression_nets(netlist, names[word], names) if n not in found)
        elif netlist.net(word) not in found:
            found.append(netlist.net(word))
    return found


def exhaustive(netlist, net, function, names):
    """Whether a net computes an expression on every input pattern, and the
    number of inputs; None when the inputs are too many to enumerate."""
    inputs = []
    for root in [net] + expression_nets(netlist, function, names):
        for leaf in netlist.support(root):
            if leaf not in inputs:
                inputs.append(leaf)
    if len(inputs) > SUPPORT_LIMIT:
        return None, len(inputs)
    width = 1 << len(inputs)
    ones = (1 << width) - 1
    fixed = {}
    for index, leaf in enumerate(inputs):
        run = 1 << index
        period = (((1 << run) - 1) << run)
        fixed[leaf] = period * (ones // ((1 << (2 * run)) - 1))
    simulator = Simulator(netlist, 1, width, fixed)
    return simulator.value(net) == simulator.expression(function, names), len(inputs)


# Gate list
def read_gate_list(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        entries.append((number, words[0], words[1:], text))
    return entries


def apply(arguments):
    lines = open(arguments.start).readlines()
    netlist = Netlist(lines, arguments.liberty)
    print("eco_gates: %d components and %d nets in %s" % (len(netlist.components), len(netlist.nets), arguments.start))
    spares = {}
    for line in open(arguments.spares):
        words = line.split()
        if words and not line.startswith("#"):
            spares[words[0]] = words[1]
    simulator = Simulator(netlist, 1)

    # Resolve the existing nets
    names = {}
    defines = {}
    aliases = {}
    used = {}
    moves = []
    cells = []
    for number, kind, words, text in read_gate_list(arguments.gates):
        where = "%s:%d" % (arguments.gates, number)
        if kind == "define":
            defines[words[0]] = " ".join(words[2:])
        elif kind == "net":
            alias, query = words[0], words[2:]
            if query[0] == "output":
                net = netlist.net(query[1])
                netlist.register(query[1])
            elif query[0] == "pin":
                net = netlist.pin_net(netlist.register(query[3]), query[1])
            elif query[0] == "enable":
                net = netlist.enable(netlist.register(query[2]))
            elif query[0] == "in":
                function = " ".join(query[query.index("where") + 1:])
                root = netlist.pin_net(netlist.register(query[3]), query[1])
                target = simulator.expression(function, defines)
                matches = [n for n in netlist.cone(root, 8) if simulator.value(n) == target]
                net = None
                for candidate in matches:
                    equal, inputs = exhaustive(netlist, candidate, function, defines)
                    if equal is None:
                        print("eco_gates: %s: %s reads %d inputs, too many to check on every pattern" % (where, candidate, inputs))
                    elif equal:
                        net = candidate
                        break
                if net is None:
                    fail("%s: no net in the cone of %s/%s computes %s on every pattern of its inputs (%d matched on random patterns)" %
                         (where, query[3], query[1], function, len(matches)))
                print("eco_gates: %s computes %s on all %d patterns of its %d inputs" % (net, function, 1 << inputs, inputs))
            else:
                fail("%s: unknown query %s" % (where, text))
            if "expect" in query:
                function = " ".join(query[query.index("expect") + 1:])
                equal, inputs = exhaustive(netlist, net, function, defines)
                if equal is None:
                    fail("%s: %s (%s) reads %d inputs, too many to check on every pattern" % (where, alias, net, inputs))
                if not equal:
                    fail("%s: %s (%s) does not compute %s" % (where, alias, net, function))
            names[alias] = net
            print("eco_gates: %-16s is %s" % (alias, net))
        elif kind == "cell":
            cells.append((where, words[0], words[1:]))
        elif kind == "move":
            moves.append((where, words))
        else:
            fail("%s: unknown entry %s" % (where, kind))

    # Check the spares
    for where, instance, pins in cells:
        if instance not in spares or not instance.startswith("spare_"):
            fail("%s: %s is not a spare cell" % (where, instance))
        if instance not in netlist.components or netlist.components[instance]["master"] != spares[instance]:
            fail("%s: %s is not a %s in the layout" % (where, instance, spares[instance]))
        if instance in used:
            fail("%s: spare %s is already used at %s" % (where, instance, used[instance]))
        used[instance] = where
        named = {assignment.split("=")[0] for assignment in pins}
        for pin, net in netlist.inputs[instance].items():
            if pin in named and pin in OUTPUTS and pin != "Q" and len(netlist.nets[net]["pins"]) > 1:
                fail("%s: spare %s already drives %s" % (where, instance, net))

    # Name every spare output net first
    for where, instance, pins in cells:
        for assignment in pins:
            pin, alias = assignment.split("=")
            if pin in OUTPUTS:
                if alias in names:
                    fail("%s: %s is driven twice" % (where, alias))
                names[alias] = netlist.pin_net(instance, pin)
                aliases[names[alias]] = alias

    # Move spare inputs off their tie net
    touched = []
    changes = []

    def move_pin(instance, pin, old, new):
        remove_pin(lines, netlist.nets[old], instance, pin)
        add_pin(lines, netlist.nets[new], instance, pin)
        changes.append((instance, pin, old, new))
        for net in (old, new):
            if net not in touched:
                touched.append(net)

    for where, instance, pins in cells:
        for assignment in pins:
            pin, alias = assignment.split("=")
            if pin in OUTPUTS:
                continue
            if alias not in names:
                fail("%s: %s names no net" % (where, alias))
            old = netlist.pin_net(instance, pin)
            if not re.match(r"spare_\d+_low$", old):
                fail("%s: %s/%s is on %s, not on its group's tie net" % (where, instance, pin, old))
            move_pin(instance, pin, old, names[alias])
        moved = {assignment.split("=")[0] for assignment in pins}
        for pin, net in netlist.inputs[instance].items():
            if pin not in OUTPUTS and pin not in moved and pin not in ("SCD", "SCE", "CLK") and re.match(r"spare_\d+_low$", net):
                fail("%s: input %s/%s is left on its tie net" % (where, instance, pin))
        for pin in ("X", "Y", "Q"):
            if (instance, pin) in netlist.pins and netlist.pins[(instance, pin)] not in touched:
                touched.append(netlist.pins[(instance, pin)])

    # Move pins of existing cells
    for where, words in moves:
        # move PIN of REGISTER leaves NET joins NET
        pin, register = words[0], netlist.register(words[2])
        left, joined = names[words[4]], names[words[6]]
        current = netlist.pin_net(register, pin)
        if current != left:
            fail("%s: %s/%s is on %s, not on %s" % (where, register, pin, current, left))
        move_pin(register, pin, left, joined)

    # Write the edited layout, the touched nets and the list as built
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    with open(arguments.nets, "w") as out:
        out.write("\n".join(touched) + "\n")
    with open(arguments.summary, "w") as out:
        out.write("# Gate list as built from %s\n" % arguments.gates)
        groups = {}
        for instance in used:
            groups.setdefault(re.match(r"spare_(\d+)_", instance).group(1), []).append(instance)
        for group in sorted(groups, key=int):
            out.write("group %s: %s\n" % (group, " ".join(groups[group])))
        for alias in names:
            out.write("net %s %s\n" % (alias, names[alias]))
        for instance, pin, old, new in changes:
            out.write("pin %s/%s leaves %s joins %s\n" % (instance, pin, old, new))
    print("eco_gates: %d spares used in %d groups, %d pins moved, %d nets touched" %
          (len(used), len(groups), len(changes), len(touched)))
    print("eco_gates: wrote %s, %s and %s" % (arguments.out, arguments.nets, arguments.summary))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--summary", required=True)
    apply(parser.parse_args())


if __name__ == "__main__":
    main()
