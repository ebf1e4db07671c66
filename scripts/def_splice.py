#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another.

The nets named in --nets take their whole NETS entry, connections and
wiring, from --wiring; every other line of --into is kept as it is.
"""

import argparse
import sys


def net_entries(lines):
    """Map each net of the NETS section to the range of its lines."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            break
        if not inside:
            continue
        if start is None and text.startswith("- "):
            start = number
            name = text.split()[1]
        if start is not None and text.endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--wiring", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = [name for name in open(arguments.nets).read().split() if name]
    into = open(arguments.into).readlines()
    wiring = open(arguments.wiring).readlines()
    into_entries = net_entries(into)
    wiring_entries = net_entries(wiring)
    print("def_splice: %d nets in %s, %d in %s" % (len(into_entries), arguments.into, len(wiring_entries), arguments.wiring))

    replacements = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in into_entries else escaped
        if key not in into_entries or key not in wiring_entries:
            sys.exit("def_splice: net %s is missing from one of the files" % name)
        start, end = wiring_entries[key]
        block = wiring[start:end]
        if not any("ROUTED" in line for line in block):
            sys.exit("def_splice: net %s has no wiring in %s" % (name, arguments.wiring))
        old_start, old_end = into_entries[key]
        old_pins = " ".join(into[old_start:old_end]).split("+")[0].split()
        new_pins = " ".join(block).split("+")[0].split()
        if sorted(old_pins) != sorted(new_pins):
            sys.exit("def_splice: net %s connects other pins in the two files" % name)
        replacements[old_start] = (old_end, block)

    with open(arguments.out, "w") as out:
        number = 0
        while number < len(into):
            if number in replacements:
                end, block = replacements[number]
                out.writelines(block)
                number = end
            else:
                out.write(into[number])
                number += 1
    print("def_splice: took the wiring of %d nets into %s" % (len(replacements), arguments.out))


if __name__ == "__main__":
    main()
