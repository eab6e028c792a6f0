#!/usr/bin/env python3
# ==============================================================================
# stop_restart_long_sync.py : transmit line reset synchronizer with added stages
# ==============================================================================
"""Adds flops behind the last stage of the transmit line reset synchronizer,
so that the direction leaves reset that many gated clock edges later."""

import argparse
import re
import sys
from pathlib import Path

PREFIX = r"u_clock_monitor.g_direction[1].u_line_reset."
LAST   = re.compile(r"^\s*(sg13g2_\w+)\s+\\(u_clock_monitor\.g_direction\[1\]\.u_line_reset\.stage2\$\S*)\s*\(",
                    re.MULTILINE)


def pin(body, name):
    found = re.findall(rf"\.{name}\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)
    if len(found) != 1:
        sys.exit(f"stop_restart_long_sync: the last synchronizer stage has {len(found)} {name} pins")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--stages", type=int, default=12)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"stop_restart_long_sync: missing netlist {args.netlist}")
    text = args.netlist.read_text()
    found = list(LAST.finditer(text))
    if len(found) != 1:
        sys.exit(f"stop_restart_long_sync: {len(found)} last stages of the transmit line reset synchronizer"
                 f" in {args.netlist}, one expected")

    # The last stage drives a new net, and the added chain ends on its old one
    start = found[0].end()
    end = text.index(";", start)
    body = text[start:end]
    output, clock, reset = pin(body, "Q"), pin(body, "CLK"), pin(body, "RESET_B")
    nets = [f"\\{PREFIX}stage{number}_d " for number in range(3, 3 + args.stages)] + [output]
    body = body.replace(f".Q({output})", f".Q({nets[0]})", 1)
    added = [f" wire {net};\n" for net in nets[:-1]]
    for number in range(args.stages):
        added.append(f" sg13g2_dfrbpq_1 \\{PREFIX}stage{number + 3}$_DFF_PN0_  (.Q({nets[number + 1]}),\n"
                     f"    .CLK({clock}),\n    .D({nets[number]}),\n    .RESET_B({reset}));\n")
    line_start = text.rindex("\n", 0, found[0].start()) + 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:line_start] + "".join(added) + text[line_start:start] + body + text[end:])
    print(f"stop_restart_long_sync: {args.stages} stages added behind {found[0].group(2)} in {args.output}")


if __name__ == "__main__":
    main()
