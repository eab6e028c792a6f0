#!/usr/bin/env python3
# ==============================================================================
# stop_restart_fifo_reset.py : receive FIFO write pointer that resets to 1
# ==============================================================================
"""Swaps the flop of bit 0 of the receive FIFO's Gray write pointer for one
with a set, driven by the same reset, so that the pointer leaves every
receive reset at 0001 while the read pointer is at 0000."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq_1)\s+\\(u_rx_fifo\.write_gray\[0\]\$\S*)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"stop_restart_fifo_reset: missing netlist {args.netlist}")
    text = args.netlist.read_text()
    found = list(FLOP.finditer(text))
    if len(found) != 1:
        sys.exit(f"stop_restart_fifo_reset: {len(found)} sg13g2_sdfrbpq_1 flops of the receive FIFO's write"
                 f" pointer bit 0 in {args.netlist}, one expected")

    start = found[0].end()
    end = text.index(";", start)
    body, count = re.subn(r"\.RESET_B\(([^()]*)\)", r".SET_B(\1),\n    .RESET_B(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"stop_restart_fifo_reset: the pointer flop has {count} RESET_B pins")
    cell = found[0].start(1)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:cell] + "sg13g2_sdfbbp_1" + text[found[0].end(1):start] + body + text[end:])
    print(f"stop_restart_fifo_reset: {found[0].group(2)} sets to 1 on its reset in {args.output}")


if __name__ == "__main__":
    main()
