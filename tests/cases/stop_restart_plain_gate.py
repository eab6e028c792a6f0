#!/usr/bin/env python3
# ==============================================================================
# stop_restart_plain_gate.py : transmit clock gates without their latch
# ==============================================================================
"""Replaces each latch-based transmit clock gate with a plain AND of clock and
enable. The enable changes just after a rising edge of tx_clk, so closing the
gate cuts that high phase short."""

import argparse
import re
import sys
from pathlib import Path

GATE = re.compile(r"^\s*(sg13g2_slgcp_1)\s+\\((?:clone_\d+_)?u_tx_shell\.u_gate\.u_cell)\s*\(", re.MULTILINE)
PINS = {"CLK": "A", "GATE": "B", "GCLK": "X"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"stop_restart_plain_gate: missing netlist {args.netlist}")
    text = args.netlist.read_text()
    found = list(GATE.finditer(text))
    if not found:
        sys.exit(f"stop_restart_plain_gate: no transmit clock gate in {args.netlist}")

    # Edit from the end so that earlier offsets stay valid
    for match in reversed(found):
        end = text.index(";", match.end())
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", text[match.end():end]))
        if set(pins) != set(PINS) | {"SCE"}:
            sys.exit(f"stop_restart_plain_gate: {match.group(2)} has pins {', '.join(sorted(pins))}")
        body = ",\n    ".join(f".{PINS[name]}({pins[name]})" for name in PINS)
        text = text[:match.start(1)] + f"sg13g2_and2_1 \\{match.group(2)}  ({body})" + text[end:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    names = ", ".join(match.group(2) for match in found)
    print(f"stop_restart_plain_gate: {names} replaced by sg13g2_and2_1 in {args.output}")


if __name__ == "__main__":
    main()
