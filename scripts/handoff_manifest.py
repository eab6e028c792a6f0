#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py : check the hand-off views and write their manifest
# ==============================================================================
"""Every expected view must be there and not empty, copies must equal the
files that the sign-off configurations name, netlists, abstract, model,
parasitics and GDS must agree with their databases, and each written SDC
must time as the committed one did. manifest.json is written only when
every check passes."""

import argparse
import hashlib
import json
import mmap
import re
import struct
import subprocess
import sys
import tomllib
from pathlib import Path

REPO    = Path(__file__).resolve().parent.parent
LEVELS  = ("vcat_port", "vcat_top")
CORNERS = ("slow", "fast")
MODES   = ("func", "shift")
CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
HELPERS = re.compile(r"^\s*source\b|\b(at_mean_arrival|mean_clock_arrival|clock_arrival|pin_edge_min)\b", re.MULTILINE)

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


# ------------------------------------------------------------------------------
# Expected views
# ------------------------------------------------------------------------------
def expected_views():
    views = [("gds/vcat_top.gds", "vcat_top"), ("gds/vcat_port.gds", "vcat_port"),
             ("lef/vcat_top.lef", "vcat_top"), ("lef/vcat_port.lef", "vcat_port")]
    views += [(f"lib/vcat_port_{corner}.lib", "vcat_port") for corner in ("slow", "typ", "fast")]
    views += [(f"lib/vcat_top_{corner}.lib", "vcat_top") for corner in CORNERS]
    for level in LEVELS:
        views += [(f"verilog/{level}.v", level), (f"verilog/{level}_pg.v", level)]
        views += [(f"spef/{level}_{corner}.spef", level) for corner in CORNERS]
        views += [(f"sdc/{level}_{mode}_{corner}.sdc", level) for mode in MODES for corner in CORNERS]
    return views


def resolve(path, root):
    """A configuration's path, with build/ taken from the given build root."""
    parts = Path(path).parts
    if parts and parts[0] == "build":
        return root.joinpath(*parts[1:])
    return REPO / path


def signoff_sources(root, top_results, problems):
    """Files that sign-off reads, keyed by the hand-off view that copies them,
    and the committed SDC of each mode, from which the hand-off's are written.
    A top from another results folder is compared with that folder's GDS."""
    configs = {}
    for level in LEVELS:
        try:
            with open(REPO / "signoff" / f"{level}.toml", "rb") as handle:
                configs[level] = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            problems.append(f"signoff/{level}.toml: {error}")
            return {}, {}

    sources = {}
    port, top = configs["vcat_port"], configs["vcat_top"]
    partition = [macro for macro in top.get("macro", []) if macro.get("name") == "vcat_port"]
    if len(partition) != 1:
        problems.append("signoff/vcat_top.toml: no single [[macro]] vcat_port")
        return {}, {}
    partition = partition[0]
    sources["gds/vcat_port.gds"] = [port["files"]["gds"], partition["gds"]]
    sources["gds/vcat_top.gds"] = [top["files"]["gds"]]
    sources["lef/vcat_port.lef"] = [partition["lef"]]
    for corner, role in (("slow", "slow"), ("typ", "typical"), ("fast", "fast")):
        sources[f"lib/vcat_port_{corner}.lib"] = [partition["lib"][role]]
    sources = {view: [(path, resolve(path, root)) for path in dict.fromkeys(paths)] for view, paths in sources.items()}
    if top_results and resolve(top["files"]["gds"], root).parent.resolve() != top_results.resolve():
        sources["gds/vcat_top.gds"] = [(str(top_results / "6_final.gds"), top_results / "6_final.gds")]

    constraints = {}
    for level, config in (("vcat_port", port), ("vcat_top", top)):
        modes = {mode.get("name"): mode.get("sdc", []) for mode in config.get("mode", [])}
        for mode in MODES:
            if len(modes.get(mode, [])) != 1:
                problems.append(f"signoff/{level}.toml: mode {mode} does not name exactly one SDC")
                continue
            for corner in CORNERS:
                constraints[f"sdc/{level}_{mode}_{corner}.sdc"] = (modes[mode][0], resolve(modes[mode][0], root))
    return sources, constraints


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def database_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    return figures


def netlist_instances(path):
    text = path.read_text()
    return sum(1 for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS), text


