#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chain flush of the final netlists
# ==============================================================================
"""Writes each level's netlist from its database, traces every chain and
shifts a pattern through all of them in Verilator at 25 MHz."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO       = Path(__file__).resolve().parent.parent
BENCH      = REPO / "tests" / "scan_shift" / "scan_shift_tb.sv"
GATE_MODEL = REPO / "tests" / "scan_shift" / "sg13g2_slgcp_1.v"
FLOW       = REPO / "build" / "flow"
STAGES     = ["3_place.odb", "4_cts.odb", "5_route.odb", "6_final.odb"]
BUILD_JOBS = 2
SIM_LIMIT  = 3600

LEVELS = {
    "vcat_port": {"scan_in": "scan_in", "scan_out": "scan_out",
                  "clocks": ["core_clk"] * 4 + ["rx_clk", "tx_clk"]},
    "vcat_top":  {"scan_in": "scan_in_top", "scan_out": "scan_out_top",
                  "clocks": ["core_clk"] * 2},
}
PARTITIONS = ["u_port0", "u_port1", "u_port2", "u_port3"]


def fail(text):
    print(f"SCAN-SHIFT FAIL: {text}")
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=REPO, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode


# ------------------------------------------------------------------------------
# Structural netlist reader
# ------------------------------------------------------------------------------
TOKEN   = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, bits msb first)
        self.widths = {}       # vector -> bits msb first
        self.instances = []    # (cell, name, {pin: bits msb first})
        self.assigns = []      # (target bit, source bit)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a structural netlist as the flow writes it."""
    text = COMMENT.sub(" ", Path(path).read_text())
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        tokens = TOKEN.findall(body)
        if "module" not in tokens:
            continue
        start = tokens.index("module")
        module = Module(plain(tokens[start + 1]))
        modules[module.name] = module
        statements, current = [], []
        for token in tokens[start:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            read_statement(module, statement)
    return modules


def bits_of(module, tokens):
    bits, index = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            bits += [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            index += 1
        elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            bits.append(f"{plain(token)}[{tokens[index + 2]}]")
            index += 4
        elif index + 5 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == ":":
            msb, lsb = int(tokens[index + 2]), int(tokens[index + 4])
            step = -1 if msb >= lsb else 1
            bits += [f"{plain(token)}[{bit}]" for bit in range(msb, lsb + step, step)]
            index += 6
        else:
            bits += module.widths.get(plain(token), [plain(token)])
            index += 1
    return bits


def read_statement(module, statement):
    head = statement[0]
    if head in ("input", "output", "inout", "wire"):
        rest, vector = statement[1:], None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            step = -1 if msb >= lsb else 1
            vector, rest = list(range(msb, lsb + step, step)), rest[5:]
        for name in (plain(token) for token in rest if token != ","):
            if vector is not None:
                module.widths[name] = [f"{name}[{bit}]" for bit in vector]
            if head != "wire":
                module.ports[name] = (head, module.widths.get(name, [name]))
    elif head == "assign":
        split = statement.index("=")
        module.assigns += list(zip(bits_of(module, statement[1:split]),
                                   bits_of(module, statement[split + 1:])))
    elif len(statement) > 3 and statement[2] == "(" and statement[-1] == ")":
        pins, index = {}, 3
        while index < len(statement) - 1:
            if statement[index] != ".":
                index += 1
                continue
            end, depth = index + 3, 0
            while statement[end] != ")" or depth:
                depth += (statement[end] == "(") - (statement[end] == ")")
                end += 1
            pins[plain(statement[index + 1])] = bits_of(module, statement[index + 3:end])
            index = end + 1
        module.instances.append((plain(head), plain(statement[1]), pins))


def cell_pins(path):
    """Output pins of each cell, from the Liberty port declarations."""
    outputs = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", Path(path).read_text(),
                                 re.MULTILINE | re.DOTALL):
        outputs[name] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.MULTILINE))
    return outputs


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
class Level:
    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions
        self.driver = {}
        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    self.driver[bit] = ("port", bit)
        for target, source in module.assigns:
            self.driver[target] = ("assign", source)
        for number, (cell, name, pins) in enumerate(module.instances):
            if cell in partitions:
                sub = partitions[cell].module
                for pin, bits in pins.items():
                    direction, port_bits = sub.ports.get(pin, ("input", []))
                    if direction == "output":
                        for bit, port_bit in zip(bits, port_bits):
                            self.driver[bit] = ("partition", number, port_bit)
                continue
            for pin in outputs.get(cell, ()):
                for bit in pins.get(pin, []):
                    self.driver[bit] = ("cell", number, pin)
        self.scan_flops = {name for cell, name, pins in module.instances if "SCD" in pins}

    def trace(self, scan_in, scan_out):
        """Flops from scan_in to scan_out, the inversion, and any break."""
        flops, inverted, seen, net = [], False, set(), scan_out
        while net != scan_in:
            if net in seen:
                return flops[::-1], inverted, f"loop at {net}"
            seen.add(net)
            source = self.driver.get(net)
            if net.startswith("1'b"):
                return flops[::-1], inverted, f"tied to {net}"
            if source is None:
                return flops[::-1], inverted, f"{net} has no driver"
            if source[0] == "port":
                return flops[::-1], inverted, f"reaches input {net}"
            if source[0] == "assign":
                net = source[1]
                continue
            cell, name, pins = self.module.instances[source[1]]
            if source[0] == "partition":
                sub = self.partitions[cell]
                index = int(re.search(r"\[(\d+)\]$", source[2]).group(1))
                chain, sub_inverted, broken = sub.chains[index]
                if broken:
                    return flops[::-1], inverted, f"{name} chain {index} is broken"
                flops += [f"{name}.{flop}" for flop in reversed(chain)]
                inverted ^= sub_inverted
                net = pins[sub.scan_in][len(pins[sub.scan_in]) - 1 - index]
            elif "SCD" in pins and source[2] == "Q":
                flops.append(name)
                net = pins["SCD"][0]
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins["A"][0]
            elif cell.startswith("sg13g2_inv"):
                inverted = not inverted
                net = pins["A"][0]
            elif re.match(r"sg13g2_n?(and|or)2_", cell):
                passed = self.gated_by_scan_enable(cell, pins)
                if passed is None:
                    return flops[::-1], inverted, f"passes {cell} {name}"
                net = passed
                inverted ^= cell.startswith(("sg13g2_nand", "sg13g2_nor"))
            else:
                return flops[::-1], inverted, f"passes {cell} {name}"
        return flops[::-1], inverted, None

    def enable_level(self, net):
        """Level of a net while scan_en is high, if buffers and inverters
        alone lead to it from scan_en, else None."""
        inverted, seen = False, set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return (not inverted) if re.sub(r"\[0\]$", "", net) == "scan_en" else None
            if source[0] == "assign":
                net = source[1]
                continue
            if source[0] != "cell":
                return None
            cell, _, pins = self.module.instances[source[1]]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = pins["A"][0]
            elif cell.startswith("sg13g2_inv"):
                inverted = not inverted
                net = pins["A"][0]
            else:
                return None
        return None

    def gated_by_scan_enable(self, cell, pins):
        """The other input of a two-input gate that scan_en holds open in
        shift, or None. An AND or NAND needs the enable side high there, an
        OR or NOR needs it low."""
        open_level = "and2_" in cell
        for enable_pin, data_pin in (("A", "B"), ("B", "A")):
            if enable_pin in pins and data_pin in pins:
                if self.enable_level(pins[enable_pin][0]) == open_level:
                    return pins[data_pin][0]
        return None

    def trace_all(self, level):
        setting = LEVELS[level]
        self.scan_in = setting["scan_in"]
        self.chains = []
        for index in range(len(setting["clocks"])):
            self.chains.append(self.trace(f"{setting['scan_in']}[{index}]",
                                          f"{setting['scan_out']}[{index}]"))


