#!/usr/bin/env python3
# ===========================================================================
# stage_settings.py  Settings that a stage's scripts read
# ===========================================================================
"""Prints NAME=value for every environment variable that the given scripts
read, sorted, so that a stage's stamp changes with its own settings only."""

import os
import re
import sys

READS = re.compile(r"::env\((\w+)\)|os\.environ(?:\.get)?[\[(]\s*[\"'](\w+)")

names = set()
for path in sys.argv[1:]:
    if not path.endswith((".tcl", ".py")):
        continue
    with open(path) as source:
        for match in READS.finditer(source.read()):
            names.add(match.group(1) or match.group(2))

for name in sorted(names):
    print(f"{name}={os.environ.get(name, '<unset>')}")