def gds_structures(path, wanted):
    """Names of the structures, and an order-free digest of the elements of
    one of them. A merge writes a cell's elements in an order of its own and
    new dates into its header."""
    names, name, element, total, count = set(), None, 0, 0, 0
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        position = 0
        while position + 4 <= len(data):
            length, kind = struct.unpack_from(">HB", data, position)
            if length < 4:
                raise ValueError(f"record of {length} bytes at byte {position}")
            if kind == 0x06:
                name = data[position + 4:position + length].rstrip(b"\0").decode("ascii")
                names.add(name)
            elif kind == 0x04:
                return names, (count, total)
            elif name == wanted:
                if kind in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D):
                    element = position
                elif kind == 0x11:
                    digest = hashlib.blake2b(data[element:position], digest_size=8).digest()
                    total = (total + int.from_bytes(digest, "big")) % (1 << 64)
                    count += 1
            position += length
    raise ValueError("no end of library record")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_netlists(out, level, figures, problems):
    expected = int(figures["netlist_instances"])
    for suffix, supplies in (("", False), ("_pg", True)):
        view = f"verilog/{level}{suffix}.v"
        count, text = netlist_instances(out / view)
        if count != expected:
            problems.append(f"{view}: {count} instances, the database has {expected} outside fill and taps")
        if not re.search(rf"^module {level}\b", text, re.MULTILINE):
            problems.append(f"{view}: no module {level}")
        if bool(re.search(r"\.VDD\(", text)) != supplies:
            problems.append(f"{view}: supply pins {'missing' if supplies else 'present'}")


def check_top_abstract(out, figures, problems):
    text = (out / "lef/vcat_top.lef").read_text()
    width, height = (float(value) for value in figures["die_um"].split())
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    pins = len(re.findall(r"^\s*PIN\s", text, re.MULTILINE))
    if not re.search(r"^MACRO vcat_top\s*$", text, re.MULTILINE):
        problems.append("lef/vcat_top.lef: no MACRO vcat_top")
    if not size or abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
        problems.append(f"lef/vcat_top.lef: size is not the die's {width} x {height} um")
    if pins != int(figures["ports"]):
        problems.append(f"lef/vcat_top.lef: {pins} pins, the database has {figures['ports']} ports")


def check_parasitics(out, level, rules, problems):
    """Each corner names the level and carries its capacitance scale. Where
    both corners share their rules, the files differ in that line alone."""
    for corner in CORNERS:
        view = f"spef/{level}_{corner}.spef"
        with open(out / view) as handle:
            header = handle.read(4096)
        if f'*DESIGN "{level}"' not in header:
            problems.append(f"{view}: header does not name {level}")
        unit = re.search(r"^\*C_UNIT (\S+) PF$", header, re.MULTILINE)
        scale = rules.get(corner, {}).get("capacitance_scale")
        if not unit or scale is None or float(unit.group(1)) != scale:
            problems.append(f"{view} is unscaled: *C_UNIT is {unit.group(1) if unit else 'missing'} PF, "
                            f"the corner's scale is {scale}")
    if len({rules.get(corner, {}).get("file") for corner in CORNERS}) == 1:
        slow, fast = (out / f"spef/{level}_{corner}.spef" for corner in CORNERS)
        with open(slow, "rb") as first, open(fast, "rb") as second:
            for number, (line, other) in enumerate(zip(first, second), 1):
                if line != other and not (line.startswith(b"*C_UNIT") and other.startswith(b"*C_UNIT")):
                    problems.append(f"spef/{level}_fast.spef: line {number} differs from the slow corner's "
                                    "beyond the capacitance unit")
                    break
            else:
                if first.read(1) or second.read(1):
                    problems.append(f"spef/{level}_fast.spef: not as long as the slow corner's")


def verilog_ports(text, module):
    """Bit names of a module's ports, from write_verilog's declarations."""
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    ports = set()
    if not body:
        return ports
    for _, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                         body.group(0), re.MULTILINE):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
        else:
            ports.add(name)
    return ports


