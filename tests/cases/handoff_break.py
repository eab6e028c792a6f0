#!/usr/bin/env python3
# ==============================================================================
# handoff_break.py : hand-off folder with one view empty or missing
# ==============================================================================
"""Links every file of a good hand-off folder into a new one, except the
named view, which is left out (missing) or written as an empty file (empty).
The manifest is never linked, so that a check of the copy cannot write
through to the original."""

import argparse
import os
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--mode", choices=["empty", "missing"], required=True)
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
    if args.mode == "empty":
        (args.output / args.view).parent.mkdir(parents=True, exist_ok=True)
        (args.output / args.view).write_bytes(b"")
    print(f"handoff_break: {args.output} with {args.view} {args.mode}")


if __name__ == "__main__":
    main()
