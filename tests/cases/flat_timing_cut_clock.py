#!/usr/bin/env python3
# ============================================================================
# flat_timing_cut_clock.py : writes a partition with tx_clk cut off
# ============================================================================
import re
import sys

netlist_in, netlist_out, spef_in, spef_out = sys.argv[1:5]

# The partition's tx_clk input buffers are fed from a new undriven net, so
# no partition register is left on its tx_clk_N clock
with open(netlist_in) as netlist:
    text = netlist.read()
loads = re.findall(r"\.(\w+)\(tx_clk\)", text)
if not loads or set(loads) != {"A"}:
    sys.exit(f"{netlist_in}: tx_clk loads on pins {loads}, buffer inputs expected")
text = text.replace(".A(tx_clk)", ".A(tx_clk_cut)")
text, count = re.subn(r"^(\s*)input tx_clk;$", r"\1input tx_clk;\n\1wire tx_clk_cut;", text, flags=re.M)
if count != 1:
    sys.exit(f"{netlist_in}: {count} declarations of tx_clk, one expected")
with open(netlist_out, "w") as netlist:
    netlist.write(text)

# The old net's parasitics go too, since they name the buffer's input
with open(spef_in) as spef:
    text = spef.read()
match = re.search(r"^(\*\d+) tx_clk$", text, flags=re.M)
if not match:
    sys.exit(f"{spef_in}: tx_clk not in the name map")
text, count = re.subn(r"^\*D_NET " + re.escape(match.group(1)) + r" .*?^\*END\n", "", text,
                      flags=re.M | re.S)
if count != 1:
    sys.exit(f"{spef_in}: {count} sections for tx_clk, one expected")
with open(spef_out, "w") as spef:
    spef.write(text)
print(f"cut tx_clk from its {len(loads)} input buffers in {netlist_out} and {spef_out}")
