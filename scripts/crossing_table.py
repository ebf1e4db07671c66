#!/usr/bin/env python3
"""Clock crossing table"""

import argparse
import datetime
import glob
import os
import re
import shlex
import subprocess
import sys
import textwrap

CORNERS = {"slow": "ss", "fast": "ff"}
RELATED = ["clk_core", "clk_half", "clk_quarter"]
DIRECTIONS = [(a, b) for a in RELATED for b in RELATED if a != b]
DIRECTIONS += [("clk_ring", "clk_core"), ("clk_core", "clk_ring")]
# The constraints cut hold between the ring clock and the core clock, which
# have no phase relation, so these checks must find no path.
NO_HOLD = {("clk_ring", "clk_core"), ("clk_core", "clk_ring")}
LINE = re.compile(r"^crossing (slow|fast) (\S+) (\S+) (setup|hold) (none|-?\d+\.\d+) (\d+)(?: (\S+) (\S+))?$")


def pick_parasitics(args):
    """Return the SPEF of each corner and a sentence that names the source."""
    layout_time = os.path.getmtime(args.def_file)
    files = sorted(glob.glob(os.path.join(args.signoff_parasitics, "*.spef")))
    stale = ""
    if files:
        chosen = {}
        for corner, pattern in (("slow", r"^ss_|slow|max"), ("fast", r"^ff_|fast|min")):
            found = [f for f in files if re.search(pattern, os.path.basename(f))]
            if len(found) != 1:
                sys.exit(f"FAIL crossing_table: cannot tell the {corner} SPEF among {files}")
            chosen[corner] = found[0]
        names = ", ".join(os.path.basename(chosen[c]) for c in CORNERS)
        if all(os.path.getmtime(f) >= layout_time for f in chosen.values()):
            return chosen, f"the sign-off extraction ({names}), max RC at ss and min RC at ff"
        stale = f"the sign-off extraction ({names}) is older than the layout"
    else:
        stale = "no sign-off extraction was found"
    if os.path.isfile(args.flow_spef) and os.path.getmtime(args.flow_spef) >= layout_time:
        return ({c: args.flow_spef for c in CORNERS},
                f"the clock balance's extraction ({os.path.basename(args.flow_spef)}, max RC at both corners), "
                f"because {stale}")
    return ({c: "" for c in CORNERS},
            "the flow's placement estimate of the wires (estimate_parasitics -placement), "
            f"because {stale} and the flow has no extraction of this layout")


