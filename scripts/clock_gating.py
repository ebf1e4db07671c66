#!/usr/bin/env python3
# Clock gating on the workload

import argparse
import json
import re
import sys
from pathlib import Path

DOMAINS = ("core", "half", "quarter", "ring")
SAMPLE = re.compile(r"GATING sample (\d+) high (\d+) unknown (\d+)$")
CLOCK = re.compile(r"GATING clock (\d+) edges (\d+)$")
SUFFIX = re.compile(r"\$_\w+$")


class CheckError(Exception):
    pass


def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


# Read the inputs
def read_log(path, structure):
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the simulation log: {error}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        raise CheckError(f"the workload did not pass on the netlist, see {path}")
    edges = {}
    high = {}
    unknown = {}
    ended = False
    for line in lines:
        if not line.startswith("GATING"):
            continue
        line = line.strip()
        if line == "GATING end":
            ended = True
            continue
        match = CLOCK.match(line)
        if match:
            index = int(match.group(1))
            if index in edges:
                raise CheckError(f"clock {index} is counted twice in {path}")
            edges[index] = int(match.group(2))
            continue
        match = SAMPLE.match(line)
        if match:
            index = int(match.group(1))
            if index in high:
                raise CheckError(f"enable {index} is counted twice in {path}")
            high[index] = int(match.group(2))
            unknown[index] = int(match.group(3))
            continue
        raise CheckError(f"cannot parse the probe line {line!r}")
    if not ended:
        raise CheckError(f"the probe's counts are incomplete in {path}")
    if set(edges) != set(range(len(structure["clocks"]))):
        raise CheckError(f"the log counts {len(edges)} clocks, the probe has {len(structure['clocks'])}")
    if set(high) != set(range(len(structure["samples"]))):
        raise CheckError(f"the log counts {len(high)} enables, the probe has {len(structure['samples'])}")
    return edges, high, unknown


def read_reasons(path):
    reasons = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the reasons list: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 2)
        if len(words) < 3 or words[0] not in ("registers", "enable") or "" in words[1].split(","):
            raise CheckError(f"{path}:{number}: expected 'registers PATTERNS REASON' or 'enable PATTERNS REASON'")
        for text in words[1].split(","):
            reasons.append({"line": number, "kind": words[0], "text": text,
                            "pattern": pattern(text), "reason": words[2], "used": False})
    return reasons


def duty(samples, edges, high):
    total = sum(edges[clock] for _, clock in samples)
    if total == 0:
        return None, 0
    values = [high[index] / edges[clock] for index, clock in samples if edges[clock]]
    return sum(high[index] for index, _ in samples) / total, max(values) - min(values)


def label(names):
    signals = sorted({re.sub(r"\[\d+\]$", "[*]", SUFFIX.sub("", name)) for name in names})
    return ", ".join(signals)


def percent(value):
    return "no edges" if value is None else f"{100 * value:.2f}%"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# Gather the figures
