#!/bin/sh
# ===========================================================================
# chain_trace_bad.sh  Scan trace must fail on two swapped flops
# ===========================================================================
# Run through make chain-trace-bad, on the final netlist and its chain
# definition

set -eu
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/dpd}
netlist=$build/final/dpd_final.v
chains=$build/final/dpd_chains.txt
out=$build/own/chain_trace_bad
swapped_chain=3
rm -rf "$out"
mkdir -p "$out"

# Unchanged copy first: it must pass, so that the miss below comes from the swap
cp "$chains" "$out/good.txt"
if ! python3 scripts/scan_trace.py --netlist "$netlist" --chains "$out/good.txt" > "$out/good.log" 2>&1; then
  cat "$out/good.log"
  echo "chain_trace_bad: FAIL, the unchanged definition does not pass"
  exit 1
fi

# Two neighbouring flops in the middle of one chain trade places
python3 - "$out/good.txt" "$out/bad.txt" "$swapped_chain" <<'PY'
import sys
source, target, swapped = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().splitlines()
start = next(number for number, line in enumerate(lines) if line.split()[:2] == ["chain", str(swapped)])
count = int(lines[start].split()[3])
first = start + 1 + count // 2
lines[first], lines[first + 1] = lines[first + 1], lines[first]
open(target, "w").write("\n".join(lines) + "\n")
print(f"chain_trace_bad: chain {swapped}, flops {count // 2 + 1} and {count // 2 + 2} from scan_in swapped:"
      f" {lines[first + 1].strip()} and {lines[first].strip()}")
PY

if python3 scripts/scan_trace.py --netlist "$netlist" --chains "$out/bad.txt" > "$out/bad.log" 2>&1; then
  cat "$out/bad.log"
  echo "chain_trace_bad: FAIL, the trace passed the swapped definition"
  exit 1
fi
cat "$out/bad.log"
failed=$(awk '$1 ~ /^[0-9]+$/ && $6 ~ /^FAIL/ { printf "%s ", $1 }' "$out/bad.log")
passed=$(awk '$1 ~ /^[0-9]+$/ && $6 == "pass" { n++ } END { print n + 0 }' "$out/bad.log")
if [ "$failed" != "$swapped_chain " ] || [ "$passed" -ne 7 ]; then
  echo "chain_trace_bad: FAIL, expected chain $swapped_chain alone to fail, the trace reports '$failed' and $passed passes"
  exit 1
fi

# The shift simulation takes from the definition only each chain's clock,
# length and inversion and the set of flops, which the swap leaves as they
# were, so it passes the swapped definition as it passes the good one
python3 - "$out/good.txt" "$out/bad.txt" <<'PY'
import sys
sys.path.insert(0, "scripts")
from scan_shift_sim import read_chains
from pathlib import Path
good, bad = (read_chains(Path(path)) for path in sys.argv[1:3])
view = lambda chains: ({index: (chain["clock"], chain["count"], chain["inversion"]) for index, chain in chains.items()},
                       sorted(name for chain in chains.values() for name in chain["flops"]))
same = view(good) == view(bad)
print("chain_trace_bad: the shift simulation reads " + ("the same" if same else "different") +
      " chain lengths, inversions and flops from both definitions")
PY
echo "chain_trace_bad: PASS, the trace fails on chain $swapped_chain alone"
