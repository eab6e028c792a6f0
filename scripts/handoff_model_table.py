#!/usr/bin/env python3
# ==============================================================================
# handoff_model_table.py : top timing model against the flat netlists
# ==============================================================================
"""Times the handed-off netlists of both levels flat, at the sample ports,
as write_timing_model measures its arcs, and sets the figures beside the
arcs of lib/vcat_top_CORNER.lib."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

INPUTS  = [("reg_wdata[0]", "core_clk"), ("p0_rx_data[0]", "rx_clk_0"), ("through_in[0]", "core_clk")]
OUTPUTS = [("reg_rdata[0]", "core_clk"), ("p0_tx_data[0]", "tx_clk_0"), ("through_out[0]", "core_clk")]
CLOCKS  = ["core_clk"]
STDCELL = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM    = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
FIGURE  = re.compile(r"^MODEL-TABLE FIGURE corner=(\S+) port=(\S+) clock=(\S+) arc=(\S+) edge=(\S+) value=(-?[\d.]+)$")


# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unparsed Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        else:
            stack.pop()
    return root


def numbers(value):
    return [float(item) for item in value.replace('"', "").replace(",", " ").split()]


def table_value(group, load):
    values = numbers(group[2]["values"])
    if "index_1" not in group[2]:
        return values[0]
    index = numbers(group[2]["index_1"])
    if len(index) != len(values):
        raise ValueError(f"table of {len(values)} values on {len(index)} indices")
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (load - low) / (high - low) * (high_value - low_value)
    raise ValueError(f"load {load} outside {index[0]} to {index[-1]}")


def model_arcs(path, load):
    """{(port, clock, arc, edge): ns}, from the model's timing groups."""
    arcs = {}
    root = liberty_groups(Path(path).read_text())

    def visit(group):
        kind, name, attributes, children = group
        if kind == "pin":
            for timing in (child for child in children if child[0] == "timing"):
                kind_of = timing[2].get("timing_type", "combinational")
                clock = timing[2].get("related_pin", name)
                arc = {"setup_rising": "setup", "hold_rising": "hold", "setup_falling": "setup_falling",
                       "hold_falling": "hold_falling", "rising_edge": "clock_to_output",
                       "falling_edge": "clock_to_output_falling", "min_clock_tree_path": "insertion_min",
                       "max_clock_tree_path": "insertion_max"}.get(kind_of, kind_of)
                for table in timing[3]:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                            "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                    if edge:
                        arcs[(name, clock, arc, edge)] = table_value(table, load)
        for child in children:
            visit(child)

    visit(root)
    return arcs


# ------------------------------------------------------------------------------
# Flat sessions
# ------------------------------------------------------------------------------
def flat_figures(handoff, corner, out, threads):
    stdcell = f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{STDCELL[corner]}.lib"
    srams = [f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_{SRAM[corner]}.lib"
             for macro in ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")]
    environment = dict(os.environ,
                       VCAT_TABLE_CORNER=corner,
                       VCAT_TABLE_LIBS=" ".join([stdcell] + srams),
                       VCAT_TABLE_TOP_NETLIST=str(handoff / "verilog/vcat_top.v"),
                       VCAT_TABLE_PORT_NETLIST=str(handoff / "verilog/vcat_port.v"),
                       VCAT_TABLE_TOP_SPEF=str(handoff / f"spef/vcat_top_{corner}.spef"),
                       VCAT_TABLE_PORT_SPEF=str(handoff / f"spef/vcat_port_{corner}.spef"),
                       VCAT_TABLE_SDC=str(handoff / f"sdc/vcat_top_func_{corner}.sdc"),
                       VCAT_TABLE_INPUTS=" ".join(f"{{{port}}} {clock}" for port, clock in INPUTS),
                       VCAT_TABLE_OUTPUTS=" ".join(f"{{{port}}} {clock}" for port, clock in OUTPUTS),
                       VCAT_TABLE_CLOCKS=" ".join(CLOCKS))
    log = out / f"flat_{corner}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit",
                                 str(REPO / "scripts/handoff_model_table.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(2, 3, 4, 5)] = float(match.group(6))
    done = f"MODEL-TABLE DONE corner={corner}" in text
    errors = [line for line in text.splitlines() if line.startswith(("Error", "MODEL-TABLE FAIL"))]
    if status or not done or errors:
        return None, f"{corner} session: exit {status}, {errors[0] if errors else 'no DONE line'}, see {log}"
    return figures, None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--out", type=Path, default=Path("build/handoff_check/model_table"))
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--load", type=float, default=0.030, help="output load of the SDC, pF")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    rows, problems = [], []
    for corner in arguments.corners.split():
        try:
            model = model_arcs(arguments.handoff / f"lib/vcat_top_{corner}.lib", arguments.load)
        except (OSError, ValueError) as error:
            problems.append(f"lib/vcat_top_{corner}.lib: not read: {error}")
            continue
        flat, problem = flat_figures(arguments.handoff, corner, arguments.out, arguments.threads)
        if problem:
            problems.append(problem)
            continue
        sampled = {port for port, _ in INPUTS + OUTPUTS} | set(CLOCKS)
        keys = set(flat)
        for port, clock, arc, edge in model:
            if port in sampled:
                keys.add((port, clock, "clock_to_output_max" if arc == "clock_to_output" else arc, edge))
        keys = sorted(keys)
        for port, clock, arc, edge in keys:
            model_arc = "clock_to_output" if arc.startswith("clock_to_output_") else arc
            model_value = model.get((port, clock, model_arc, edge))
            flat_value = flat.get((port, clock, arc, edge))
            rows.append((corner, port, clock, arc, edge, model_value, flat_value))
        if not any(row[5] is not None for row in rows if row[0] == corner):
            problems.append(f"lib/vcat_top_{corner}.lib: no arc at any sample port")

    def shown(value):
        return "none" if value is None else f"{value:.3f}"

    lines = [f"{'corner':<6} {'port':<15} {'clock':<9} {'arc':<20} {'edge':<5} {'model':>8} {'flat':>8} {'model-flat':>11}"]
    for corner, port, clock, arc, edge, model_value, flat_value in rows:
        difference = "" if model_value is None or flat_value is None else f"{model_value - flat_value:+.3f}"
        lines.append(f"{corner:<6} {port:<15} {clock:<9} {arc:<20} {edge:<5} {shown(model_value):>8} "
                     f"{shown(flat_value):>8} {difference:>11}")
    (arguments.out / "table.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in problems:
        print(f"MODEL-TABLE FAIL {problem}")
    if problems:
        return 1
    print(f"MODEL-TABLE DONE {len(rows)} rows in {arguments.out / 'table.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
