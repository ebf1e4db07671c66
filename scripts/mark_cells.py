#!/usr/bin/env python3
"""Ring the cells of a DEF whose names match a prefix or pattern on a layout picture."""

import argparse
import re
import subprocess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="")
    parser.add_argument("--match", default="", help="regular expression searched in each cell name")
    parser.add_argument("--color", default="cyan")
    parser.add_argument("--radius", type=float, default=6.0, help="ring radius in pixels")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--convert", default="convert")
    arguments = parser.parse_args()

    units = 1000
    die = None
    cells = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            else:
                match = placement.match(line)
                if match and match.group(1).startswith(arguments.prefix) and re.search(arguments.match, match.group(1)):
                    cells.append((int(match.group(2)), int(match.group(3))))
    size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    print("mark_cells: %d cells named %s*%s on a %d x %d picture" % (len(cells), arguments.prefix,
          " matching " + arguments.match if arguments.match else "", width, height))
    if not cells:
        raise SystemExit("mark_cells: no cell matches")

    # Draw a ring round each cell
    draw = []
    for x, y in cells:
        column = x * width / die[0]
        row = height - y * height / die[1]
        draw += ["-draw", "circle %.1f,%.1f %.1f,%.1f" % (column, row, column + arguments.radius, row)]
    subprocess.run([arguments.convert, arguments.picture, "-fill", "none", "-stroke", arguments.color, "-strokewidth", "3"] + draw
                   + [arguments.out], check=True)
    print("mark_cells: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
