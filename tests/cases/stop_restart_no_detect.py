#!/usr/bin/env python3
# ==============================================================================
# stop_restart_no_detect.py : partition netlist without receive stop detection
# ==============================================================================
"""Holds the top bit of the receive idle counter at 0, so that the count
never reaches 24 and a stopped rx_clk is never declared stopped."""

import argparse
import re
import sys
from pathlib import Path

# Synthesis flattens the counter pair with element 0, the receive direction,
# in the upper five bits, so bit 9 is its top bit
FLOP = re.compile(r"^\s*(sg13g2_\w+)\s+(\\u_clock_monitor\.idle_count\[9\]\S*)\s*\(", re.MULTILINE)

# The bit resets to 1. Synthesis keeps the name of the flop it inferred, whose
# suffix gives that reset value, and stores the bit inverted in a flop that
# can only reset to 0, so its D pin is then tied high.
RESET_ONLY = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
RESET_HIGH = re.compile(r"\$_\w*DFFE?_P[NP]1[NP]?_$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"stop_restart_no_detect: missing netlist {args.netlist}")
    text = args.netlist.read_text()
    flops = list(FLOP.finditer(text))
    if len(flops) != 1:
        sys.exit(f"stop_restart_no_detect: {len(flops)} flops of the receive idle counter's top bit"
                 f" in {args.netlist}, one expected")

    cell, name = flops[0].group(1), flops[0].group(2)
    if not RESET_ONLY.match(cell):
        sys.exit(f"stop_restart_no_detect: {name} is a {cell}, not a flop with a reset to 0 only")
    if not RESET_HIGH.search(name):
        sys.exit(f"stop_restart_no_detect: the name {name} does not show the reset value")
    start = flops[0].end()
    end = text.index(";", start)
    body, count = re.subn(r"\.D\(([^()]*)\)", ".D(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"stop_restart_no_detect: the idle counter flop has {count} D pins")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start] + body + text[end:])
    print(f"stop_restart_no_detect: {cell} {name} stores the bit inverted, D tied high in {args.output}")


if __name__ == "__main__":
    main()
