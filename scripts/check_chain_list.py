#!/usr/bin/env python3
# Chain list check

import argparse
import os
import re
import sys

HEADER = re.compile(r"chain (\d+) domain (\S+) scan_in (\S+) scan_out (\S+) length (\d+)$")


def fail(message):
    print("FAIL chain_list: %s" % message)
    sys.exit(1)


def scan_masters(path):
    masters = set()
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and words[1] == "SCD" and macro:
                masters.add(macro)
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return masters


def components(path):
    found = {}
    declared = None
    inside = False
    with open(path) as design:
        for number, line in enumerate(design, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        fail("%s:%d: unreadable COMPONENTS line" % (path, number))
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                if len(words) < 3:
                    fail("%s:%d: unreadable component: %s" % (path, number, line.strip()))
                found[words[1]] = words[2]
    if declared is None:
        fail("%s has no COMPONENTS section" % path)
    if len(found) != declared:
        fail("%s declares %d components, but %d were read" % (path, declared, len(found)))
    return found


def chain_list(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            header = HEADER.match(line.strip())
            if header and not line[0].isspace():
                chains.append((int(header.group(1)), int(header.group(5)), []))
            elif line[0].isspace() and len(line.split()) == 1 and chains:
                chains[-1][2].append(line.strip())
            else:
                fail("%s:%d: unreadable line: %s" % (path, number, line.rstrip()))
    if not chains:
        fail("%s lists no chain" % path)
    for chain, length, names in chains:
        if len(names) != length:
            fail("%s: chain %d gives length %d but lists %d flops" % (path, chain, length, len(names)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    for path in (arguments.design, arguments.chains, arguments.lef):
        if not os.path.isfile(path):
            fail("%s is missing" % path)

    # Find the masters with a scan data pin
    masters = scan_masters(arguments.lef)
    if not masters:
        fail("%s has no master with a pin SCD" % arguments.lef)
    print("chain_list: %d masters with a scan data pin in %s" % (len(masters), arguments.lef))

    # Find the scan flops of the netlist
    placed = components(arguments.design)
    flops = {name for name, master in placed.items() if master in masters}
    print("chain_list: %d components in %s, %d of them scan flops" % (len(placed), arguments.design, len(flops)))
    if not flops:
        fail("%s holds no scan flop" % arguments.design)

    # Read the chains
    chains = chain_list(arguments.chains)
    listed = [name for _, _, names in chains for name in names]
    print("chain_list: %d chains of %d flops in %s" % (len(chains), len(listed), arguments.chains))

    # Compare both ways
    seen = set()
    twice = set()
    for name in listed:
        if name in seen:
            twice.add(name)
        seen.add(name)
    missing = sorted(flops - seen)
    foreign = sorted(seen - flops)
    for name in missing:
        print("  missing from the list: %s (%s)" % (name, placed[name]))
    for name in foreign:
        what = placed[name] if name in placed else "no component"
        print("  listed but not a scan flop: %s (%s)" % (name, what))
    for name in sorted(twice):
        print("  listed more than once: %s" % name)
    if missing or foreign or twice:
        fail("%d missing from the list, %d listed that are no scan flop, %d listed twice"
             % (len(missing), len(foreign), len(twice)))
    print("PASS chain_list: each of the %d scan flops is listed once, and nothing else" % len(flops))


if __name__ == "__main__":
    main()