def evaluate(structure, edges, high, unknown, reasons, minimum):
    samples = structure["samples"]
    clocks = {int(index): clock for index, clock in structure["clocks"].items()}
    lost = [item["name"] for item in structure["registers"] if item["domain"] not in DOMAINS]
    lost += [name for name, gate in structure["gates"].items() if gate["domain"] not in DOMAINS]
    if lost:
        raise CheckError(f"{len(lost)} clock pins reach no domain root, for example {lost[0]}")

    # edges of each domain clock
    root_edges = {}
    for index, clock in clocks.items():
        for domain in DOMAINS:
            if clock["net"] == structure["roots"].get(domain) and not clock["falling"]:
                root_edges[domain] = edges[index]
    for domain in DOMAINS:
        if not root_edges.get(domain):
            raise CheckError(f"the {domain} clock has no rising edge in the workload")

    # gates, with their copies as one
    gates = {}
    for name, cell in structure["gates"].items():
        base = gates.setdefault(cell["base"], {
            "name": cell["base"], "domain": cell["domain"], "cells": 0, "registers": 0,
            "gates": 0, "sram_pins": [], "samples": set(), "behind": set(), "enable": set()})
        base["cells"] += 1
        base["registers"] += cell["registers"]
        base["gates"] += cell["gates"]
        base["sram_pins"] += cell["sram_pins"]
        base["samples"].add((cell["sample"], samples[cell["sample"]][1]))
        base["enable"].add(cell["enable"])
        if cell["source"][0] == "gate":
            base["behind"].add(structure["gates"][cell["source"][1]]["base"])
    for base in gates.values():
        base["duty"], base["spread"] = duty(base["samples"], edges, high)

    # registers by domain, and the ungated ones by enable
    groups = {}
    counts = {domain: {"registers": 0, "gated": 0, "enabled": 0, "plain": 0} for domain in DOMAINS}
    for register in structure["registers"]:
        tally = counts[register["domain"]]
        tally["registers"] += 1
        if register["source"][0] == "gate":
            tally["gated"] += 1
        elif register["enable"] is None:
            tally["plain"] += 1
        else:
            tally["enabled"] += 1
            key = (register["domain"], register["enable"])
            group = groups.setdefault(key, {"domain": key[0], "enable": key[1], "registers": [], "samples": set()})
            group["registers"].append(register["name"])
            group["samples"].add((register["sample"], samples[register["sample"]][1]))

    # reasons of the large groups
    large = [group for group in groups.values() if len(group["registers"]) >= minimum]
    for group in large:
        group["duty"], group["spread"] = duty(group["samples"], edges, high)
        group["reasons"] = []
        unexplained = []
        for name in group["registers"]:
            matched = [reason for reason in reasons
                       if (reason["kind"] == "registers" and reason["pattern"].match(name))
                       or (reason["kind"] == "enable" and reason["pattern"].match(group["enable"]))]
            for reason in matched:
                reason["used"] = True
                if reason not in group["reasons"]:
                    group["reasons"].append(reason)
            if not matched:
                unexplained.append(name)
        group["unexplained"] = unexplained
    large.sort(key=lambda group: (DOMAINS.index(group["domain"]), -len(group["registers"]), group["enable"]))

    # SRAM clock pins
    srams = []
    for pin in structure["srams"]:
        kind, name = pin["source"]
        if kind == "gate":
            gate = gates[structure["gates"][name]["base"]]
            srams.append({"pin": pin["pin"], "domain": pin["domain"], "gate": gate["name"], "duty": gate["duty"]})
        else:
            select = None
            if pin["sample"] is not None:
                clock = samples[pin["sample"]][1]
                if edges[clock]:
                    select = 1 - (high[pin["sample"]] + unknown[pin["sample"]]) / edges[clock]
            srams.append({"pin": pin["pin"], "domain": pin["domain"], "gate": None, "duty": select})
    return counts, gates, large, srams, root_edges


