#!/usr/bin/env python3
"""Hand-off SDC of one mode and corner, from the flow's SDC and the arrivals.

Usage: handoff_sdc.py MODE CORNER FLOW_SDC ARRIVAL OUT_SDC

The flow's mode SDC counts its port budgets from a register's clock pin,
which the sign-off command's helper picks at run time, and carries branches
for the implementation flow. The hand-off SDC is the same text with:
  * the helper's 'source' line removed;
  * 'set X_at [at_mean_arrival CLOCK]' replaced by that register's early and
    late clock arrival at CORNER, in ps, from ARRIVAL (handoff_sdc.tcl),
    which must have been measured at CORNER;
  * every '{*}$X_at -max|-min VALUE' written against the clock's edge with
    the arrival as a number, as the timer counts a reference pin: a -max
    value takes the late arrival and a -min value the early one, added to
    an input delay and taken off an output delay;
  * the flow's branches resolved as sign-off sees them: a block under
    'if {[info exists ::dpd_flow]}' is dropped with the comment lines
    straight above it, a block under 'if {![info exists ::dpd_flow]}' is
    kept without them, and a block under 'if {![info exists ::dpd_views]}'
    is kept;
  * propagated clocks set at the end.
Any other use of the helper, of an arrival variable or of a flow variable
stops the script.
"""
import os
import re
import sys


def fail(message):
    sys.exit(f"handoff_sdc.py: {message}")


def read_arrivals(path, corner):
    arrivals = {}
    measured = None
    with open(path) as fh:
        for line in fh:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "corner" and len(words) == 2:
                measured = words[1]
                continue
            if len(words) != 4:
                fail(f"{path}: unparsed line: {line.strip()}")
            clock, early, late, register = words
            arrivals[clock] = (float(early), float(late), register)
    if not arrivals:
        fail(f"{path}: no arrival")
    if measured != corner:
        fail(f"{path}: measured at {measured}, not at {corner}")
    return arrivals


def block_end(lines, start):
    """Index of the line that closes the block opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"line {start + 1}: block not closed")


def resolve_branches(lines):
    out = []
    index = 0
    branch = re.compile(r"^if \{(!?)\[info exists ::(dpd_flow|dpd_views)\]\} \{\s*$")
    while index < len(lines):
        line = lines[index]
        match = branch.match(line)
        if not match:
            if "::dpd_" in line:
                fail(f"line {index + 1}: flow variable outside a known branch: {line.strip()}")
            out.append(line)
            index += 1
            continue
        negated, variable = match.group(1) == "!", match.group(2)
        end = block_end(lines, index)
        if lines[end].strip() != "}":
            fail(f"line {end + 1}: branch must close on a line of its own")
        body = lines[index + 1:end]
        if variable == "dpd_flow":
            # The comment straight above describes the branch, up to a rule
            while out and out[-1].startswith("#") and not out[-1].startswith("# ---"):
                out.pop()
        if variable == "dpd_views" or negated:
            for inner in body:
                if "::dpd_" in inner:
                    fail(f"nested flow branch: {inner.strip()}")
                out.append(inner[2:] if inner.startswith("  ") else inner)
        index = end + 1
    # No doubled blank lines where a block and its comment went
    tidy = []
    for line in out:
        if line.strip() == "" and tidy and tidy[-1].strip() == "":
            continue
        tidy.append(line)
    return tidy


def main():
    if len(sys.argv) != 6:
        fail("usage: handoff_sdc.py MODE CORNER FLOW_SDC ARRIVAL OUT_SDC")
    mode, corner, flow_sdc, arrival_path, out_sdc = sys.argv[1:]
    if corner not in ("ss", "tt", "ff"):
        fail(f"corner {corner} is none of ss, tt, ff")
    kit = corner.upper()
    arrivals = read_arrivals(arrival_path, corner)
    with open(flow_sdc) as fh:
        lines = fh.read().split("\n")

    # Header: the flow file's title line becomes the hand-off one
    if len(lines) < 3 or not lines[0].startswith("# ===") or not lines[2].startswith("# ==="):
        fail(f"{flow_sdc}: no title block")
    title = re.sub(r"^#\s*\S+\s+", "", lines[1]).split(",")[0].strip()
    body = resolve_branches(lines[3:])
    while body and body[0].strip() == "":
        body.pop(0)

    variables = {}  # X of X_at -> clock
    out = []
    use = re.compile(r"\{\*\}\$(\w+)_at\s+-(max|min)\s+(\[expr \{[^}]*\}\]|-?[0-9.]+)")
    for number, line in enumerate(body, start=4):
        if re.match(r"^source\s+\S*sdc\.tcl\s*$", line):
            continue
        match = re.match(r"^set (\w+)_at \[at_mean_arrival (\w+)\]\s*$", line)
        if match:
            name, clock = match.groups()
            if clock not in arrivals:
                fail(f"{arrival_path}: no arrival for {clock}")
            early, late, register = arrivals[clock]
            variables[name] = clock
            out.append(f"# {clock} at the register nearest the mean arrival ({register}), {kit}")
            out.append(f"set {name}_early {early:.3f}")
            out.append(f"set {name}_late  {late:.3f}")
            continue

        def replace(found):
            name, side, value = found.groups()
            if name not in variables:
                fail(f"line {number}: ${name}_at before its arrival: {line.strip()}")
            inner = value[len("[expr {"):-len("}]")] if value.startswith("[expr") else value
            arrival = f"${name}_late" if side == "max" else f"${name}_early"
            if line.startswith("set_input_delay"):
                offset = f"{arrival} + "
            elif line.startswith("set_output_delay"):
                offset = f"-{arrival} + "
            else:
                fail(f"line {number}: arrival outside a port delay: {line.strip()}")
            return f"-clock {variables[name]} -{side} [expr {{{offset}{inner}}}]"

        line = use.sub(replace, line)
        if "at_mean_arrival" in line or re.search(r"\$\w+_at\b", line) or "sdc.tcl" in line:
            fail(f"line {number}: unresolved use of the arrival helper: {line.strip()}")
        out.append(line)

    while out and out[-1].strip() == "":
        out.pop()
    header = [
        "# " + "=" * 75,
        f"# {os.path.basename(out_sdc)}  {title} at {kit}, for hand-off",
        "# " + "=" * 75,
        "",
        f"# Written by flow/scripts/handoff_sdc.py from flow/constraints/dpd_{mode}.sdc",
        "# and the final database, by 'make handoff-sdc'; do not edit. The hand-off",
        "# folder's BUILD file names the commit that built it.",
        f"# Read it with the {kit} Liberty and SPEF only. The port budgets count from",
        "# the clock arrival at the register nearest the mean arrival, which stands",
        f"# below as numbers measured at {kit} with the hand-off {kit} parasitics and",
        "# the derates in force: each -max delay takes the late arrival and each",
        "# -min delay the early one, added to an input delay and taken off an",
        "# output delay. Clock insertion counts from the clock pins, whose driving",
        "# cell stands for the chip's last tree buffer.",
        "",
        "set_units -time ps -capacitance fF",
        "",
    ]
    footer = [
        "",
        "# " + "-" * 75,
        "# Clocks",
        "# " + "-" * 75,
        "# The registers' clocks are propagated through the macro's own trees",
        "set_propagated_clock [all_clocks]",
        "",
    ]
    with open(out_sdc, "w") as fh:
        fh.write("\n".join(header + out + footer))


if __name__ == "__main__":
    main()
