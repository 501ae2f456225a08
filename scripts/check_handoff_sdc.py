#!/usr/bin/env python3
"""Compares the hand-off SDCs' slacks with the flow SDCs and the sign-off run.

Usage: check_handoff_sdc.py CHECK_DIR REFERENCE_DIR REPORT_JSON MODE_CORNER...

For each mode and corner, CHECK_DIR/check_MODE_CORNER.ports holds the slacks
that the hand-off SDC gives on the final netlist at that corner
(check_handoff_sdc.tcl), and REFERENCE_DIR/MODE_CORNER.ports those of the
flow SDC on the final database at the same corner (handoff_sdc.tcl). Every
port's setup and hold slack and the worst of the mode must lie within 1 ps
of the flow SDC's, with the same ports timed. At SS and FF, the corners that
the sign-off run times, the worst setup and hold slack must also lie within
1 ps of its figures (setup_slack_MODE_SS_ns and so on in REPORT_JSON). A
missing file, figure or line, or an unparsed line, fails the check.
"""
import json
import sys

LIMIT_PS = 1.0
SIGNED_OFF = ("ss", "ff")


def read_ports(path):
    ports, worst = {}, {}
    try:
        fh = open(path)
    except OSError:
        raise SystemExit(f"check_handoff_sdc: {path} is missing")
    with fh:
        for number, line in enumerate(fh, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "port" and len(words) == 4:
                ports[words[1]] = (parse(words[2], path, number), parse(words[3], path, number))
            elif words[0] == "worst" and len(words) == 3 and words[1] in ("setup", "hold"):
                worst[words[1]] = parse(words[2], path, number)
            else:
                raise SystemExit(f"check_handoff_sdc: {path}:{number}: unparsed line: {line.strip()}")
    if not ports or set(worst) != {"setup", "hold"}:
        raise SystemExit(f"check_handoff_sdc: {path} lacks its ports or its worst slacks")
    return ports, worst


def parse(word, path, number):
    if word == "none":
        return None
    try:
        return float(word)
    except ValueError:
        raise SystemExit(f"check_handoff_sdc: {path}:{number}: not a slack: {word}")


def differs(a, b):
    if a is None or b is None:
        return a is not b
    return abs(a - b) > LIMIT_PS


def text(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: check_handoff_sdc.py CHECK_DIR REFERENCE_DIR REPORT_JSON MODE_CORNER...")
    check_dir, reference_dir, report_path, items = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"check_handoff_sdc: cannot read the sign-off figures in {report_path}: {error}")

    failed = False
    misses = []
    print(f"Hand-off SDCs against the flow SDCs and sign-off ({report_path}), ps; limit {LIMIT_PS} ps")
    print(f"{'mode':8} {'corner':6} {'check':6} {'hand-off':>10} {'flow':>10} {'sign-off':>10}")
    for item in items:
        mode, _, corner = item.rpartition("_")
        if not mode or corner not in ("ss", "tt", "ff"):
            raise SystemExit(f"check_handoff_sdc: {item} is no MODE_CORNER of ss, tt or ff")
        ports, worst = read_ports(f"{check_dir}/check_{item}.ports")
        reference, flow_worst = read_ports(f"{reference_dir}/{item}.ports")
        label = f"{mode:8} {corner.upper():6}"

        # Worst slack of the mode
        for side in ("setup", "hold"):
            ours, theirs = worst[side], flow_worst[side]
            bad = differs(ours, theirs)
            signoff = None
            if corner in SIGNED_OFF:
                key = f"{side}_slack_{mode}_{corner.upper()}_ns"
                if key not in figures:
                    raise SystemExit(f"check_handoff_sdc: {report_path} has no figure {key}")
                signoff = figures[key] * 1000.0
                bad |= ours is None or abs(ours - signoff) > LIMIT_PS
            failed |= bad
            shown = "-" if signoff is None else f"{signoff:.3f}"
            print(f"{label} {side:6} {text(ours):>10} {text(theirs):>10} {shown:>10}{'  MISS' if bad else ''}")

        # Every port against the flow SDC
        if set(ports) != set(reference):
            failed = True
            for name in sorted(set(ports) ^ set(reference)):
                where = "the hand-off" if name in ports else "the flow"
                misses.append(f"{label} {name:20} port only in {where} timing")
        largest = 0.0
        for name in sorted(set(ports) & set(reference)):
            for index, side in enumerate(("setup", "hold")):
                ours, theirs = ports[name][index], reference[name][index]
                if differs(ours, theirs):
                    failed = True
                    misses.append(f"{label} {name:20} {side:6} hand-off {text(ours)} flow {text(theirs)}")
                if ours is not None and theirs is not None:
                    largest = max(largest, abs(ours - theirs))
        timed = sum(1 for value in reference.values() if value != (None, None))
        print(f"{label} ports  {len(reference)} compared, {timed} timed, largest difference {largest:.3f}")

    if misses:
        print(f"\n{len(misses)} misses:")
        for line in misses:
            print("  " + line)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