def flow_report(level, database):
    """Length, first and last flop of each chain as the flow stitched it."""
    report = database.parents[4] / "reports" / "ihp-sg13g2" / level / "base" / "scan_chains.txt"
    if not report.is_file():
        return None, report
    chains = []
    for line in report.read_text().splitlines():
        fields = line.replace("\\", "").split()
        if len(fields) == 6 and fields[0] == "chain":
            chains.append((int(fields[3]), fields[4], fields[5]))
    return chains, report


def check_level(level, traced, database):
    """Every chain closed, every scan flop on one chain, as the flow reported."""
    problems, chain_of = [], {}
    for index, (flops, _, broken) in enumerate(traced.chains):
        if broken:
            problems.append(f"{level} chain {index} is broken: {broken} after {len(flops)} flops")
        for flop in flops:
            if flop in chain_of:
                problems.append(f"{flop} is on chains {chain_of[flop]} and {index}")
            chain_of[flop] = index
    missing = traced.scan_flops - set(chain_of)
    if missing:
        problems.append(f"{len(missing)} of {len(traced.scan_flops)} scan flops of {level} are on no chain,"
                        f" for example {sorted(missing)[0]}")

    if database is None:
        print(f"SCAN-SHIFT {level} chains not compared with a flow report, the netlist was given")
        return problems
    report, path = flow_report(level, database)
    if report is None:
        return problems + [f"no flow report {path}"]
    if len(report) != len(traced.chains):
        return problems + [f"{path} lists {len(report)} chains, {level} has {len(traced.chains)}"]
    for index, ((flops, _, broken), stitched) in enumerate(zip(traced.chains, report)):
        if not broken and (len(flops), flops[0], flops[-1]) != stitched:
            problems.append(f"{level} chain {index} traced {len(flops)} flops {flops[0]} .. {flops[-1]},"
                            f" the flow stitched {stitched[0]} flops {stitched[1]} .. {stitched[2]}")
    if not problems:
        print(f"SCAN-SHIFT {level} chains match the flow report {path}")
    return problems


