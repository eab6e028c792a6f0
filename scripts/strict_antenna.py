#!/usr/bin/env python3
# ============================================================================
# strict_antenna.py : kit antenna deck with diodes counted by layer
# ============================================================================
"""Antenna ratios of a GDS, macros included, by a stricter copy of the kit's deck.

The kit's antenna deck counts a driver or diode on a net from Metal1 up,
wherever it joins. This copy counts it only from the metal layer that joins
it to the gate, as the technology LEF's cumulative rule does, so a partition
output that reaches its driver only through a higher metal is read in full.
A cumulative metal ratio (rule Ant.b) up to 220 against 200, that is over
the limit by at most METAL_ALLOWANCE, is listed and stands. Any larger metal
ratio, any via ratio (rule Ant.d) over its limit and any other antenna
rule's error fails.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METAL_ALLOWANCE = 0.10
LAST_RULE = "Executing rule Ant.i"

# Cumulative ratio that each rule's error carries
STEP_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

# Edits of the kit's deck, each of which must match exactly once
EDITS = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(message):
    print(f"STRICT-ANTENNA FAIL {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)

    # The deck finds its layer and rule files beside itself
    pattern = r"^\s*script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$"
    text, count = re.subn(pattern, f"  script_dir = '{os.path.dirname(kit_deck)}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck sets script_dir {count} times, not once")
    with open(deck, "w") as handle:
        handle.write(text)


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    if root.findtext("top-cell") != top:
        fail(f"report {report} is of cell {root.findtext('top-cell')}, not {top}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        if name and match:
            limits[name] = float(match.group(1))

    errors = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratios = {}
        box = None
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif value.startswith("polygon: "):
                points = [tuple(map(float, point.split(","))) for point in value[10:-1].split(";")]
                box = (min(p[0] for p in points), min(p[1] for p in points))
            else:
                fail(f"unparsed value '{value}' in a {rule} error")
        errors.append((rule, item.findtext("cell"), box, ratios, limits.get(rule)))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit antenna deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict_antenna.drc")
    report = os.path.join(args.out, "strict_antenna.lyrdb")
    log = os.path.join(args.out, "strict_antenna.log")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError:
        fail("klayout not found")
    except subprocess.TimeoutExpired:
        fail(f"klayout did not finish within {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log}")
    with open(log) as handle:
        if LAST_RULE not in handle.read():
            fail(f"the deck did not reach its last rule, see {log}")

    # Each error with its ratio against the limit. A gate over the limit on
    # one layer is over it on every layer above, so gates are counted once.
    over = set()
    standing = set()
    errors = read_report(report, args.top)
    for rule, cell, box, ratios, limit in errors:
        gate = (cell, box)
        where = f"{cell} {box[0]:.3f} {box[1]:.3f}" if box else f"{cell} -"
        match = re.match(r"Ant\.([bd])_(\w+)$", rule)
        if not match or match.group(2) not in STEP_KEYS:
            over.add(gate)
            print(f"STRICT-ANTENNA ERROR {rule} gate at {where}")
            continue
        key = STEP_KEYS[match.group(2)]
        if key not in ratios or limit is None:
            fail(f"a {rule} error carries no {key} or limit")
        ratio = ratios[key]
        metal = match.group(1) == "b"
        verdict = "stands" if metal and ratio <= limit * (1 + METAL_ALLOWANCE) else "over"
        (standing if verdict == "stands" else over).add(gate)
        print(f"STRICT-ANTENNA ERROR {rule} gate at {where} ratio {ratio:.1f} limit {limit:g} {verdict}")

    standing -= over
    summary = (f"{len(errors)} errors at {len(over | standing)} gates, {len(over)} gates over the allowance, "
               f"{len(standing)} with a metal ratio within {METAL_ALLOWANCE:.0%} of the limit")
    if over:
        fail(f"{args.gds}: {summary}")
    print(f"STRICT-ANTENNA PASS {args.gds}: {summary}")

if __name__ == "__main__":
    main()
