#!/usr/bin/env python3
# Outline and pins of a routed DEF

import argparse
import fnmatch
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--release", required=True, help="release and commit of the layout, for the comment")
    parser.add_argument("--macros", default="sky130_sram_*", help="pattern of the masters whose components are kept")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header = {}
    rows = []
    macros = []
    pins = []
    inside = None
    with open(arguments.design) as design:
        for line in design:
            word = line.split(" ", 1)[0].strip()
            if inside == "COMPONENTS":
                words = line.split()
                if words[:2] == ["END", "COMPONENTS"]:
                    inside = None
                elif words[:1] == ["-"] and len(words) > 2 and fnmatch.fnmatch(words[2], arguments.macros):
                    if not line.rstrip().endswith(";"):
                        sys.exit("write_pin_def: the entry of %s goes on past its line" % words[1])
                    macros.append(line)
            elif inside == "PINS":
                pins.append(line)
                if line.startswith("END PINS"):
                    inside = None
            elif word in HEADER and word not in header:
                header[word] = line
            elif word == "ROW":
                rows.append(line)
            elif word == "COMPONENTS":
                inside = word
            elif word == "PINS":
                if pins:
                    sys.exit("write_pin_def: %s has two PINS sections" % arguments.design)
                inside = word
                pins.append(line)
    print("write_pin_def: read %s" % arguments.design)

    # Check that every part was found whole
    missing = [word for word in HEADER if word not in header]
    if missing:
        sys.exit("write_pin_def: %s lacks %s" % (arguments.design, ", ".join(missing)))
    if not rows:
        sys.exit("write_pin_def: %s has no ROW" % arguments.design)
    if not macros:
        sys.exit("write_pin_def: %s has no component of a master %s" % (arguments.design, arguments.macros))
    if not pins or inside:
        sys.exit("write_pin_def: %s has no whole PINS section" % arguments.design)
    declared = int(pins[0].split()[1])
    found = sum(1 for line in pins if line.lstrip().startswith("- "))
    if found != declared:
        sys.exit("write_pin_def: the PINS section declares %d pins, but %d were read" % (declared, found))

    # Write the outline, the rows, the macros and the pins
    # The macros stay because sign-off compares the ports through the start's
    # netlist, and it refuses a netlist that holds no cell.
    with open(arguments.out, "w") as out:
        out.write("# Written by scripts/write_pin_def.py from the routed DEF of %s:\n" % arguments.release)
        out.write("# the outline, the rows that give the core area, the macros and the pins.\n")
        for word in HEADER:
            out.write(header[word])
        out.writelines(rows)
        out.write("COMPONENTS %d ;\n" % len(macros))
        out.writelines(macros)
        out.write("END COMPONENTS\n")
        out.writelines(pins)
        out.write("END DESIGN\n")
    print("write_pin_def: wrote %d rows, %d macros and %d pins into %s" % (len(rows), len(macros), found, arguments.out))


if __name__ == "__main__":
    main()
