#!/usr/bin/env python3
"""Cells that an ECO removed, against the except list of its frozen check.

Each cell that the ECO stage swept must stand in the [frozen] except list
of the ECO's sign-off configuration, with the old cone that it belonged to
as a comment. --write puts the list there.
"""

import argparse
import re
import sys


def removed_cells(path):
    cells = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            if line.strip():
                sys.exit("eco_except: unreadable line in %s: %s" % (path, line.strip()))
            continue
        cells.append(fields)
    return cells


def except_block(cells):
    lines = ["except = ["]
    for name, master, register in cells:
        kind = master.split("__")[-1]
        lines.append('  "%s",  # %s of the old cone of %s' % (name, kind, register))
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()

    cells = removed_cells(arguments.removed)
    text = open(arguments.config).read()
    pattern = re.compile(r"^except = \[\n.*?^\]\n", re.M | re.S)
    listed = pattern.search(text)
    if arguments.write:
        block = except_block(cells)
        if listed:
            text = text[:listed.start()] + block + text[listed.end():]
        else:
            text = text.replace("\n[frozen]\n", "\n[frozen]\n" + block, 1)
        open(arguments.config, "w").write(text)
        print("eco_except: wrote %d removed cells into %s" % (len(cells), arguments.config))
        return 0

    if not listed:
        print("FAIL eco_except: %s has no except list" % arguments.config)
        return 1
    names = set(re.findall(r'^\s*"([^"]+)"', listed.group(0), re.M))
    swept = {name for name, _, _ in cells}
    print("eco_except: %d cells removed by the ECO stage, %d listed" % (len(swept), len(names)))
    status = 0
    for name in sorted(swept - names):
        print("FAIL eco_except: %s was removed but is not listed" % name)
        status = 1
    for name in sorted(names - swept):
        print("FAIL eco_except: %s is listed but was not removed" % name)
        status = 1
    if status == 0:
        print("PASS eco_except: every removed cell is listed, and no other")
    return status


if __name__ == "__main__":
    sys.exit(main())
