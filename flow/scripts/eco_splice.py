#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py : splice the ECO nets' routing into the patched DEF
# ==============================================================================
import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(path):
    """Text of every entry in the NETS section, by the name as written."""
    entries = {}
    order = []
    head, tail = [], []
    section = "head"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS\s+\d+\s*;", line):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                if current is None:
                    match = NET_START.match(line)
                    if not match:
                        sys.exit(f"ECO-SPLICE FAIL unparsed line in NETS of {path}: {line.strip()}")
                    current = match.group(1)
                    order.append(current)
                    entries[current] = []
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
                continue
            tail.append(line)
    if section != "tail":
        sys.exit(f"ECO-SPLICE FAIL no complete NETS section in {path}")
    return head, order, entries, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    head, order, patched, tail = net_entries(args.patched)
    _, _, routed, _ = net_entries(args.routed)

    # DEF escapes brackets and some other characters in names
    def written(name):
        return re.sub(r"([\[\]/])", r"\\\1", name)

    spliced = 0
    for name in names:
        key = name if name in patched else written(name)
        if key not in patched or key not in routed:
            sys.exit(f"ECO-SPLICE FAIL net {name} is missing from the patched or the routed DEF")
        if "ROUTED" not in "".join(routed[key]):
            sys.exit(f"ECO-SPLICE FAIL net {name} has no routing in the routed DEF")
        patched[key] = routed[key]
        spliced += 1

    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(patched[name])
        handle.writelines(tail)
    print(f"ECO-SPLICE PASS {spliced} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
