#!/usr/bin/env python3
# ==============================================================================
# handoff_break.py : hand-off folder with one view empty or missing
# ==============================================================================
"""Links every file of a good hand-off folder into a new one, except the
named view, which is left out (missing), written as an empty file (empty),
replaced by the committed SDC that it was written from (unresolved) or
copied with its capacitance unit back at 1 pF (unscaled). The manifest is
never linked, so that a check of the copy cannot write through to the
original."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--mode", choices=["empty", "missing", "unresolved", "unscaled"], required=True)
    parser.add_argument("--view", required=True, help="view inside the folder, e.g. spef/vcat_top_fast.spef")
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
    print(f"handoff_break: {args.output} with {args.view} {args.mode}")


if __name__ == "__main__":
    main()
