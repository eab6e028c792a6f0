#!/usr/bin/env python3
# ============================================================================
# flat_timing_cut_spef.py : writes a partition SPEF with nets removed
# ============================================================================
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--nets", type=int, default=25)
parser.add_argument("spef")
parser.add_argument("output")
arguments = parser.parse_args()

# Drop whole *D_NET sections of nets that have a driving cell pin, so that
# the flat timing finds loaded drivers without parasitics
removed = []
with open(arguments.spef) as source, open(arguments.output, "w") as output:
    section = []
    for line in source:
        if line.startswith("*D_NET") or section:
            section.append(line)
            if line.startswith("*END"):
                driven = any(entry.startswith("*I ") and entry.split()[2] == "O" for entry in section)
                if driven and len(removed) < arguments.nets:
                    removed.append(section[0].split()[1])
                else:
                    output.writelines(section)
                section = []
            continue
        output.write(line)
    if section:
        sys.exit(f"{arguments.spef}: last *D_NET has no *END")

if len(removed) < arguments.nets:
    sys.exit(f"{arguments.spef}: only {len(removed)} driven nets found")
print(f"removed {len(removed)} nets from {arguments.spef}, first {removed[0]}")
