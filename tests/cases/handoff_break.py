#!/usr/bin/env python3
# ==============================================================================
# handoff_break.py : hand-off folder with one view broken
# ==============================================================================
"""Links every file of a good hand-off folder into a new one, except the
named view, which is left out (missing), written as an empty file (empty),
replaced by the committed SDC that it was written from (unresolved) or
copied with its capacitance unit back at 1 pF (unscaled), an SDC without one
clock and every command that names it (drop_clock), or a SPEF with one
driven net renamed (rename_net). The manifest is never linked, so that a
check of the copy cannot write through to the original."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path


def drop_clock(text, clock):
    """Whole commands, continuation lines joined, that do not name the clock."""
    commands, current = [], []
    for line in text.splitlines(keepends=True):
        current.append(line)
        if not line.rstrip("\n").endswith("\\"):
            commands.append("".join(current))
            current = []
    commands.append("".join(current))
    name = re.compile(rf"(?<![\w\[]){re.escape(clock)}(?![\w\]])")
    kept = [command for command in commands if not name.search(command)]
    created = [command for command in commands if command.startswith("create_clock") and name.search(command)]
    if len(created) != 1:
        sys.exit(f"handoff_break: {len(created)} create_clock commands name {clock}")
    return "".join(kept), len(commands) - len(kept)


def rename_net(text):
    """The first *D_NET with a cell output renamed, in the name map where
    the SPEF has one, else in its own section."""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END$", text, re.M | re.S):
        if not re.search(r"^\*I \S+ O\b", match.group(0), re.M):
            continue
        net = match.group(1)
        if net in names:
            old, new = names[net], names[net] + "_renamed"
            text = re.sub(rf"^{re.escape(net)} {re.escape(old)}$", f"{net} {new}", text, count=1, flags=re.M)
        else:
            old, new = net, net + "_renamed"
            section = re.sub(rf"(?<!\S){re.escape(old)}(?=[\s:])", new, match.group(0))
            text = text[:match.start()] + section + text[match.end():]
        return text, f"{old} to {new}"
    sys.exit("handoff_break: no driven net found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--mode", choices=["empty", "missing", "unresolved", "unscaled", "drop_clock", "rename_net"],
                        required=True)
    parser.add_argument("--view", required=True, help="view inside the folder, e.g. spef/vcat_top_fast.spef")
    parser.add_argument("--clock", default="tx_clk_2", help="clock that drop_clock removes")
    args = parser.parse_args()

    if not (args.source / args.view).is_file():
        sys.exit(f"handoff_break: no {args.view} in {args.source}, run make handoff first")
    shutil.rmtree(args.output, ignore_errors=True)
    for path in sorted(args.source.rglob("*")):
        relative = path.relative_to(args.source)
        if path.is_dir() or relative.as_posix() in (args.view, "manifest.json"):
            continue
        (args.output / relative).parent.mkdir(parents=True, exist_ok=True)
        os.symlink(path.resolve(), args.output / relative)
    target = args.output / args.view
    target.parent.mkdir(parents=True, exist_ok=True)
    if args.mode == "empty":
        target.write_bytes(b"")
    elif args.mode == "unresolved":
        stem = re.fullmatch(r"sdc/(vcat_\w+?_(?:func|shift))_\w+\.sdc", args.view)
        if not stem:
            sys.exit(f"handoff_break: {args.view} is no written SDC")
        shutil.copyfile(Path(__file__).resolve().parents[2] / "constraints" / f"{stem.group(1)}.sdc", target)
    elif args.mode == "unscaled":
        with open(args.source / args.view, "rb") as source, open(target, "wb") as output:
            for line in source:
                output.write(re.sub(rb"^\*C_UNIT \S+ PF", b"*C_UNIT 1 PF", line) if line.startswith(b"*C_UNIT") else line)
    elif args.mode == "drop_clock":
        text, count = drop_clock((args.source / args.view).read_text(), args.clock)
        target.write_text(text)
        print(f"handoff_break: {count} commands naming {args.clock} removed")
    elif args.mode == "rename_net":
        text, change = rename_net((args.source / args.view).read_text())
        target.write_text(text)
        print(f"handoff_break: net {change}")
    print(f"handoff_break: {args.output} with {args.view} {args.mode}")


if __name__ == "__main__":
    main()