def check_top_model(out, problems):
    """Library and cell names, the corner's conditions, the netlist's ports
    (write_timing_model gives the supply ports as plain pins) and some arcs."""
    ports = verilog_ports((out / "verilog/vcat_top_pg.v").read_text(), "vcat_top")
    if not ports:
        problems.append("verilog/vcat_top_pg.v: no port declarations of vcat_top")
        return
    for corner in CORNERS:
        view = f"lib/vcat_top_{corner}.lib"
        text = (out / view).read_text()
        voltage, temperature = CONDITIONS[corner]
        stated = [re.search(rf"^\s*{key}\s*:\s*(\S+?)\s*;", text, re.MULTILINE)
                  for key in ("nom_voltage", "nom_temperature")]
        if not all(stated) or (float(stated[0].group(1)), float(stated[1].group(1))) != (voltage, temperature):
            problems.append(f"{view}: nominal conditions are not the {corner} corner's {voltage} V and {temperature} C")
        if not re.search(rf"^library\s*\(\s*vcat_top_{corner}\s*\)", text, re.MULTILINE):
            problems.append(f"{view}: library is not vcat_top_{corner}")
        if not re.search(r'^\s*cell\s*\(\s*"?vcat_top"?\s*\)', text, re.MULTILINE):
            problems.append(f"{view}: no cell vcat_top")
        pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.MULTILINE))
        missing, extra = sorted(ports - pins), sorted(pins - ports)
        if missing or extra:
            problems.append(f"{view}: {len(missing)} netlist ports missing ({missing[:1]}), "
                            f"{len(extra)} pins not in the netlist ({extra[:1]})")
        kinds = re.findall(r"timing_type\s*:\s*(\w+)", text)
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if kind not in kinds:
                problems.append(f"{view}: no {kind} arc")


def check_constraints(out, logs, constraints, problems):
    """No helper, the level's design, every clock of the sign-off session, and
    the same check_setup counts and slack as the committed SDC."""
    compared = {}
    compare_path = logs / "sdc_compare.txt"
    if compare_path.is_file():
        compared = dict(line.split() for line in compare_path.read_text().splitlines() if len(line.split()) == 2)
    for view, (name, source) in constraints.items():
        stem = Path(view).stem
        level = "vcat_top" if stem.startswith("vcat_top") else "vcat_port"
        text = (out / view).read_text()
        helper = HELPERS.search(text)
        if helper:
            problems.append(f"{view} is unresolved: it still needs the sign-off helper ({helper.group(0).strip()})")
        if not re.search(rf"^current_design {level}$", text, re.MULTILINE):
            problems.append(f"{view}: current_design is not {level}")
        figures_path = logs / f"sdc_{stem}.original"
        clocks = database_figures(figures_path).get("clocks") if figures_path.is_file() else None
        created = len(re.findall(r"^create_(?:generated_)?clock\b", text, re.MULTILINE))
        if clocks is None or created != int(clocks):
            problems.append(f"{view}: {created} clocks, the session of {name} had {clocks}")
        if compared.get(stem) != "same":
            problems.append(f"{view}: not timed the same as {name} ({compared.get(stem, 'not compared')})")
        if not source.is_file():
            problems.append(f"{view}: its source {name} is missing")


def check_layout(out, problems):
    try:
        port, port_digest = gds_structures(out / "gds/vcat_port.gds", "vcat_port")
        top, top_digest = gds_structures(out / "gds/vcat_top.gds", "vcat_port")
    except (OSError, ValueError, UnicodeDecodeError) as error:
        problems.append(f"gds: not read: {error}")
        return
    if "vcat_port" not in port or port_digest[0] == 0:
        problems.append("gds/vcat_port.gds: no structure vcat_port with elements")
    elif top_digest != port_digest:
        problems.append(f"gds/vcat_top.gds: its vcat_port holds {top_digest[0]} elements, not the partition's "
                        f"{port_digest[0]} or not the same ones")
    missing = sorted(port - top)
    if missing:
        problems.append(f"gds/vcat_top.gds: {len(missing)} structures of the partition missing, {missing[0]} first")


def compare_report(level, path, root, problems):
    """Which of the build files that a sign-off report judged are still those."""
    try:
        report = json.loads(Path(path).read_text())
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"sign-off report {path} of {level}: not read: {error}")
        return None
    files = {}
    for key, digest in sorted(inputs.items()):
        if key.startswith("build/flow/") and Path(key).suffix in (".odb", ".gds", ".lef", ".lib"):
            actual = resolve(key, root)
            files[key] = "same" if actual.is_file() and sha256(actual) == digest else "differs"
    differing = [Path(key).name for key, state in files.items() if state == "differs"]
    verdict = report.get("verdict")
    if differing:
        print(f"HANDOFF NOTE {level}: {', '.join(differing)} not what {path} judged (verdict {verdict})")
    else:
        print(f"HANDOFF NOTE {level}: every build file that {path} judged is unchanged (verdict {verdict})")
    return {"report": str(path), "verdict": verdict, "files": files}