def chain_list(level, traced, problems):
    """Name, clock, length and inversion of every chain the bench shifts."""
    chains = []
    if level == "vcat_port":
        for index, clock in enumerate(LEVELS["vcat_port"]["clocks"]):
            flops, inverted, broken = traced["vcat_port"].chains[index]
            chains.append((f"scan_out[{index}]", clock, 0 if broken else len(flops), inverted))
        return chains

    top = traced["vcat_top"]
    for index, clock in enumerate(LEVELS["vcat_top"]["clocks"]):
        flops, inverted, broken = top.chains[index]
        chains.append((f"scan_out_top[{index}]", clock, 0 if broken else len(flops), inverted))
    for port, partition in enumerate(PARTITIONS):
        for index, clock in enumerate(LEVELS["vcat_port"]["clocks"]):
            flops, inverted, broken = top.trace(f"scan_in_p{port}[{index}]", f"scan_out_p{port}[{index}]")
            if broken:
                problems.append(f"scan_out_p{port}[{index}] is broken: {broken} after {len(flops)} flops")
            elif any(not flop.startswith(partition + ".") for flop in flops):
                problems.append(f"scan_out_p{port}[{index}] passes flops outside {partition}")
            chains.append((f"scan_out_p{port}[{index}]", clock, 0 if broken else len(flops), inverted))
    return chains


# ------------------------------------------------------------------------------
# Netlists and models
# ------------------------------------------------------------------------------
def latest_database(level):
    """The last stage of the latest run, skipping leftovers of an earlier run."""
    results = FLOW / level / "results" / "ihp-sg13g2" / level / "base"
    latest, stamp = None, 0.0
    for stage in STAGES:
        path = results / stage
        if path.is_file() and path.stat().st_mtime >= stamp:
            latest, stamp = path, path.stat().st_mtime
    if latest is None:
        fail(f"no database of {level} in {results}")
    return latest


def write_netlist(database, target, out):
    script = out / "write_netlist.tcl"
    script.write_text("read_db $::env(SCAN_SHIFT_DB)\nwrite_verilog $::env(SCAN_SHIFT_NETLIST)\n")
    log = target.with_suffix(".log")
    target.unlink(missing_ok=True)
    os.environ["SCAN_SHIFT_DB"] = str(database)
    os.environ["SCAN_SHIFT_NETLIST"] = str(target)
    if run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)], log) != 0 or not target.is_file():
        fail(f"OpenROAD could not write {target}, see {log}")