def run_corners(args, spef):
    """Time both corners side by side and return the parsed lines."""
    os.makedirs(args.work, exist_ok=True)
    threads = max(1, args.threads // 2)
    jobs = {}
    for corner in CORNERS:
        env = dict(os.environ, CORNER=corner, CROSSING_DEF=args.def_file, CROSSING_SPEF=spef[corner],
                   SDC=args.sdc, THREADS=str(threads))
        log = open(os.path.join(args.work, f"crossings_{corner}.log"), "w")
        command = shlex.split(args.timer) + [args.script]
        print(f"timing {corner} corner: {' '.join(command)} > {log.name}", flush=True)
        jobs[corner] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log)

    results = {}
    problems = []
    failed = set()
    for corner, (job, log) in jobs.items():
        try:
            status = job.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            job.kill()
            status = "a time-out"
        log.close()
        text = open(log.name).read()
        errors = [line for line in text.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
        if status != 0 or errors or f"crossing {corner} done" not in text:
            problems.append(f"the {corner} run ended with {status} {errors[:3]}, see {log.name}")
            failed.add(corner)
            continue
        # A SPEF of another layout names nets and pins that this one lacks
        unmatched = [line for line in text.splitlines() if re.search(r"\.spef line \d+, .* not found", line)]
        if unmatched:
            problems.append(f"the {corner} SPEF does not match the layout: {unmatched[0]}")
            failed.add(corner)
            continue
        for line in text.splitlines():
            if not line.startswith("crossing ") or line == f"crossing {corner} done":
                continue
            match = LINE.match(line)
            if not match:
                problems.append(f"unread line in {log.name}: {line}")
                continue
            _, launch, capture, check, slack, ports, start, end = match.groups()
            results[(corner, launch, capture, check)] = (None if slack == "none" else float(slack), start, end)
        print(f"{corner} corner timed", flush=True)
    for corner in CORNERS:
        for launch, capture in DIRECTIONS:
            for check in ("setup", "hold"):
                if (corner, launch, capture, check) not in results and corner not in failed:
                    problems.append(f"no {check} result for {launch} to {capture} at {corner}")
    return results, problems


def cell(result):
    return "no path" if result[0] is None else f"{result[0]:.3f}"


def git_commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def write_table(args, results, source):
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f".. Generated by scripts/crossing_table.py (make crossing_table) on {stamp}",
        f".. at commit {git_commit()}, from {args.def_file}. Do not edit by hand.",
        "",
        "Clock crossings",
        "===============",
        "",
        *textwrap.wrap(
            "The table gives the worst slack, in ns, of the register paths between each pair of clocks "
            f"on the routed layout, with the functional constraints ({args.sdc}) and clocks propagated. "
            f"The wires come from {source}. Paths that start or end at a port are left out, because the "
            "port budgets time them. SRAM timing is typical only, so slacks of paths through an SRAM are "
            "estimates.", 78),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Launch",
        "     - Capture",
        "     - Setup at ss",
        "     - Hold at ss",
        "     - Setup at ff",
        "     - Hold at ff",
    ]
    for launch, capture in DIRECTIONS:
        lines.append(f"   * - ``{launch}``")
        lines.append(f"     - ``{capture}``")
        for corner in CORNERS:
            for check in ("setup", "hold"):
                result = results[(corner, launch, capture, check)]
                text = cell(result)
                if result[0] is None and check == "hold" and (launch, capture) in NO_HOLD:
                    text = "not checked"
                lines.append(f"     - {text}")
    lines += [
        "",
        "Hold is not checked between ``clk_ring`` and ``clk_core``, because the",
        "clocks have no phase relation and every such path ends in a synchronizer",
        "or is sampled after one. Setup on those paths is bounded to one core period",
        "without clock latency. \"No path\" means that no register of the launch",
        "clock reaches a register of the capture clock.",
        "",
        "Worst paths",
        "-----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Crossing",
        "     - Check",
        "     - Slack (ns)",
        "     - Startpoint",
        "     - Endpoint",
    ]
    for launch, capture in DIRECTIONS:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            slack, start, end = results[(corner, launch, capture, check)]
            if slack is None:
                continue
            lines += [
                f"   * - ``{launch}`` to ``{capture}``",
                f"     - {check} at {CORNERS[corner]}",
                f"     - {slack:.3f}",
                f"     - ``{start}``",
                f"     - ``{end}``",
            ]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff-parasitics", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--script", default="scripts/crossing_slacks.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Check the inputs
    for path in (args.def_file, args.sdc, args.script):
        if not os.path.isfile(path):
            sys.exit(f"FAIL crossing_table: {path} is missing")
    spef, source = pick_parasitics(args)
    print(f"layout {args.def_file}, wires from {source}", flush=True)

    # Time and judge
    results, problems = run_corners(args, spef)
    if problems:
        for problem in problems:
            print(f"FAIL crossing_table: {problem}")
        return 1
    write_table(args, results, source)
    failures = 0
    for (corner, launch, capture, check), (slack, start, end) in sorted(results.items()):
        if slack is not None and slack < 0:
            failures += 1
            print(f"FAIL {launch} to {capture} {check} at {CORNERS[corner]}: {slack:.3f} ns ({start} to {end})")
    for launch, capture in NO_HOLD:
        for corner in CORNERS:
            if results[(corner, launch, capture, "hold")][0] is not None:
                failures += 1
                print(f"FAIL {launch} to {capture} hold at {CORNERS[corner]} is timed, but the constraints cut it")
    if failures:
        print(f"FAIL crossing_table: {failures} negative or unexpected slacks")
        return 1
    print("PASS crossing_table: no negative slack in any crossing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
