#!/usr/bin/env python3
# ==============================================================================
# step_summary.py : result of each step of the whole sign-off
# ==============================================================================
"""Prints one line for each named step and exits 1 if any step failed or left
no result."""

import argparse
import sys
from pathlib import Path


def result_of(directory, name):
    path = directory / f"{name}.result"
    if not path.is_file():
        return "FAIL", "no result, the step did not run to its end"
    text = path.read_text().strip()
    if text == "PASS":
        return "PASS", ""
    if text.startswith("FAIL"):
        return "FAIL", text[4:].strip()
    return "FAIL", f"unreadable result {text!r}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=Path)
    parser.add_argument("steps", nargs="+")
    arguments = parser.parse_args()

    failed = []
    width = max(len(name) for name in arguments.steps)
    for name in arguments.steps:
        verdict, detail = result_of(arguments.directory, name)
        log = arguments.directory / f"{name}.log"
        print(f"STEP {name:<{width}}  {verdict}  {log}" + (f"  ({detail})" if detail else ""))
        if verdict != "PASS":
            failed.append(name)

    if failed:
        print(f"STEPS FAIL {len(failed)} of {len(arguments.steps)}: {' '.join(failed)}")
        return 1
    print(f"STEPS PASS {len(arguments.steps)} of {len(arguments.steps)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
