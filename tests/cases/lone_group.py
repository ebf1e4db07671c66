#!/usr/bin/env python3
# Used list that takes a register's only spare group

import argparse
import sys

sys.path.insert(0, "scripts")
import spare_reach  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--group-reach", type=float, required=True)
    parser.add_argument("--used", help="spares that the change already used")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the layout and the spares already used
    masters = {}
    for path in arguments.lef:
        spare_reach.read_lef(path, masters)
    die, cells, _, _ = spare_reach.read_def(arguments.design, masters)
    classes = spare_reach.read_classes(arguments.classes, cells, die)
    used = spare_reach.read_used(arguments.used, cells) if arguments.used else set()

    # Collect the free gates of each group
    groups = {}
    for name, (master, box) in cells.items():
        spare = spare_reach.SPARE.match(name)
        if spare and name not in used and not spare_reach.clock_pin(master):
            groups.setdefault(int(spare.group(1)), []).append((name, master.name, box))

    # Find a register outside every class with exactly one group in reach
    areas = [area for _, class_areas, _ in classes for area in class_areas]
    for name, (master, box) in sorted(cells.items()):
        if spare_reach.SPARE.match(name) or master.block or not spare_reach.clock_pin(master):
            continue
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in areas):
            continue
        near = [index for index, members in groups.items()
                if min(spare_reach.box_gap(box, member[2]) for member in members) <= arguments.group_reach]
        if len(near) != 1:
            continue
        taken = sorted(member[0] for member in groups[near[0]] if "__conb_" not in member[1])
        with open(arguments.out, "w") as out:
            out.write("".join(line + "\n" for line in sorted(used) + taken))
        print("lone_group: %s has only group %d within %.0f um, whose %d gates are listed as used in %s"
              % (name, near[0], arguments.group_reach, len(taken), arguments.out))
        print("register %s" % name)
        return
    sys.exit("lone_group: every register outside the classes has two groups or none within reach")


if __name__ == "__main__":
    main()
