#!/usr/bin/env python3
# ===========================================================================
# vt_share.py  SLVT share of the standard cells in a netlist
# ===========================================================================
"""Counts the standard-cell instances of a structural Verilog netlist by
threshold flavour and fails when the SLVT share exceeds the limit.

Usage: vt_share.py NETLIST [--max-pct 32]
Prints one line per flavour and 'N passed, M failed'; exits 1 on a failure,
on a netlist without cells or on a cell whose flavour it cannot tell."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1

    counts = Counter()
    unknown = []
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram"):
            counts["macro"] += 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            unknown.append(master)
            continue
        counts[flavour.group(1)] += 1

    passed = 0
    failed = 0
    cells = sum(count for flavour, count in counts.items() if flavour != "macro")
    for flavour in sorted(counts):
        print(f"{flavour:6s} {counts[flavour]:8d}")

    if unknown:
        print(f"FAIL {len(unknown)} instances of unknown flavour, first {unknown[0]}")
        failed += 1
    else:
        passed += 1

    if cells == 0:
        print("FAIL no standard cells found")
        failed += 1
    else:
        share = 100.0 * counts["SL"] / cells
        if share <= args.max_pct:
            print(f"PASS SLVT share {share:.1f}% of {cells} cells, limit {args.max_pct:.0f}%")
            passed += 1
        else:
            print(f"FAIL SLVT share {share:.1f}% of {cells} cells, limit {args.max_pct:.0f}%")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