# Write the report
def report(structure, counts, gates, large, srams, root_edges, unknown, minimum):
    lines = ["Clock gating on the workload", "", f"Netlist: {structure['netlist']}",
             f"Rising edges of the domain clocks: " +
             ", ".join(f"{domain} {root_edges[domain]}" for domain in DOMAINS), ""]

    rows = []
    for domain in DOMAINS:
        tally = counts[domain]
        domain_gates = [gate for gate in gates.values() if gate["domain"] == domain]
        rows.append([domain, tally["registers"], tally["gated"], tally["enabled"], tally["plain"],
                     len(domain_gates), sum(gate["cells"] for gate in domain_gates),
                     sum(1 for pin in srams if pin["domain"] == domain and pin["gate"]),
                     sum(1 for pin in srams if pin["domain"] == domain and not pin["gate"]),
                     sum(1 for group in large if group["domain"] == domain)])
    lines += ["Domains", ""]
    lines += table(["domain", "registers", "gated", "ungated, enable", "ungated, no enable", "gates",
                    "gate cells", "gated SRAM pins", "ungated SRAM pins", f"ungated groups of {minimum}+"], rows)

    for domain in DOMAINS:
        domain_gates = sorted((gate for gate in gates.values() if gate["domain"] == domain),
                              key=lambda gate: (-gate["registers"], gate["name"]))
        rows = []
        for gate in domain_gates:
            spread = f" (copies differ by {100 * gate['spread']:.2f} points)" if gate["spread"] > 1e-9 else ""
            rows.append([gate["name"], gate["cells"], gate["registers"], gate["gates"], len(gate["sram_pins"]),
                         percent(gate["duty"]) + spread, ", ".join(sorted(gate["behind"])) or "-"])
        lines += ["", f"Gates of the {domain} domain", ""]
        lines += table(["gate", "cells", "registers", "gates", "SRAM pins", "enable duty", "behind"], rows)

    lines += ["", "SRAM clock pins", ""]
    rows = [[pin["pin"], pin["domain"], pin["gate"] or "none",
             percent(pin["duty"]) if pin["gate"] else "-",
             "-" if pin["gate"] else percent(pin["duty"])] for pin in srams]
    lines += table(["pin", "domain", "gate", "gate duty", "chip select duty"], rows)

    lines += ["", f"Ungated groups of {minimum} or more registers", ""]
    rows = []
    for group in large:
        numbers = ", ".join(str(number) for number in sorted({reason["line"] for reason in group["reasons"]}))
        if group["unexplained"]:
            numbers = f"none for {len(group['unexplained'])}" + (f", {numbers}" if numbers else "")
        rows.append([group["domain"], len(group["registers"]), group["enable"], percent(group["duty"]),
                     numbers, label(group["registers"])])
    lines += table(["domain", "registers", "enable net", "enable duty", "reason line", "registers"], rows)
    lines += ["", "Reasons", ""]
    for number, text in sorted({(reason["line"], reason["reason"]) for group in large for reason in group["reasons"]}):
        lines.append(f"{number}: {text}")

    flagged = sum(1 for value in unknown.values() if value)
    lines += ["", f"Enables unknown at a sampled edge: {flagged} of {len(unknown)}, "
                  f"{sum(unknown.values())} samples in all and at most {max(unknown.values(), default=0)} "
                  f"for one enable", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check the clock gating of a netlist on the workload")
    parser.add_argument("--structure", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--minimum", type=int, default=8)
    args = parser.parse_args()

    try:
        if args.status != 0:
            raise CheckError(f"the simulation exited with {args.status}, see {args.log}")
        try:
            structure = json.loads(Path(args.structure).read_text())
        except (OSError, ValueError) as error:
            raise CheckError(f"cannot read the probe's structure: {error}")
        if "roots" not in structure:
            raise CheckError(f"{args.structure} names no domain roots")
        edges, high, unknown = read_log(args.log, structure)
        reasons = read_reasons(args.reasons)
        counts, gates, large, srams, root_edges = evaluate(structure, edges, high, unknown, reasons, args.minimum)
    except CheckError as error:
        print(f"FAIL clock_gating: {error}")
        return 1

    lines = report(structure, counts, gates, large, srams, root_edges, unknown, args.minimum)
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines))
    start = lines.index("Domains")
    print("\n".join(lines[start:start + 4 + len(DOMAINS)]))
    print(f"report in {args.report}")

    failures = []
    for group in large:
        if group["unexplained"]:
            failures.append(f"the ungated group on {group['enable']} ({len(group['registers'])} {group['domain']} "
                            f"registers, {label(group['registers'])}) has no reason")
    for reason in reasons:
        if not reason["used"]:
            failures.append(f"{args.reasons}:{reason['line']}: {reason['kind']} {reason['text']} "
                            f"matches no ungated group of {args.minimum} or more")
    for failure in failures:
        print(f"FAIL clock_gating: {failure}")
    if failures:
        return 1
    print(f"PASS clock_gating: {len(large)} ungated groups of {args.minimum} or more, each with a reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