def commit_of_repository(problems):
    try:
        commit = subprocess.run(["git", "-C", str(REPO), "rev-parse", "HEAD"],
                                check=True, capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "--no-optional-locks", "-C", str(REPO), "status", "--porcelain"],
                                check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        problems.append(f"commit: git failed: {error}")
        return None, None
    return commit, "modified" if status.strip() else "clean"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="build root that holds flow/")
    parser.add_argument("--out", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--logs", type=Path, required=True, help="folder of handoff.sh's figures and logs")
    parser.add_argument("--run", required=True, help="name of the run handed off")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="sign-off report.json whose judged build files are compared")
    arguments = parser.parse_args()
    out, root = arguments.out, arguments.root.resolve()
    problems = []

    manifest_path = out / "manifest.json"
    manifest_path.unlink(missing_ok=True)
    if not arguments.run.strip():
        problems.append("run: no run name given")

    # Presence
    views = expected_views()
    present = []
    for view, level in views:
        path = out / view
        if not path.is_file():
            problems.append(f"{view} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{view} is empty")
        else:
            present.append((view, level))
    complete = len(present) == len(views)

    # Results folders that handoff.sh read
    results = {}
    results_path = arguments.logs / "results.txt"
    if results_path.is_file():
        results = dict(line.split(" ", 1) for line in results_path.read_text().splitlines() if " " in line)
    if sorted(results) != sorted(LEVELS):
        problems.append(f"results folders: not recorded for both levels in {results_path}")
    top_results = Path(results["vcat_top"]) if "vcat_top" in results else None

    # Copies of what sign-off reads
    sources, constraints = signoff_sources(root, top_results, problems)
    digests = {view: sha256(out / view) for view, _ in present}
    for view, paths in sources.items():
        if view not in dict(views):
            problems.append(f"sign-off reads {paths[0][0]}, which the hand-off lacks")
            continue
        for name, path in paths:
            if not path.is_file():
                problems.append(f"{view}: sign-off's {name} is missing in {root}")
            elif view in digests and sha256(path) != digests[view]:
                problems.append(f"{view} differs from sign-off's {name}")

    # Extraction rules and capacitance scale of each corner
    rules = {}
    rules_path = arguments.logs / "rules.txt"
    if rules_path.is_file():
        for line in rules_path.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3:
                problems.append(f"{rules_path}: unparsed line {line!r}")
                continue
            corner, path, scale = fields
            rules[corner] = {"file": path, "sha256": sha256(path) if Path(path).is_file() else None,
                             "capacitance_scale": float(scale)}
    if sorted(rules) != sorted(CORNERS) or any(entry["sha256"] is None for entry in rules.values()):
        problems.append(f"extraction rules: not recorded for both corners in {rules_path}")

    # Views against their databases
    figures = {}
    for level in LEVELS:
        path = arguments.logs / f"{level}.figures"
        if not path.is_file():
            problems.append(f"{level}: no database figures in {path}")
            continue
        figures[level] = database_figures(path)
    if complete and len(figures) == len(LEVELS):
        for level in LEVELS:
            check_netlists(out, level, figures[level], problems)
            check_parasitics(out, level, rules, problems)
        check_top_abstract(out, figures["vcat_top"], problems)
        check_top_model(out, problems)
        check_constraints(out, arguments.logs, constraints, problems)
        check_layout(out, problems)

    reports = {}
    for entry in arguments.report:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            problems.append(f"--report {entry}: give LEVEL=PATH with LEVEL vcat_port or vcat_top")
            continue
        reports[level] = compare_report(level, path, root, problems)

    commit, state = commit_of_repository(problems)

    if problems:
        for problem in problems:
            print(f"HANDOFF FAIL {problem}")
        print(f"HANDOFF FAIL {len(problems)} problems, no manifest written")
        return 1

    manifest = {
        "design": "vcat_top",
        "run": arguments.run,
        "commit": commit,
        "working_copy": state,
        "build_root": str(root),
        "results": results,
        "extraction_rules": rules,
        "signoff_reports": reports or "not compared",
        "views": [{"file": view, "level": level, "size": (out / view).stat().st_size, "sha256": digests[view],
                   "same_as": [name for name, _ in sources.get(view, [])]}
                  | ({"written_from": constraints[view][0], "written_from_sha256": sha256(constraints[view][1])}
                     if view in constraints else {})
                  for view, level in views],
    }
    manifest_path.write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"HANDOFF PASS {len(views)} views of run {arguments.run} at {commit[:7]} ({state}), "
          f"manifest {manifest_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
