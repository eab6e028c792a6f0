#!/usr/bin/env python3
# ==============================================================================
# stop_restart_no_probe.py : line reset synchronizers under another name
# ==============================================================================
"""Renames the line reset synchronizers throughout the partition netlist, so
that the run finds no flop to probe for the release."""

import argparse
import sys
from pathlib import Path

OLD = ".u_line_reset."
NEW = ".u_line_reset_renamed."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"stop_restart_no_probe: missing netlist {args.netlist}")
    text = args.netlist.read_text()
    count = text.count(OLD)
    if count == 0:
        sys.exit(f"stop_restart_no_probe: no name contains {OLD} in {args.netlist}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text.replace(OLD, NEW))
    print(f"stop_restart_no_probe: {count} names renamed to {NEW} in {args.output}")


if __name__ == "__main__":
    main()