def cell_models(out, libraries):
    # Flops and gates come from the Liberty functions. The clock gates have
    # none there, so their model is the bench's own. The SRAMs are not on any
    # chain and stay empty.
    ports = out / "cell_ports.v"
    cells = out / "cells.v"
    script = out / "cells.ys"
    script.write_text("\n".join([
        f"read_liberty -lib {' '.join(map(str, libraries))}",
        f"write_verilog -noattr -blackboxes {ports}",
        "design -reset",
        f"read_liberty -ignore_miss_func {libraries[0]}",
        f"write_verilog -noattr {cells}",
    ]) + "\n")
    if run(["yosys", "-q", "-l", str(out / "cells.log"), "-s", str(script)], out / "cells.stdout") != 0:
        fail(f"Yosys could not read the Liberty files, see {out / 'cells.log'}")
    return ports, cells


def stub_models(used, cells, ports, out):
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text(), re.MULTILINE))
    defined |= set(re.findall(r"^module\s+(\S+?)\s*\(", GATE_MODEL.read_text(), re.MULTILINE))
    declared = {name: text for text, name in re.findall(r"^(module\s+(\S+?)\s*\(.*?^endmodule)",
                                                        ports.read_text(), re.MULTILINE | re.DOTALL)}
    stubs = []
    for cell in sorted(used - defined):
        if cell not in declared:
            fail(f"no model and no Liberty for cell {cell}")
        if re.search(r"^\s*output", declared[cell], re.MULTILINE) and not cell.startswith("RM_IHPSG13"):
            fail(f"cell {cell} has outputs but no function in its Liberty")
        stubs.append(declared[cell])
    path = out / "stubs.v"
    path.write_text("// stubs.v : generated by scripts/scan_shift.py\n" + "\n".join(stubs) + "\n")
    return path


