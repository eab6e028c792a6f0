#!/usr/bin/env python3
# ==============================================================================
# four_state.py : Icarus reset simulation with unknown start
# ==============================================================================
"""Either level can be given as a gate netlist, the other comes from the RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO      = Path(__file__).resolve().parent.parent
BENCH     = REPO / "tests" / "four_state" / "four_state_tb.sv"
SIM_LIMIT = 1800

# ------------------------------------------------------------------------------
# Reset nets probed in each partition
# ------------------------------------------------------------------------------
# A netlist may have renamed a net after buffering. The RESET_B pin of a
# register that the net clears is probed instead.
RESET_NETS = [
    ("port_rst_n",    "pin_cfg_req"),
    ("rx_line_rst_n", "u_rx_shell."),
    ("tx_line_rst_n", "u_tx_shell."),
    ("rx_core_rst_n", "u_rx_engine."),
    ("tx_core_rst_n", "u_tx_engine."),
]
RESET_FLOP = re.compile(r"^\s*(sg13g2_s?dfrbpq?_\d+)\s+\\?(\S+)\s+\(", re.MULTILINE)


def fail(text):
    print(f"FOUR-STATE FAIL: {text}")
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
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
def design_files(config, root):
    with open(REPO / config) as handle:
        return [str(root / name) for name in json.load(handle)["files"]]


def patched_copy(patch, out):
    root = out / "source"
    if root.exists():
        shutil.rmtree(root)
    shutil.copytree(REPO / "rtl", root / "rtl")
    log = out / "patch.log"
    if run(["patch", "-p1", "-d", str(root), "-i", str(patch.resolve())], log) != 0:
        fail(f"patch {patch} does not apply, see {log}")
    print(f"FOUR-STATE RTL patched with {patch}")
    return root


def elaborate(level, files, root, out, libraries, blackbox=None):
    # Icarus cannot index the RTL's multi-dimensional packed arrays by a
    # variable, so each level is elaborated by read_slang and written as
    # plain Verilog. Its if and case become ?: muxes, which pass an unknown
    # select on where an if would take the else branch.
    target = out / f"{level}_rtl.v"
    script = out / f"{level}_rtl.ys"
    extra = f" --blackboxed-module {blackbox}" if blackbox else ""
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += [
        f"read_slang --ignore-assertions -I {root / 'rtl'} --top {level}{extra} {' '.join(files)}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {target}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = out / f"{level}_rtl.log"
    if run(["yosys", "-q", "-l", str(log), "-s", str(script)], out / f"{level}_rtl.stdout") != 0:
        fail(f"Yosys could not elaborate {level}, see {log}")

    # read_slang hands generate loop variables to a black box as parameters
    if blackbox:
        text = target.read_text()
        text = re.sub(rf"\b{blackbox}\s*#\((.*?)\)\s*(\S+)\s*\(", rf"{blackbox} \2 (", text, flags=re.DOTALL)
        target.write_text(text)
    return target


# ------------------------------------------------------------------------------
# Reset probes
# ------------------------------------------------------------------------------
def module_text(netlist, name):
    text = netlist.read_text()
    match = re.search(rf"^\s*module\s+{name}\b(.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"no module {name} in {netlist}")
    return match.group(1)


def reset_probes(port_netlist):
    local = {}
    if port_netlist is None:
        local = {net: net for net, _ in RESET_NETS}
    else:
        body = module_text(port_netlist, "vcat_port")
        flops = RESET_FLOP.findall(body)
        for net, register in RESET_NETS:
            if re.search(rf"^\s*(wire|input|output)\s+(\[[^\]]*\]\s*)?{net}\s*;", body, re.MULTILINE):
                local[net] = net
                continue
            cells = [name for _, name in flops if name.startswith(register)]
            if not cells:
                fail(f"{port_netlist} has neither the net {net} nor a register {register}*")
            local[net] = f"\\{cells[0]} .RESET_B"
            print(f"FOUR-STATE {net} is not in the netlist, probing {cells[0]} RESET_B")

    names = []
    for port in range(4):
        for net, _ in RESET_NETS:
            names.append((f"u_port{port}.{local[net]}".replace("\\", ""),
                          f"dut.u_port{port}.{local[net]}"))
    return names


def write_probes(names, path):
    lines = [
        "// probes.svh : generated by scripts/four_state.py",
        f"localparam int RESET_PROBES = {len(names)};",
        "wire [RESET_PROBES-1:0] reset_probe;",
    ]
    for index, (_, reference) in enumerate(names):
        lines.append(f"assign reset_probe[{index}] = {reference};")
    lines.append("function automatic string reset_probe_name(input int index);")
    lines.append("  case (index)")
    for index, (label, _) in enumerate(names):
        lines.append(f'    {index}: return "{label}";')
    lines.append('    default: return "unknown probe";')
    lines.append("  endcase")
    lines.append("endfunction")
    path.write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Cell models with a clock-to-output delay
# ------------------------------------------------------------------------------
# The kit's models have no delay, so a register whose clock passes more tree
# buffers than its data path's launch clock and cells took the new data in
# the same time step (run 36: through bus bit 119, 23 clock buffers against
# 18 and two cells). Each flip-flop and latch output is delayed by 0.1 ns in
# a copy of the models. Clock gates keep no delay, as the tree's buffers.
STATE_CELL = re.compile(r"^module (sg13g2_\w+) .*?^endmodule", re.MULTILINE | re.DOTALL)
STATE_OUTPUT = re.compile(r"^(\s*buf) (\(Q(?:_N)?, )", re.MULTILINE)


def delayed_models(source, out):
    text = source.read_text()
    cells = 0

    def delay(match):
        nonlocal cells
        body = match.group(0)
        if "ihp_dff" not in body and "ihp_latch" not in body:
            return body
        cells += 1
        return STATE_OUTPUT.sub(r"\1 #0.1 \2", body)

    text = STATE_CELL.sub(delay, text)
    if cells == 0:
        fail(f"no flip-flop or latch found in {source}")
    path = out / "sg13g2_stdcell_q_delay.v"
    path.write_text(text)
    print(f"FOUR-STATE {cells} flip-flop and latch models with a 0.1 ns output delay")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", type=Path, help="gate netlist of vcat_port")
    parser.add_argument("--top", type=Path, help="gate netlist of vcat_top, partitions as vcat_port")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of rtl/")
    parser.add_argument("--out", type=Path, default=REPO / "build" / "checks" / "four_state" / "rtl")
    args = parser.parse_args()

    started = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Tools and kit files
    tools = ["iverilog", "vvp"]
    if args.port is None or args.top is None:
        tools.append("yosys")
    if args.patch:
        tools.append("patch")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [delayed_models(need_file(platform / "verilog" / "sg13g2_stdcell.v"), out),
              need_file(sram / "RM_IHPSG13_1P_2048x64_c2_bm_bist.v"),
              need_file(sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
              need_file(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    libraries = [need_file(platform / "lib" / name) for name in (
        "sg13g2_stdcell_typ_1p20V_25C.lib",
        "RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib",
        "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")]
    need_file(BENCH)

    # Design sources, netlist or elaborated RTL
    if args.patch and (args.port and args.top):
        fail("--patch needs at least one level from the RTL")
    root = patched_copy(need_file(args.patch), out) if args.patch else REPO
    if args.port:
        port_source = need_file(args.port).resolve()
    else:
        port_source = elaborate("vcat_port", design_files("designs/vcat_port.json", root), root, out,
                                libraries)
    if args.top:
        top_source = need_file(args.top).resolve()
    else:
        top_source = elaborate("vcat_top", design_files("design.json", root), root, out, libraries,
                               blackbox="vcat_port")
    print(f"FOUR-STATE vcat_port from {port_source}")
    print(f"FOUR-STATE vcat_top from {top_source}")

    probes = reset_probes(args.port.resolve() if args.port else None)
    write_probes(probes, out / "probes.svh")

    # Compile
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-I", str(out),
               "-s", "four_state_tb", *map(str, models), str(port_source), str(top_source), str(BENCH)]
    compile_log = out / "compile.log"
    if run(command, compile_log) != 0 or not image.is_file():
        errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            print(line)
        fail(f"Icarus could not compile the bench, see {compile_log}")

    # Simulate
    sim_log = out / "simulation.log"
    simulated = time.monotonic()
    status = run(["vvp", "-n", str(image)], sim_log, timeout=SIM_LIMIT)
    seconds = time.monotonic() - simulated
    lines = sim_log.read_text().splitlines()
    for line in lines:
        if line.startswith("FOUR-STATE") and line != "FOUR-STATE PASS":
            print(line)
    print(f"FOUR-STATE simulation {seconds:.0f} s, whole run {time.monotonic() - started:.0f} s, log {sim_log}")

    if status != 0:
        fail(f"vvp exited with {status}")
    summary = [re.search(r"(\d+) samples checked, (\d+) failures", line) for line in lines]
    summary = [match for match in summary if match]
    if any("FOUR-STATE FAIL" in line for line in lines):
        count = summary[-1].group(2) if summary else "some"
        fail(f"{count} unknown or wrong values, the first ones are listed above")
    if not summary or "FOUR-STATE PASS" not in lines:
        fail("the simulation did not reach its checks")
    print("FOUR-STATE PASS")


if __name__ == "__main__":
    main()
