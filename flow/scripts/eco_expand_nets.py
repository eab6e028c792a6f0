#!/usr/bin/env python3
# ==============================================================================
# eco_expand_nets.py : held nets named in the scratch route's violations
# ==============================================================================
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock-nets", required=True, help="file of the clock nets, which stay held")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    with open(args.clock_nets) as handle:
        clocks = {line.strip() for line in handle if line.strip()}
    routed = set(nets)
    with open(args.report) as handle:
        text = handle.read()
    items = re.findall(r"violation type: .*?\n\s*srcs: (.*?)\n", text)
    if text.count("violation type") != len(items):
        sys.exit("ECO-EXPAND FAIL unparsed entries in the violation report")

    added, held_clocks = [], set()
    for sources in items:
        for source in sources.split():
            if not source.startswith("net:"):
                continue
            name = source[4:]
            if name in routed:
                continue
            if name in clocks:
                held_clocks.add(name)
                continue
            routed.add(name)
            added.append(name)
    with open(args.out, "w") as handle:
        handle.write("\n".join(nets + added) + "\n")
    print(f"eco_expand_nets: {len(items)} violations, {len(added)} held signal nets added, "
          f"clock nets in violations and held: {' '.join(sorted(held_clocks)) or 'none'}")


if __name__ == "__main__":
    main()
