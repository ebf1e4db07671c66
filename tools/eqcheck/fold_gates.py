#!/usr/bin/env python3
# Fold nested clock gates into data enables

import re
import sys

CELL = "sky130_fd_sc_hd__"
INSTANCE = re.compile(r"^[ \t]*(" + CELL + r"\w+)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(CELL + r"(clk)?buf_\d+$")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# read every cell with its pins
cells = []
driver = {}
for match in INSTANCE.finditer(text):
    pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
    cell = {"type": match.group(1), "name": match.group(2).strip(), "pins": pins,
            "start": match.start(), "end": match.end()}
    cells.append(cell)
    for output in ("X", "GCLK"):
        if output in pins:
            driver[pins[output]] = cell


def behind_gate(net):
    cell = driver.get(net)
    while cell is not None and BUFFER.match(cell["type"]):
        cell = driver.get(cell["pins"].get("A"))
    return cell is not None and "sdlclkp" in cell["type"]


# find gates whose clock comes from another gate
nested = [cell for cell in cells if "sdlclkp" in cell["type"] and behind_gate(cell["pins"]["CLK"])]
print(f"folding {len(nested)} clock gates that sit behind another gate")

# turn each nested gate into a select in front of its flip-flops
edits = {}
wires = []
for gate in nested:
    pins = gate["pins"]
    select = f"fold_select_{len(wires)}"
    wires.append(select)
    edits[gate["start"]] = (gate["end"],
                            f" {CELL}or2_1 fold_or_{len(wires)} (.A({pins['GATE']} ), .B({pins['SCE']} ), .X({select}));\n")
    loads = [cell for cell in cells if cell is not gate and pins["GCLK"] in cell["pins"].values()]
    for flop in loads:
        if flop["pins"].get("CLK") != pins["GCLK"] or "Q" not in flop["pins"] or "D" not in flop["pins"]:
            sys.exit(f"{flop['name']} behind {gate['name']} is no flip-flop with D and Q")
        data = f"fold_data_{len(wires)}"
        wires.append(data)
        body = text[flop["start"]:flop["end"]]
        clock = f".CLK({pins['CLK']} )"
        body = re.sub(r"\.CLK\(\s*" + re.escape(pins["GCLK"]) + r"\s*\)", lambda match: clock, body)
        body = re.sub(r"\.D\(\s*" + re.escape(flop["pins"]["D"]) + r"\s*\)", lambda match: f".D({data})", body)
        body += (f" {CELL}mux2_1 fold_mux_{len(wires)} (.A0({flop['pins']['Q']} ), "
                 f".A1({flop['pins']['D']} ), .S({select}), .X({data}));\n")
        edits[flop["start"]] = (flop["end"], body)
    print(f"  {gate['name']}: {len(loads)} flip-flops")

# write the netlist with the new wires ahead of the first cell
first = cells[0]["start"]
pieces = [text[:first], "".join(f" wire {wire};\n" for wire in wires)]
position = first
for start in sorted(edits):
    end, replacement = edits[start]
    pieces.append(text[position:start])
    pieces.append(replacement)
    position = end
pieces.append(text[position:])
open(target, "w").write("".join(pieces))
