#!/usr/bin/env python3
# Clock gating probe generator

import argparse
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|probe_p|probec_p)_\d+$")
INVERTER = re.compile(r"__(clkinv|clkinvlp|inv)_\d+$")
GATE = re.compile(r"__s?dlclkp_\d+$")
FLOP = re.compile(r"__(sedf|sdf|edf|df)[a-z]*_\d+$")
FALLING_FLOP = re.compile(r"__s?df(rtn|bbn)_\d+$")
ROOT = re.compile(r"^u_clock_reset\.u_(\w+)_mux\.u_cell$")
COPY = re.compile(r"_(copy|split)\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name + " " if name.startswith("\\") else name


# Read the flat netlist
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        text = Path(path).read_text()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.tokens = tokens
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("the netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.take()
        self.take("module")
        self.top = plain(self.take())
        self.skip_statement()
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError("no endmodule")
            if token == "endmodule":
                self.take()
                if "module" in self.tokens[self.position:]:
                    raise NetlistError(f"the netlist holds more modules than {self.top}, it must be flat")
                break
            if token in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif token == "assign":
                self.take()
                target = self.net()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(source) != 1:
                    raise NetlistError(f"assign to {target} takes {len(source)} bits")
                self.aliases[target] = source[0]
            else:
                self.instance()

    def net(self):
        name = self.take()
        if re.match(r"\d+'", name):
            return "'" + name
        if not (name.startswith("\\") or re.match(r"[A-Za-z_]", name)):
            raise NetlistError(f"cannot read a net at {name!r}, token {self.position}")
        if self.peek() == "[":
            self.take()
            bit = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part select of {name} in a connection")
            self.take("]")
            return f"{reference(name)}[{bit}]"
        return reference(name)

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"expected ',' or '}}' in a concatenation, found {separator!r}")
        if self.peek() == ")":
            return []
        return [self.net()]

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (cell, pins)
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for index, bit in enumerate(bits):
                    self.drivers[bit] = (name, pin, index)

    def pin(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None


# Trace clocks to their sources
class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}

    # Find the nearest gate or domain root behind a clock net
    def source(self, net):
        path = []
        inverted = False
        while True:
            if net in self.sources:
                kind, name, further = self.sources[net]
                inverted ^= further
                break
            if any(net == step for step, _ in path):
                raise NetlistError(f"clock loop at {plain(net.strip())}")
            path.append((net, inverted))
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                kind, name = "other", plain(net.strip())
                break
            instance, pin, _ = driver
            cell = self.netlist.instances[instance][0]
            match = ROOT.match(instance)
            if match:
                kind, name = "root", match.group(1)
                break
            if GATE.search(cell) and pin == "GCLK":
                kind, name = "gate", instance
                break
            if BUFFER.search(cell) or INVERTER.search(cell):
                upstream = self.netlist.pin(instance, "A")
                if upstream is None:
                    kind, name = "other", instance
                    break
                inverted ^= bool(INVERTER.search(cell))
                net = upstream
                continue
            kind, name = "other", instance
            break
        for step, at in path:
            self.sources[step] = (kind, name, inverted ^ at)
        return kind, name, inverted

    # Find the net behind buffers, and behind inverters if asked
    def logic_source(self, net, through_inverters=False):
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return net, inverted
            cell = self.netlist.instances[driver[0]][0]
            inverter = through_inverters and bool(INVERTER.search(cell))
            if not (BUFFER.search(cell) or inverter):
                return net, inverted
            upstream = self.netlist.pin(driver[0], "A")
            if upstream is None:
                return net, inverted
            inverted ^= inverter
            net = upstream
        raise NetlistError(f"buffer loop at {net}")

    def domain(self, kind, name):
        seen = set()
        while kind == "gate":
            if name in seen:
                raise NetlistError(f"clock loop through {name}")
            seen.add(name)
            kind, name, _ = self.source(self.netlist.pin(name, "CLK"))
        return name if kind == "root" else f"other:{name}"


def clock_key(netlist, kind, name, inverted):
    if kind == "gate":
        net = netlist.pin(name, "GCLK")
    elif kind == "root":
        net = netlist.pin(f"u_clock_reset.u_{name}_mux.u_cell", "X")
    else:
        net = None
    return net, inverted


# Find the gates, registers and SRAM clock pins
def build(netlist):
    clocks = Clocks(netlist)
    samples = {}
    clock_index = {}

    # count every domain root, sampled or not
    roots = {}
    for instance in netlist.instances:
        match = ROOT.match(instance)
        if match:
            output = netlist.pin(instance, "X")
            roots[match.group(1)] = plain(output.strip())
            clock_index[(output, False)] = len(clock_index)

    def sample(net, kind, name, inverted):
        clock, falling = clock_key(netlist, kind, name, inverted)
        if clock is None:
            return None
        net = clocks.logic_source(net)[0]
        key = (clock, falling)
        if key not in clock_index:
            clock_index[key] = len(clock_index)
        entry = (net, clock_index[key])
        if entry not in samples:
            samples[entry] = len(samples)
        return samples[entry]

    gates = {}
    registers = []
    srams = []
    for instance, (cell, pins) in netlist.instances.items():
        if GATE.search(cell):
            clock = netlist.pin(instance, "CLK")
            enable = netlist.pin(instance, "GATE")
            if clock is None or enable is None:
                raise NetlistError(f"gate {instance} has no CLK or GATE net")
            kind, name, inverted = clocks.source(clock)
            gates[instance] = {
                "cell": cell,
                "base": COPY.sub("", instance),
                "enable": plain(clocks.logic_source(enable)[0].strip()),
                "source": [kind, name],
                "domain": clocks.domain(kind, name),
                "sample": sample(enable, kind, name, inverted),
                "registers": 0,
                "gates": 0,
                "sram_pins": [],
            }
        elif FLOP.search(cell):
            clock = netlist.pin(instance, "CLK")
            if clock is None:
                raise NetlistError(f"register {instance} has no clock net")
            kind, name, inverted = clocks.source(clock)
            inverted ^= bool(FALLING_FLOP.search(cell))
            enable = netlist.pin(instance, "DE")
            # Repair can drive one enable through several inverters, so a group
            # is named by the net behind them.
            source = None
            if enable:
                net, negated = clocks.logic_source(enable, through_inverters=True)
                source = ("~" if negated else "") + plain(net.strip())
            registers.append({
                "name": instance,
                "cell": cell,
                "source": [kind, name],
                "domain": clocks.domain(kind, name),
                "enable": source,
                "sample": sample(enable, kind, name, inverted) if enable and kind != "gate" else None,
            })
        elif cell.startswith("sky130_sram_"):
            for port in ("0", "1"):
                clock = netlist.pin(instance, "clk" + port)
                select = netlist.pin(instance, "csb" + port)
                if clock is None:
                    continue
                kind, name, inverted = clocks.source(clock)
                srams.append({
                    "pin": f"{instance}/clk{port}",
                    "source": [kind, name],
                    "domain": clocks.domain(kind, name),
                    "select": plain(select.strip()) if select else None,
                    "sample": sample(select, kind, name, inverted) if select and kind != "gate" else None,
                })

    for register in registers:
        kind, name = register["source"]
        if kind == "gate":
            gates[name]["registers"] += 1
    for gate in gates.values():
        kind, name = gate["source"]
        if kind == "gate":
            gates[name]["gates"] += 1
    for pin in srams:
        kind, name = pin["source"]
        if kind == "gate":
            gates[name]["sram_pins"].append(pin["pin"])

    clock_nets = {}
    for (clock, falling), index in clock_index.items():
        clock_nets[index] = {"net": plain(clock.strip()), "falling": falling}
    ordered = sorted(samples.items(), key=lambda item: item[1])
    structure = {
        "top": netlist.top,
        "roots": roots,
        "gates": gates,
        "registers": registers,
        "srams": srams,
        "clocks": clock_nets,
        "samples": [[plain(net.strip()), clock] for (net, clock), _ in ordered],
    }
    sample_refs = [net for (net, _), _ in ordered]
    clock_refs = {index: clock for (clock, _), index in clock_index.items()}
    return structure, sample_refs, clock_refs


# Write the probe module
def probe(structure, refs, clock_refs, module, bench, dut):
    count = len(refs)
    lines = [
        "// Clock gating probe",
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {module};",
        "",
        f"  {bench} bench ();",
        "",
        f"  wire [{count - 1}:0] level;",
        f"  logic [{count - 1}:0] last;",
        f"  logic [{count - 1}:0] settled;",
        f"  longint unsigned high [{count}];",
        f"  longint unsigned unknown [{count}];",
        f"  longint unsigned edges [{len(structure['clocks'])}];",
        "  realtime stamp = -1.0;",
        "",
    ]
    for index, net in enumerate(refs):
        value = net[1:] if net.startswith("'") else f"bench.{dut}.{net}"
        lines.append(f"  assign level[{index}] = {value};")
    # Sample each enable as it stood before the clock's time step, because the
    # divided clocks rise in the step in which the core registers change.
    lines += [
        "",
        "  // keep the enables as they stood before this time step",
        "  always @(level) begin",
        "    if ($realtime != stamp) begin",
        "      settled = last;",
        "      stamp = $realtime;",
        "    end",
        "    last = level;",
        "  end",
        "",
        "  initial begin",
        f"    for (int index = 0; index < {count}; index++) begin",
        "      high[index] = 0;",
        "      unknown[index] = 0;",
        "    end",
        f"    for (int index = 0; index < {len(structure['clocks'])}; index++) edges[index] = 0;",
        "  end",
    ]
    members = {}
    for index, (_, clock) in enumerate(structure["samples"]):
        members.setdefault(clock, []).append(index)
    for clock, ref in sorted(clock_refs.items()):
        edge = "negedge" if structure["clocks"][clock]["falling"] else "posedge"
        lines += [
            "",
            f"  always @({edge} bench.{dut}.{ref}) begin : clock_{clock}",
            f"    logic [{count - 1}:0] held;",
            "    held = (stamp == $realtime) ? settled : last;",
            f"    edges[{clock}]++;",
        ]
        for index in members.get(clock, []):
            lines.append(f"    if (held[{index}] === 1'b1) high[{index}]++;"
                         f" else if (held[{index}] !== 1'b0) unknown[{index}]++;")
        lines.append("  end")
    lines += [
        "",
        "  final begin",
        f"    for (int index = 0; index < {len(structure['clocks'])}; index++)",
        "      $display(\"GATING clock %0d edges %0d\", index, edges[index]);",
        f"    for (int index = 0; index < {count}; index++)",
        "      $display(\"GATING sample %0d high %0d unknown %0d\", index, high[index], unknown[index]);",
        "    $display(\"GATING end\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the clock gating probe of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--structure", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--module", default="clock_gating_probe")
    parser.add_argument("--bench", default="crochet_rsq_tb")
    parser.add_argument("--dut", default="dut")
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist)
        structure, sample_refs, clock_refs = build(netlist)
    except (OSError, NetlistError) as error:
        print(f"FAIL clock_gating: {error}")
        return 1
    if not structure["samples"]:
        print("FAIL clock_gating: the netlist has no enable to sample")
        return 1
    Path(args.probe).write_text(probe(structure, sample_refs, clock_refs, args.module, args.bench, args.dut))
    structure["netlist"] = str(Path(args.netlist).resolve())
    Path(args.structure).write_text(json.dumps(structure, indent=1))
    print(f"{len(structure['registers'])} registers, {len(structure['gates'])} gate cells, "
          f"{len(structure['srams'])} SRAM clock pins, {len(structure['samples'])} enables "
          f"on {len(structure['clocks'])} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