def write_chains(chains, path, longest, bound):
    lines = ["// chains.svh : generated by scripts/scan_shift.py",
             f"localparam int CHAINS  = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int BOUND   = {bound};",
             "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, _, length, _ in chains) + "};",
             "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(inv)) for _, _, _, inv in chains) + "};",
             "function automatic string chain_name(input int index);",
             "  case (index)"]
    for index, (name, clock, _, _) in enumerate(chains):
        lines.append(f'    {index}: return "{name} {clock}";')
    lines += ['    default: return "unknown chain";', "  endcase", "endfunction",
              "function automatic string input_name(input int index);",
              "  case (index)"]
    for index, (name, _, _, _) in enumerate(chains):
        scan_input = name.replace("scan_out", "scan_in")
        lines.append(f'    {index}: return "{scan_input}";')
    lines += ['    default: return "unknown input";', "  endcase", "endfunction"]
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["vcat_port", "vcat_top"], default="vcat_top",
                        help="vcat_top shifts its own chains and those of the four partitions")
    parser.add_argument("--port-db", type=Path, help="partition database, default the latest stage")
    parser.add_argument("--top-db", type=Path, help="top database, default the latest stage")
    parser.add_argument("--port-netlist", type=Path, help="partition netlist instead of a database")
    parser.add_argument("--top-netlist", type=Path, help="top netlist instead of a database")
    parser.add_argument("--out", type=Path, default=REPO / "build" / "checks" / "scan_shift" / "final")
    args = parser.parse_args()

    started = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    levels = ["vcat_port"] if args.level == "vcat_port" else ["vcat_port", "vcat_top"]

    # Tools and kit files
    given = {"vcat_port": args.port_netlist, "vcat_top": args.top_netlist}
    tools = ["yosys", "verilator"]
    if any(given[level] is None for level in levels):
        tools.append("openroad")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    lib = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib"
    libraries = [need_file(lib / name) for name in (
        "sg13g2_stdcell_typ_1p20V_25C.lib",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
        "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")]
    need_file(BENCH)
    need_file(GATE_MODEL)

    # Netlists
    netlists, databases = {}, {}
    for level in levels:
        if given[level]:
            netlists[level] = need_file(given[level]).resolve()
            databases[level] = None
            print(f"SCAN-SHIFT {level} netlist {netlists[level]}")
            continue
        database = {"vcat_port": args.port_db, "vcat_top": args.top_db}[level] or latest_database(level)
        databases[level] = need_file(database).resolve()
        netlists[level] = out / f"{level}.v"
        write_netlist(databases[level], netlists[level], out)
        print(f"SCAN-SHIFT {level} netlist written from {databases[level]}"
              f"{'' if databases[level].name == STAGES[-1] else ', not the final database'}")
    ports, cells = cell_models(out, libraries)
    outputs = cell_pins(ports)

    # Trace every chain
    problems, traced, modules = [], {}, {}
    for level in levels:
        modules[level] = read_netlist(netlists[level]).get(level)
        if modules[level] is None:
            fail(f"no module {level} in {netlists[level]}")
        partitions = {"vcat_port": traced["vcat_port"]} if level == "vcat_top" else {}
        traced[level] = Level(modules[level], outputs, partitions)
        traced[level].trace_all(level)
        problems += check_level(level, traced[level], databases[level])

    chains = chain_list(args.level, traced, problems)
    for name, clock, length, inverted in chains:
        print(f"SCAN-SHIFT traced {name:17s} {clock:9s} {length:5d} flops{'  inverting' if inverted else ''}")
    for problem in problems:
        print(f"SCAN-SHIFT FAIL {problem}")

    # Models and bench
    used = set()
    for level in levels:
        used |= {cell for cell, _, _ in modules[level].instances}
    used -= set(LEVELS)
    stubs = stub_models(used, cells, ports, out)

    # A broken chain is searched for as far as every scan flop of the level
    longest = max(length for _, _, length, _ in chains)
    if longest == 0:
        fail("no chain could be traced")
    bound = longest
    if any(length == 0 for _, _, length, _ in chains):
        bound = len(traced["vcat_port"].scan_flops)
        if args.level == "vcat_top":
            bound = 4 * bound + len(traced["vcat_top"].scan_flops)
    write_chains(chains, out / "chains.svh", longest, bound)

    # Verilator settles clock buffers and clock gates before it runs the
    # flops they clock. Icarus runs them as plain gates in the same time
    # step, so a flop behind a clock buffer can take its neighbour's new value.
    build = out / "obj"
    if build.exists():
        shutil.rmtree(build)
    binary = build / "scan_shift"
    command = ["verilator", "--binary", "--timing", "-O1", "--build-jobs", str(BUILD_JOBS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_tb", "-Mdir", str(build), "-o", "scan_shift",
               f"-I{out}", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    if args.level == "vcat_port":
        command.append("+define+PORT_LEVEL")
    command += [str(cells), str(stubs), str(GATE_MODEL)]
    command += [str(netlists[level]) for level in levels]
    command.append(str(BENCH))
    built = time.monotonic()
    build_log = out / "verilator.log"
    if run(command, build_log) != 0 or not binary.is_file():
        errors = [line for line in build_log.read_text().splitlines() if line.startswith("%Error")]
        for line in errors[:10]:
            print(line)
        fail(f"Verilator could not build the bench, see {build_log}")
    print(f"SCAN-SHIFT Verilator build {time.monotonic() - built:.0f} s")

    # Shift
    sim_log = out / "simulation.log"
    simulated = time.monotonic()
    status = run([str(binary)], sim_log, timeout=SIM_LIMIT)
    lines = sim_log.read_text().splitlines()
    for line in lines:
        if line.startswith("SCAN-SHIFT") and line != "SCAN-SHIFT PASS":
            print(line)
    print(f"SCAN-SHIFT simulation {time.monotonic() - simulated:.0f} s,"
          f" whole run {time.monotonic() - started:.0f} s, log {sim_log}")

    failures = [line for line in lines if "SCAN-SHIFT FAIL" in line]
    if status != 0:
        fail(f"the simulation exited with {status}")
    if problems or failures:
        fail(f"{len(problems)} netlist problems, {len(failures)} chains failed in simulation")
    if "SCAN-SHIFT PASS" not in lines:
        fail("the simulation did not reach its checks")
    print("SCAN-SHIFT PASS")


if __name__ == "__main__":
    main()
