#!/usr/bin/env python3
"""Compares the hand-off SDCs' slacks with the sign-off run and the flow SDCs.

Usage: check_handoff_sdc.py CHECK_DIR REFERENCE_DIR REPORT_JSON MODE...

For each mode, CHECK_DIR/check_MODE.ports holds the slacks that the hand-off
SDC gives on the final netlist (check_handoff_sdc.tcl), and
REFERENCE_DIR/MODE.ports those of the flow SDC on the final database
(handoff_sdc.tcl). The worst setup and hold slack of each mode must lie
within 1 ps of the sign-off run's figures at SS (setup_slack_MODE_SS_ns,
hold_slack_MODE_SS_ns in REPORT_JSON), and every port's setup and hold
slack within 1 ps of the flow SDC's, with the same ports timed. A missing
file, figure or line, or an unparsed line, fails the check.
"""
import json
import sys

LIMIT_PS = 1.0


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
        raise SystemExit("usage: check_handoff_sdc.py CHECK_DIR REFERENCE_DIR REPORT_JSON MODE...")
    check_dir, reference_dir, report_path, modes = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"check_handoff_sdc: cannot read the sign-off figures in {report_path}: {error}")

    failed = False
    print(f"Hand-off SDCs against sign-off ({report_path}) and the flow SDCs, SS, ps; limit {LIMIT_PS} ps")
    print(f"{'mode':8} {'check':6} {'hand-off':>10} {'sign-off':>10} {'diff':>8}")
    misses = []
    for mode in modes:
        ports, worst = read_ports(f"{check_dir}/check_{mode}.ports")
        reference, _ = read_ports(f"{reference_dir}/{mode}.ports")
        for side in ("setup", "hold"):
            key = f"{side}_slack_{mode}_SS_ns"
            if key not in figures:
                raise SystemExit(f"check_handoff_sdc: {report_path} has no figure {key}")
            signoff = figures[key] * 1000.0
            ours = worst[side]
            diff = None if ours is None else ours - signoff
            bad = ours is None or abs(diff) > LIMIT_PS
            failed |= bad
            print(f"{mode:8} {side:6} {text(ours):>10} {signoff:10.3f} {text(diff):>8}{'  MISS' if bad else ''}")
        if set(ports) != set(reference):
            failed = True
            for name in sorted(set(ports) ^ set(reference)):
                misses.append(f"{mode:8} {name:20} port only in {'the hand-off' if name in ports else 'the flow'} timing")
        largest = 0.0
        for name in sorted(set(ports) & set(reference)):
            for index, side in enumerate(("setup", "hold")):
                ours, theirs = ports[name][index], reference[name][index]
                if differs(ours, theirs):
                    failed = True
                    misses.append(f"{mode:8} {name:20} {side:6} hand-off {text(ours)} flow {text(theirs)}")
                elif ours is not None:
                    largest = max(largest, abs(ours - theirs))
        timed = sum(1 for value in reference.values() if value != (None, None))
        print(f"{mode:8} ports  {len(reference)} compared, {timed} timed, largest difference {largest:.3f}")
    if misses:
        print(f"\n{len(misses)} misses:")
        for line in misses:
            print("  " + line)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
