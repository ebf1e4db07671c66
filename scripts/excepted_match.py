#!/usr/bin/env python3
"""Excepted endpoints of two sign-off runs, matched one by one"""

import argparse
import json
import os
import re
import subprocess
import sys

MODES = ["func", "shift"]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

failures = []


def say(text):
    print(text)
    sys.stdout.flush()


def fail(text):
    say(f"FAIL {text}")
    failures.append(text)


def write_lists(label, signoff_dir, libs, work, timer):
    netlist = os.path.join(signoff_dir, "layout", "final.v")
    if not os.path.isfile(netlist):
        fail(f"{label}: {netlist} is missing")
        return
    for mode in MODES:
        say(f"listing the excepted endpoints of {label}, {mode} mode")
        env = dict(os.environ, ENDPOINT_LIBS=" ".join(libs), ENDPOINT_NETLIST=netlist, ENDPOINT_MODE=mode,
                   ENDPOINT_ROOT=ROOT, ENDPOINT_SDC=f"constraints/crochet_rsq_{mode}.sdc",
                   ENDPOINT_OUT=os.path.join(work, f"{label}_{mode}.tsv"))
        log = os.path.join(work, f"{label}_{mode}.log")
        with open(log, "w") as handle:
            done = subprocess.run(timer + [os.path.join(HERE, "excepted_endpoints.tcl")], env=env,
                                  stdout=handle, stderr=subprocess.STDOUT)
        if done.returncode:
            fail(f"{label} {mode}: the timer exited {done.returncode}, see {log}")


def read_lists(label, work):
    """Return {(mode, command, site, pin)} of one run, or None when a list is missing or empty."""
    rows = set()
    for mode in MODES:
        path = os.path.join(work, f"{label}_{mode}.tsv")
        if not os.path.isfile(path):
            fail(f"{label} {mode}: no list at {path}")
            return None
        with open(path) as handle:
            found = {tuple(line.rstrip("\n").split("\t")) for line in handle if line.strip()}
        if not found:
            fail(f"{label} {mode}: the list at {path} is empty")
            return None
        rows |= found
    return rows


def signoff_figure(signoff_dir):
    with open(os.path.join(signoff_dir, "report.json")) as handle:
        report = json.load(handle)
    return report["checks"]["exceptions"]["figures"]["excepted_endpoints"]["value"]


def register(pin):
    """Strip the synthesis suffix, so that a register keeps its name when its cell kind changes."""
    return re.sub(r"\$_[A-Z0-9_]+_(/[A-Z_]+)$", r"\1", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="LABEL=SIGNOFF_DIR")
    parser.add_argument("--after", required=True, help="LABEL=SIGNOFF_DIR")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--reuse", action="store_true", help="compare the lists already in --work")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    runs = [tuple(side.split("=", 1)) for side in (args.before, args.after)]

    # write and read each run's lists
    lists = {}
    for label, signoff_dir in runs:
        if not args.reuse:
            write_lists(label, signoff_dir, args.libs, args.work, args.timer.split())
        rows = read_lists(label, args.work)
        if rows is None:
            continue
        lists[label] = rows

        # compare the count with sign-off's figure
        figure = signoff_figure(signoff_dir)
        if len(rows) == figure:
            say(f"PASS {label}: {len(rows)} excepted endpoints, as sign-off's figure")
        else:
            fail(f"{label}: {len(rows)} excepted endpoints, sign-off's figure is {figure}")

    # match the two lists
    if len(lists) == 2:
        (before, _), (after, _) = runs
        gone = lists[before] - lists[after]
        new = lists[after] - lists[before]
        renamed = []
        for row in sorted(gone):
            twins = [other for other in new if other[:3] == row[:3] and register(other[3]) == register(row[3])]
            if len(twins) == 1:
                renamed.append((row, twins[0]))
                new.discard(twins[0])
        gone -= {row for row, _ in renamed}
        for row, twin in renamed:
            say(f"renamed  {row[0]} {row[2]}  {row[3]} -> {twin[3]}")
        order = lambda row: (row[0], row[2], row[3])
        for row in sorted(gone, key=order):
            say(f"only in {before}  {row[0]} {row[2]}  {row[3]}")
        for row in sorted(new, key=order):
            say(f"only in {after}  {row[0]} {row[2]}  {row[3]}")
        say(f"{before} {len(lists[before])}, {after} {len(lists[after])}: "
            f"{len(gone)} gone, {len(new)} new, {len(renamed)} renamed")

    if failures:
        say(f"FAIL excepted_match: {len(failures)} problems")
        return 1
    say("PASS excepted_match: both counts equal sign-off's, and every difference is listed above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
